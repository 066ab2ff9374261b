s/^\(\s*2'b01: *occupancy_next = \)occupancy - 4'd1;/\1occupancy;/
s/^\(\s*assign occupancy_next = (tail + {3'd0, accept}) - \)(head + {3'd0, release_tile});/\1head;/
