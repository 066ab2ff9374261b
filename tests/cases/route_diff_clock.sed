# Lengthens the first metal patch of a clock leaf net that ECO 2 does not touch.
/^    - clknet_leaf_20_clk /,/;$/ s/\(+ ROUTED M[0-9] ( [0-9]* [0-9]* ) RECT ( [-0-9]* [-0-9]* \)\([0-9]*\) /\1\21 /
