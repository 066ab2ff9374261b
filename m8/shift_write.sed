s/^\(    \.ce_in   (\)ce \& ~scan_en),$/\1ce),/
