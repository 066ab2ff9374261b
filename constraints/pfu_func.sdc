# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode holds scan shift off and lets the core reset synchronizer act.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 read master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 550 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Tile command
set_input_delay {*}$core -max 400 [get_ports {tc_valid tc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tc_valid tc_data[*]}]
set_output_delay {*}$core -max 400 [get_ports tc_ready]
set_output_delay {*}$core -min 0 [get_ports tc_ready]

# Setup output
set_input_delay {*}$core -max 400 [get_ports rs_ready]
set_input_delay {*}$core -min 0 [get_ports rs_ready]
set_output_delay {*}$core -max 350 [get_ports {rs_valid rs_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rs_valid rs_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The chain ends carry nothing while scan_en is low; they keep a fifth of the core period, as in shift.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
# Chain 0 starts in the fabric domain, so its input counts from the fabric clock.
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CROSSINGS
# Each path between clk and hclk is bounded here and nowhere else. The clocks are asynchronous, so every bound
# goes with a false hold path. Handshake bits get one core period to their first synchronizer stage.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cdc.cfg_req*] -to [get_cells u_cdc.u_cfg_req_sync.meta*]
set_false_path -hold -from [get_cells u_cdc.cfg_req*] -to [get_cells u_cdc.u_cfg_req_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cdc.count_req*] -to [get_cells u_cdc.u_count_req_sync.meta*]
set_false_path -hold -from [get_cells u_cdc.count_req*] -to [get_cells u_cdc.u_count_req_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cdc.cfg_ack*] -to [get_cells u_cdc.u_cfg_ack_sync.meta*]
set_false_path -hold -from [get_cells u_cdc.cfg_ack*] -to [get_cells u_cdc.u_cfg_ack_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cdc.cfg_pull*] -to [get_cells u_cdc.u_cfg_pull_sync.meta*]
set_false_path -hold -from [get_cells u_cdc.cfg_pull*] -to [get_cells u_cdc.u_cfg_pull_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cdc.count_ack*] -to [get_cells u_cdc.u_count_ack_sync.meta*]
set_false_path -hold -from [get_cells u_cdc.count_ack*] -to [get_cells u_cdc.u_count_ack_sync.meta*]

# The payload is held while cfg_req is high and copied at least two core edges after the request reaches the
# first stage, so one core period leaves a period of margin.
set payload [get_cells {u_cdc.payload_epoch* u_cdc.payload_record_base*}]
set adopted [get_cells {u_cdc.cfg_epoch* u_cdc.cfg_record_base*}]
set_max_delay 1000 -ignore_clock_latency -from $payload -to $adopted
set_false_path -hold -from $payload -to $adopted

# The adopted values and the counter snapshot stand still for two fabric edges before the fabric reads them,
# so one fabric period bounds them.
set_max_delay 2500 -ignore_clock_latency -from $adopted -to [get_cells u_cdc.retry*]
set_false_path -hold -from $adopted -to [get_cells u_cdc.retry*]
set snapshot [get_cells {u_cdc.hit_snapshot* u_cdc.miss_snapshot* u_cdc.error_snapshot*}]
set copies [get_cells {u_ahb_regs.hit_count* u_ahb_regs.miss_count* u_ahb_regs.error_count*}]
set_max_delay 2500 -ignore_clock_latency -from $snapshot -to $copies
set_false_path -hold -from $snapshot -to $copies

# RESETS
# Both resets assert asynchronously. rst_n only reaches the clear pins of the core reset synchronizer, and is
# bounded to one core period so that its release lands in a known cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is released on a fabric clock edge and read by the AHB registers without a synchronizer, so its bound
# is the fabric period less the 1,100 ps that the fabric takes.
set_max_delay 1400 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
