# Place and route: OpenROAD-flow-scripts driven by laypnr

PNR_EXE     ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_LEVELS  := dma_engine dma_frontend dma_top

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. Scan flops stay free to be sized.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*

pnr_work    = $(CURDIR)/build/pnr/$(1)
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_netlist = $(or $(NETLIST),$(CURDIR)/build/synth/$(1)/netlist.v)
pnr_sdc     = $(or $(FLOW_SDC),$(CURDIR)/constraints/$(1).func.sdc)

pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call pnr_work,$(1)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	NETLIST=$(call pnr_netlist,$(1)) \
	FLOW_SDC=$(call pnr_sdc,$(1)) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

# The synthesis result stands in for the flow's own synthesis step, and -o keeps
# make from rebuilding it. The copies are refreshed only when their content
# changes, and then every later stage is dropped, since -o also hides the change
# from the stages that follow.
define pnr_inputs
	test -s $(call pnr_netlist,$(1)) && test -s $(call pnr_sdc,$(1))
	mkdir -p $(call pnr_results,$(1))
	cmp -s $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v || { \
	  rm -f $(call pnr_results,$(1))/1_synth.* $(call pnr_results,$(1))/[2-6]_*; \
	  cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v; }
	cmp -s $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc || { \
	  rm -f $(call pnr_results,$(1))/1_synth.* $(call pnr_results,$(1))/[2-6]_*; \
	  cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc; }
endef

pnr_stage = $(call pnr_flow,$(1)) \
	-o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc $(2)

