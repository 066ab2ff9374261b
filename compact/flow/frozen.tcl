# OUTLINE
# Boxes are x0 y0 x1 y1 in um.
set die_box {0 0 164.214 131.760}
set core_box {1.080 1.080 163.134 130.680}

# SENSOR KEEP-OUT AND CORRIDOR
# The compact outline has neither. The GPU top places the sensor and monitor outside the block.
set keepout_box {}
set corridor_box {}
set corridor_pin_clearance {}
