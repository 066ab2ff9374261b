# One inverter is resized.
s/^ INVx1_ASAP7_75t_R _57739_ (/ INVx2_ASAP7_75t_R _57739_ (/
