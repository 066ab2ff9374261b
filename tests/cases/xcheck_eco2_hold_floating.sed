# Leaves the spare OAI21 of eco2_hold_n with its unused input A2 floating, not tied low.
/ spare_g10_oai21_1 (/,/;/s/\.A2(spare_g10_tielo_net)/.A2()/
