/^[[:space:]]*plru\(\[[A-Za-z]*\]\|_q\) <= '0;$/d