pnr_script = $(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(basename $(2)) $(3)

.PHONY: $(addprefix pnr-floorplan-,$(PNR_LEVELS)) $(addprefix pnr-place-,$(PNR_LEVELS)) \
	$(addprefix pnr-report-,$(PNR_LEVELS)) $(addprefix pnr-views-,$(PNR_LEVELS)) \
	$(addprefix pnr-clean-,$(PNR_LEVELS)) $(addprefix pnr-from-,$(PNR_LEVELS)) \
	$(addprefix pnr-stage-,$(PNR_LEVELS)) $(addprefix pnr-congestion-,$(PNR_LEVELS)) \
	pnr-ci-gp pnr-ci-checks

$(addprefix pnr-floorplan-,$(PNR_LEVELS)): pnr-floorplan-%:
	$(call pnr_inputs,$*)
	$(call pnr_stage,$*,floorplan)

$(addprefix pnr-place-,$(PNR_LEVELS)): pnr-place-%:
	$(call pnr_inputs,$*)
	$(call pnr_stage,$*,place)

# Later stages of the flow by name: make pnr-stage-dma_engine STAGE=cts
$(addprefix pnr-stage-,$(PNR_LEVELS)): pnr-stage-%:
	test -n "$(STAGE)"
	$(call pnr_inputs,$*)
	$(call pnr_stage,$*,$(STAGE))

$(addprefix pnr-report-,$(PNR_LEVELS)): pnr-report-%:
	$(call pnr_script,$*,report_place.tcl,REPORT_DIR=$(call pnr_work,$*))

$(addprefix pnr-congestion-,$(PNR_LEVELS)): pnr-congestion-%:
	$(call pnr_script,$*,route_probe.tcl,REPORT_DIR=$(call pnr_work,$*))

$(addprefix pnr-views-,$(PNR_LEVELS)): pnr-views-%:
	$(call pnr_script,$*,write_views.tcl,CORNERS=slow VIEW_DIR=$(call pnr_work,$*)/views)
	$(call pnr_script,$*,write_views.tcl,CORNERS=fast VIEW_DIR=$(call pnr_work,$*)/views)

# Restart from a stage: make pnr-from-dma_engine FROM=3_3 drops that stage's
# database and every later one, and the next run rebuilds only those
$(addprefix pnr-from-,$(PNR_LEVELS)): pnr-from-%:
	test -n "$(FROM)"
	cd $(call pnr_results,$*) && for file in [2-6]_*; do \
	  if [ "$$file" \> "$(FROM)" ] || [ "$${file#$(FROM)}" != "$$file" ]; then rm -f "$$file"; fi; \
	done

$(addprefix pnr-clean-,$(PNR_LEVELS)): pnr-clean-%:
	rm -rf $(call pnr_work,$*)/results $(call pnr_work,$*)/logs \
	  $(call pnr_work,$*)/reports $(call pnr_work,$*)/objects

# CI: the engine through global placement, then the checks on that database
pnr-ci-gp:
	$(call pnr_inputs,dma_engine)
	$(call pnr_stage,dma_engine,3_3_place_gp)

pnr-ci-checks:
	$(call pnr_script,dma_engine,ci_checks.tcl,REPORT_DIR=$(call pnr_work,dma_engine))

# Routing of a placed partition: clock tree, global and detailed route, fill
# and GDS, in a folder of its own so that placement can run again beside it.
# The placed database is copied in, and a new one drops every later stage.
ROUTE_LEVELS := dma_engine dma_frontend dma_top

route_work    = $(CURDIR)/build/route/$(1)
route_results = $(call route_work,$(1))/results/asap7/$(1)/base

# Levels whose routed layout gets the electrical repair, in a flow variant of its own
ECO_LEVELS      := dma_engine dma_frontend dma_top
ECO_SLEW_MARGIN ?= 10

eco_results = $(call route_work,$(1))/results/asap7/$(1)/eco
route_final = $(if $(filter $(1),$(ECO_LEVELS)),$(call eco_results,$(1)),$(call route_results,$(1)))

# The tree builder's own limits: skew within 25 ps, leaf slew within 70 ps at SS
PNR_TREE_LIMITS := -max_skew 25 -max_sink_slew 70

# The top's settings of laypnr's own, kept in the database from the tree on,
# and its clock routing settings, made before each global route
PNR_TOP_SETTINGS := $(CURDIR)/tools/pnr_top_settings.tcl
PNR_TOP_ROUTES   := $(CURDIR)/tools/pnr_top_clock_routes.tcl

route_flow = $(subst WORK_HOME=$(call pnr_work,$(1)),WORK_HOME=$(call route_work,$(1)),$(call pnr_flow,$(1))) \
	TREE_LIMITS='$(PNR_TREE_LIMITS)' \
	$(if $(filter dma_top,$(1)),TOOL_SETTINGS_TCL=$(PNR_TOP_SETTINGS) TOOL_ROUTES_TCL=$(PNR_TOP_ROUTES))

define route_inputs
	test -s $(call pnr_results,$(1))/3_place.odb && test -s $(call pnr_results,$(1))/3_place.sdc
	mkdir -p $(call route_results,$(1))
	for file in 3_place.odb 3_place.sdc; do \
	  cmp -s $(call pnr_results,$(1))/$$file $(call route_results,$(1))/$$file || { \
	    rm -f $(call route_results,$(1))/[4-6]_*; \
	    cp $(call pnr_results,$(1))/$$file $(call route_results,$(1))/$$file; }; \
	done
endef

route_stage = $(call route_flow,$(1)) \
	-o $(call route_results,$(1))/3_place.odb -o $(call route_results,$(1))/3_place.sdc $(2)

route_script = $(call route_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(basename $(2)) $(3)

.PHONY: $(addprefix pnr-route-,$(ROUTE_LEVELS)) $(addprefix pnr-route-stage-,$(ROUTE_LEVELS)) \
	$(addprefix pnr-route-from-,$(ROUTE_LEVELS)) $(addprefix pnr-route-report-,$(ROUTE_LEVELS))

$(addprefix pnr-route-,$(ROUTE_LEVELS)): pnr-route-%:
	$(call route_inputs,$*)
	$(call route_stage,$*,cts)
	$(call route_stage,$*,route)
	$(call route_stage,$*,finish)
	$(if $(filter $*,$(ECO_LEVELS)),$(MAKE) --no-print-directory $(call eco_results,$*)/6_final.gds)
	for type in def gds odb sdc v; do \
	  cp -p $(call route_final,$*)/6_final.$$type $(call route_work,$*)/$*.$$type; \
	done

# One stage by the flow's name: make pnr-route-stage-dma_engine STAGE=grt
$(addprefix pnr-route-stage-,$(ROUTE_LEVELS)): pnr-route-stage-%:
	test -n "$(STAGE)"
	$(call route_inputs,$*)
	$(call route_stage,$*,$(STAGE))

# Restart from a stage: make pnr-route-from-dma_engine FROM=5_1 drops that
# stage's database and every later one
$(addprefix pnr-route-from-,$(ROUTE_LEVELS)): pnr-route-from-%:
	test -n "$(FROM)"
	cd $(call route_results,$*) && for file in [4-6]_*; do \
	  if [ "$$file" \> "$(FROM)" ] || [ "$${file#$(FROM)}" != "$$file" ]; then rm -f "$$file"; fi; \
	done

# Timing and size of one stage: make pnr-route-report-dma_engine STAGE=4_cts.
# SCRIPT runs another script of flow/ on the routing work in the same way.
$(addprefix pnr-route-report-,$(ROUTE_LEVELS)): pnr-route-report-%:
	test -n "$(STAGE)"
	$(call route_script,$*,$(or $(SCRIPT),report_route.tcl),REPORT_DIR=$(call route_work,$*) \
	  $(if $(and $(filter $*,$(ECO_LEVELS)),$(filter 6_%,$(STAGE))),FLOW_VARIANT=eco))

# Electrical repair of the finished layout: ports that meet logic get their
# buffer back, pins within ECO_SLEW_MARGIN percent of their slew limit get
# stronger drivers, and the new database goes through the flow's final report
# and GDS merge. make pnr-route-eco-LEVEL redoes it.
.PHONY: $(addprefix pnr-route-eco-,$(ECO_LEVELS))

define route_eco
$(call eco_results,$(1))/6_final.gds: $(call route_results,$(1))/6_final.gds $(CURDIR)/flow/eco_electrical.tcl
	mkdir -p $(call eco_results,$(1))
	$(call route_script,$(1),eco_electrical.tcl,FLOW_VARIANT=eco \
	  ECO_SOURCE=$(call route_results,$(1))/6_final ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN))
	$(call route_flow,$(1)) FLOW_VARIANT=eco do-6_report do-gds
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call route_eco,$(level))))

