s/^\(    \.enable  (\)ce),$/\1ce \& we),/
