# Drops the port rs_ready, gives the first BUFx2 a master that the kit lacks and disconnects
# the first B input that ends a line with a comma.
/^ *input rs_ready;$/d
0,/^ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /
0,/^ *\.B([^()]*),$/{//d}
