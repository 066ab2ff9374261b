set_routing_layers -signal M2-M9 -clock M2-M7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M2 -width 0.09 -pitch 10.8 -offset 1.0
