# Renames the design, states capacitance in fF while the values stay in pF, drops the second
# net and takes the total off the first.
s/^\*DESIGN "pfu"$/*DESIGN "pfu_trial"/
s/^\*C_UNIT 1 PF$/*C_UNIT 1 FF/
/^\*D_NET \*2 /,/^\*END$/d
s/^\(\*D_NET \*1\) .*/\1 0/
