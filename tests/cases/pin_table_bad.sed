# Moves tc_valid two tracks east, leaves out rs_ready and lists a port that the netlist lacks.
s/^tc_valid,north,M5,103\.884,/tc_valid,north,M5,104.076,/
/^rs_ready,/d
/^rs_valid,/a\
rs_spare,east,M4,215.526,120.300,0.084,0.024,FIXED
