# Moves the first register of the expected table far east of its column.
2s/\t\([0-9]*\.[0-9]*\)\t/\t9\1\t/
