# Simulation with Poppy: command lines for the scan shift, four-state and batch lane runs
# The scripts fill in {files} (an option file) and {top} (the bench).

SIM_THREADS ?= 4
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -f {files} --top {top}

# Four states from time zero, so every register starts unknown
SIM_RTL  := poppy sim $(SIM_OPTIONS)
SIM_GATE := poppy sim +nospecify $(SIM_OPTIONS)

# Two states from zeros in the design under test ({dut}), four in the bench
SIM_RTL_ZEROS := poppy sim --two-state=0 --two-state-module {dut} $(SIM_OPTIONS)

# Netlist of a placed database, for a level that has no routed netlist yet
define sim_netlist_from_db
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $@.tcl
	timeout 600 laypnr -threads $(SIM_THREADS) -no_splash -exit $@.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
endef
