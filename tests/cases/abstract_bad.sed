# Drops the pin rs_ready and closes M3 over the middle of the sensor keep-out.
/^  PIN rs_ready$/,/^  END rs_ready$/d
/^  OBS$/a\    LAYER M3 ;\n      RECT  80 70 90 80 ;
