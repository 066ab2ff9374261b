# Two spares of groups g03 and g05 take over the A input of _57744_ and the A2 input of _57743_.
/^ wire _33254_;$/a\
 wire eco2_e;\
 wire eco2_f;
/ spare_g03_nand2_0 (/{
s/\.A(spare_g03_tielo_net)/.A(_33254_)/
n
s/\.B(spare_g03_tielo_net));/.B(_08433_),\n    .Y(eco2_e));/
}
/ spare_g05_aoi21_0 (/{
s/\.A1(spare_g05_tielo_net)/.A1(net2349)/
n
n
s/\.B(spare_g05_tielo_net));/.B(_33253_),\n    .Y(eco2_f));/
}
/ _57744_ (/s/\.A(_33254_)/.A(eco2_e)/
/ _57743_ (/{
n
s/\.A2(_33253_)/.A2(eco2_f)/
}
