# SATURATION OF THE ERROR COUNT, AS SPARE GATES
# The carry chain of the 1.2 netlist gives the count's low 24 bits as one term (_33254_ is low
# when bits 23:0 are all ones) but too late to gate the increment, so bits 31:24 get a tree of
# their own from the inverters on the flops' QN outputs (_32992_ to _33006_ hold bits 24 to 31).
# _33179_ is high when no clear and no reset acts, and net2349 is the registered error beat.
#
# gate  function  output  inputs
count_25_24  NAND2  eco2_count_25_24_n  _32992_ _32994_
count_27_26  NAND2  eco2_count_27_26_n  _32996_ _32998_
count_29_28  NAND2  eco2_count_29_28_n  _33000_ _33002_
count_31_30  NAND2  eco2_count_31_30_n  _33004_ _33006_
count_27_24  NOR2   eco2_count_27_24    eco2_count_25_24_n eco2_count_27_26_n
count_31_28  NOR2   eco2_count_31_28    eco2_count_29_28_n eco2_count_31_30_n
count_31_24  AND2   eco2_count_31_24    eco2_count_27_24 eco2_count_31_28
hold_n       NAND2  eco2_hold_n         eco2_count_31_24 _33179_
event_n      OAI21  eco2_event_n        _33254_ eco2_hold_n net2349
event        INV    eco2_event          eco2_event_n
#
# The three loads of the error beat in the counter's next-state logic take the gated beat.
# instance  pin  net
move  _57661_  A  eco2_event
move  _57662_  A  eco2_event
move  _57666_  A  eco2_event
