# Drops the fabric reset of the clear hold, so the hold is unknown until the first clearing write.
0,/clear_hold <= 1'b0;/{/clear_hold <= 1'b0;/d}