$(addprefix pnr-route-eco-,$(ECO_LEVELS)): pnr-route-eco-%:
	rm -f $(call eco_results,$*)/6_final.gds
	$(MAKE) --no-print-directory $(call eco_results,$*)/6_final.gds
	for type in def gds odb sdc v; do \
	  cp -p $(call eco_results,$*)/6_final.$$type $(call route_work,$*)/$*.$$type; \
	done

# Hand-off of a routed partition to the top: abstract, a timing view and
# parasitics for each corner, netlist, constraints and GDS in build/handoff/LEVEL.
# Each corner's view is written in a session of its own.
HANDOFF_DIR    := $(CURDIR)/build/handoff
HANDOFF_LEVELS := dma_engine dma_frontend

.PHONY: $(addprefix pnr-handoff-,$(HANDOFF_LEVELS))

$(addprefix pnr-handoff-,$(HANDOFF_LEVELS)): pnr-handoff-%:
	for type in odb sdc v gds; do test -s $(call route_work,$*)/$*.$$type || exit 1; done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	for corner in slow fast typ; do \
	  $(call route_script,$*,write_views.tcl,CORNERS=$$corner RUN_LOG_NAME_STEM=write_views_$$corner \
	    VIEW_SOURCE=$(call route_work,$*)/$* VIEW_DIR=$(HANDOFF_DIR)/$*) || exit 1; \
	done
	cp $(call route_work,$*)/$*.v $(call route_work,$*)/$*.sdc $(call route_work,$*)/$*.gds $(HANDOFF_DIR)/$*/

# Hand-off of the routed top, A0 from build/route/dma_top and the B0 respin from
# build/route/dma_top_b0. Both hold the design dma_top, and its views are timed
# on the partitions' hand-off views, which the top's configuration reads from
# PARTITION_VIEWS. The abstract leaves the top's reserved M7 stripes free.
HANDOFF_TOPS      := dma_top dma_top_b0
PARTITION_VIEWS   ?= $(CURDIR)/build/handoff
TOP_PARTITION_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(PARTITION_VIEWS)/$(level)/$(level), \
	.lef .gds .v _slow.lib _fast.lib _typ.lib))

# B0's sessions log beside B0's own flow variant in the top's routing work
handoff_top_script = $(call route_script,dma_top,write_views.tcl,$(2)) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(if $(filter-out dma_top,$(1)),FLOW_VARIANT=$(patsubst dma_top_%,%,$(1)))

.PHONY: $(addprefix pnr-handoff-,$(HANDOFF_TOPS))

$(addprefix pnr-handoff-,$(HANDOFF_TOPS)): pnr-handoff-%:
	for file in $(addprefix $(call route_work,$*)/dma_top.,odb sdc v gds def) $(TOP_PARTITION_VIEWS); do \
	  test -s $$file || { echo "FAIL $$file missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	for corner in slow fast typ; do \
	  $(call handoff_top_script,$*,CORNERS=$$corner RUN_LOG_NAME_STEM=write_views_$$corner \
	    VIEW_SOURCE=$(call route_work,$*)/dma_top VIEW_DIR=$(HANDOFF_DIR)/$* VIEW_FREE_LAYER=M7) || exit 1; \
	done
	cp $(addprefix $(call route_work,$*)/dma_top.,v sdc gds) $(HANDOFF_DIR)/$*/
	cp constraints/dma_top.func.sdc constraints/dma_top.shift.sdc $(HANDOFF_DIR)/$*/
