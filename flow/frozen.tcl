# OUTLINE
# Boxes are x0 y0 x1 y1 in um.
set die_box {0 0 215.568 135.540}
set core_box {1.080 1.080 214.488 134.460}

# SENSOR KEEP-OUT AND CORRIDOR
# The keep-out is the exact square rounded out to the site and row grid. The corridor runs from
# its top to the north die edge, and no pin comes nearer to its sides than the clearance.
set keepout_box {73.062 61.020 99.792 88.020}
set corridor_box {79.542 88.020 83.646 135.540}
set corridor_pin_clearance {0.5}
