kind = "block"
kit = "asap7"
cells = 80000                   # ceiling: twice the 40,000 placed cells estimated at NUM_MAD = 10

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# WORKLOAD, AND MACRO POWER FOR THE DROP ANALYSIS
[power]
workload = "test=workload"         # the whole workload run, no window
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.5, fakeram7_64x21 = 0.3 }   # 256x256: no figure is specified; 3.0 mW keeps the data store at the 6.0 mW of four 256x128 macros

# CLOCKS IN FUNCTIONAL MODE: 1.0 GHZ, AS RELEASES 1.1 AND 1.5
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# CLOCKS IN SCAN SHIFT
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS IN FUNCTIONAL MODE
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "tc_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

# THROUGHPUT ON HITS
[[goal]]
figure = "bench_hit_setups_per_kcycle"
min = 1000                      # one setup per core cycle

# OUTLINE AT 53% UTILIZATION AND 1.6:1, FROZEN AT 215.568 x 135.540 UM
[[goal]]
figure = "die_area_um2"
min = 29100
max = 29300

# POWER AT THE WORKLOAD RUN, WHOLE RUN, TYPICAL CORNER: BELOW THE 45.23 MW OF RELEASE 1.5, WHICH HAS THE SAME FUNCTION
[[goal]]
figure = "power_mw"
max = 45.0

# STANDARD CELLS ALONE (REGISTERS, LOGIC AND CLOCK NETWORK; NO MACROS): WITHIN ABOUT 5% OF THE 16.15 MW OF RELEASE 1.5
[[goal]]
figure = "cell_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 17.0
