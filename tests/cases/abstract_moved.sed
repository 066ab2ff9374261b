# Moves rs_valid 0.384 um north along the east edge, past rs_ready, and widens the outline by
# one site.
/^  PIN rs_valid$/,/^  END rs_valid$/s/^\( *RECT  215\.484\) 119\.904 215\.568 119\.928 ;/\1 120.288 215.568 120.312 ;/
s/^  SIZE 215\.568 BY 135\.54 ;/  SIZE 215.622 BY 135.54 ;/
