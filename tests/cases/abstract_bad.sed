# Drops the pin rs_ready, closes M3 over the middle of the sensor keep-out and M4 across the
# corridor to it.
/^  PIN rs_ready$/,/^  END rs_ready$/d
/^  OBS$/a\    LAYER M3 ;\n      RECT  80 70 90 80 ;\n    LAYER M4 ;\n      RECT  80 110 83 111 ;
