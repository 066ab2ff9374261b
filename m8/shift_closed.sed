s/^\(    \.scan_en (\)scan_en),$/\11'b0),/
