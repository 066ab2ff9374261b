# A behavioural statement that a flat netlist cannot hold
/^ wire _33254_;$/a\
 always @(posedge clk) eco2_q <= _33254_;
