s/^\([[:space:]]*\(way_valid\[[A-Za-z_]*\]\|valid_q\)\[k\] <= \)1'b0;$/\11'b1;/
