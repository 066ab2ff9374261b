s/^\(    \.enable  (\)ce),$/\11'b1),/
