/^[[:space:]]*plru\[[A-Za-z]*\] <= '0;$/d
