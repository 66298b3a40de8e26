# Flat timing sessions on laypnr, through the flow's run target

FLOW_HOME    ?= /opt/orfs/flow
FLAT_EXE     ?= /usr/local/bin/laypnr
FLAT_THREADS ?= 4

# $(1) level whose flow settings the session gets, $(2) log name, $(3) more
# make variables. The run target exports the level's settings, among them the
# corners' Liberty lists and the extraction rules.
flat_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLAT_DIR)/work \
	OPENROAD_EXE=$(FLAT_EXE) \
	NUM_CORES=$(FLAT_THREADS) \
	NETLIST=$(CURDIR)/build/synth/$(1)/netlist.v \
	FLOW_SDC=$(CURDIR)/constraints/$(1).func.sdc \
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/flat_timing.tcl RUN_LOG_NAME_STEM=$(2)
