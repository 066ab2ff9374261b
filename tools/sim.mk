# SIMULATION
# Four-state runs of the simulator with a fixed seed, one simulation thread and two build threads.
# A netlist runs with its cells' specify blocks off, from the unknown state.
SIM_OPTIONS := --seed 1 --threads 1 --build-threads 2
SIM_NETLIST_OPTIONS := -nospecify

# sim_rtl and sim_netlist: file list, top module, log, plusargs
sim_rtl = $(SIMULATOR) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1
sim_netlist = $(SIMULATOR) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(SIM_NETLIST_OPTIONS) $(4) > $(3) 2>&1
