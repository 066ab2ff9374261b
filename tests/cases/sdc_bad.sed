# Names a crossing register that the netlist lacks in the first exception, drops the output
# delays of rs_valid, inverts the scan_mode setting and slows hclk to 3,000 ps.
0,/get_cells {u_cdc\.[^}]*}/s//get_cells {u_cdc.cfg_acknowledge_q}/
/^set_output_delay .*\[get_ports {rs_valid}\]$/d
/^set_case_analysis [01] \[get_ports {scan_mode}\]$/y/01/10/
s/^\(create_clock -name hclk -period\) [0-9.]*/\1 3000.0000/
