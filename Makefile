# Deniliquin DMA build

LEVELS     := dma_engine dma_frontend dma_top
PARTITIONS := dma_engine dma_frontend
PYTHON     ?= python3

.PHONY: all ci ci-signoff ci-early ci-equiv place ci-place floorplan-check-cases pictures route \
	$(addprefix place-,$(LEVELS)) $(addprefix picture-,$(LEVELS)) $(addprefix clean-place-,$(LEVELS)) \
	$(addprefix route-,$(LEVELS)) $(addprefix route-picture-,$(LEVELS)) signoff

all: place

include verify.mk
include tools/synth.mk
include tools/equiv.mk
include tools/pnr.mk
include tools/respin.mk
include flow/partitions.mk
include flat.mk
include eco.mk
include reports.mk

# Floorplan and placement
# A level is placed from its synthesized netlist, then reported, drawn and checked.
place: $(addprefix place-,$(LEVELS))

$(addprefix place-,$(LEVELS)): place-%: synth-%
	$(MAKE) --no-print-directory pnr-place-$*
	$(MAKE) --no-print-directory pnr-report-$*
	$(MAKE) --no-print-directory picture-$*
	$(PYTHON) scripts/check_floorplan.py $*

$(addprefix clean-place-,$(LEVELS)): clean-place-%: pnr-clean-%

# Partitions by files, from netlist to hand-off, so that the top rebuilds only
# what has changed below it
define partition_chain
$(call pnr_results,$(1))/3_place.odb: build/synth/$(1)/netlist.v
	$(MAKE) --no-print-directory place-$(1)
build/route/$(1)/$(1).gds: $(call pnr_results,$(1))/3_place.odb
	$(MAKE) --no-print-directory route-$(1)
build/handoff/$(1)/$(1).lef: build/route/$(1)/$(1).gds
	$(MAKE) --no-print-directory handoff-$(1)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_chain,$(partition))))

# The top is placed against the abstracts and timing views of the routed partitions
place-dma_top: $(foreach partition,$(PARTITIONS),build/handoff/$(partition)/$(partition).lef)

# Clock tree, routing and GDS
# Each level is routed from its placed database in build/route/LEVEL, which
# then holds LEVEL.def, LEVEL.gds, the stage summaries and a picture. A stage
# is redone with pnr-route-from-LEVEL FROM=STAGE and then this target again.
route: $(addprefix route-,$(LEVELS))

route-dma_top: place-dma_top
$(foreach partition,$(PARTITIONS),$(eval route-$(partition): $(call pnr_results,$(partition))/3_place.odb))

$(addprefix route-,$(LEVELS)): route-%:
	$(MAKE) --no-print-directory pnr-route-$*
	$(MAKE) --no-print-directory pnr-route-report-$* STAGE=6_final
	$(MAKE) --no-print-directory route-picture-$*

$(addprefix route-picture-,$(LEVELS)): route-picture-%:
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/route/$*/$*.def \
	  IMAGE_FILE=build/route/$*/$*.route.png openroad -gui -exit flow/picture.tcl

# IR-drop feed points of the top, from the bump pattern over its routed grid
signoff/dma_top.bumps.toml: build/route/dma_top/dma_top.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< $@

# SRAM views for sign-off: the kit's Liberty of each stand-in memory without its
# placeholder power tables, so that each SRAM draws the statement of work's
# figure (power.macro_mw in the limits) and nothing on top of it
SRAM_VIEWS := $(addprefix build/views/,fakeregfile_128x64.lib fakeram7_64x256.lib)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/sram_power_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_power_views.py $< $@

# Sign-off of every level from the sources: the partitions first, then the top
# on their hand-off views, then the project's own checks on the final netlists
# and routed layouts.
# B0 is the respin of the routed A0 top, with its own configuration and the
# same scripts on its layout, and the XOR of its GDS against A0's.
# The layouts are built first, one step at a time. The sign-off runs and the
# checks then go side by side, SIGNOFF_PARALLEL at once with SIGNOFF_JOBS cores
# a run: the two partitions, then the top and then B0, which read the
# partitions' runs. Every step runs even when one before it fails; its output goes to
# build/signoff_status/NAME.log and its exit code to NAME.rc, and the target
# fails if any step did. Call it without -j: the build inside is sequential.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, after
# a change that moves them; without it each run's record check holds them.
SIGNOFF_CONFIGS    := $(LEVELS) dma_top_b0
SIGNOFF_OWN_CHECKS := scan-shift four-state flat-timing \
	scan-shift-dma_top_b0 four-state-dma_top_b0 flat-timing-b0 gds-xor \
	spares-routed spares-routed-b0 pin-places-check
SIGNOFF_JOBS       ?= 6
SIGNOFF_PARALLEL   ?= 3
SIGNOFF_FLAGS      ?=
SIGNOFF_STATUS     := build/signoff_status

.PHONY: signoff signoff-build signoff-steps $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) \
	$(addprefix signoff-check-,$(SIGNOFF_OWN_CHECKS))

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j1 signoff-build > $(SIGNOFF_STATUS)/build.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/build.rc; tail -n 3 $(SIGNOFF_STATUS)/build.log
	@$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) signoff-steps
	@status=0; for rc in $(SIGNOFF_STATUS)/*.rc; do \
	  printf '%-28s exit %s\n' "$$(basename $$rc .rc)" "$$(cat $$rc)"; \
	  test "$$(cat $$rc)" = 0 || status=1; \
	done; \
	for name in build $(SIGNOFF_CONFIGS) $(SIGNOFF_OWN_CHECKS); do \
	  test -s $(SIGNOFF_STATUS)/$$name.rc || { echo "$$name: no exit code"; status=1; }; \
	done; exit $$status

signoff-build: route pnr-route-b0 synth-dma_top_b0 signoff/dma_top.bumps.toml $(SRAM_VIEWS)

signoff-steps: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-check-,$(SIGNOFF_OWN_CHECKS))

# The top's check of its levels reads each partition's own run. The top's and
# B0's runs each hold 12 to 17 GB in the sign-off command's own process, and
# side by side, with their layout checks, they ran out of the machine's 47 GB
# (the kernel killed the top's run), so B0 runs after the top.
signoff-run-dma_top signoff-run-dma_top_b0: signoff-run-dma_engine signoff-run-dma_frontend
signoff-run-dma_top_b0: signoff-run-dma_top

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_STATUS)/$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/$*.rc; tail -n 2 $(SIGNOFF_STATUS)/$*.log

$(addprefix signoff-check-,$(SIGNOFF_OWN_CHECKS)): signoff-check-%:
	@$(MAKE) --no-print-directory -j1 $* > $(SIGNOFF_STATUS)/$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/$*.rc; echo "$*: exit $$(cat $(SIGNOFF_STATUS)/$*.rc)"

# Spares on the routed layouts
# The statement of work's 2% applies to the routed cell area, which the tree,
# hold buffers and the electrical ECO grow after the clusters are placed, so
# every routed level and B0 is held to it here. The check must first reject
# each bad layout in tests/cases/spares for the reason in the case's first line.
.PHONY: spares-routed spares-routed-b0 spares-routed-cases

spares-routed: spares-routed-cases
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py $$level --routed || status=1; \
	done; exit $$status

spares-routed-b0: spares-routed-cases
	@$(PYTHON) scripts/check_floorplan.py dma_top_b0 --routed

# Both checks may run these cases at once, so the output is kept in the shell
spares-routed-cases:
	@for case in tests/cases/spares/*.def.txt; do \
	  level=dma_$$(basename $$case | cut -d_ -f1); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if output=$$($(PYTHON) scripts/check_floorplan.py $$level --routed --def $$case 2>&1); then \
	    echo "FAIL $$case passed the check"; exit 1; \
	  elif [ -z "$$expect" ] || ! printf '%s\n' "$$output" | grep -qF "$$expect"; then \
	    echo "FAIL $$case: no '$$expect' in the check's output"; printf '%s\n' "$$output"; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done

# Top pin places
# The flow places every pin of the top from flow/dma_top/pin_places.tsv.
# make pin-places writes the table again from the routed top, and only a
# release that moves the pins does so. The check holds a routed layout to the
# table, and it must first reject each bad case in tests/cases/pins.
.PHONY: pin-places pin-places-check pin-places-cases

pin-places:
	$(PYTHON) scripts/pin_places.py build/route/dma_top/dma_top.def

pin-places-check: pin-places-cases
	$(PYTHON) scripts/pin_places.py --check build/route/dma_top/dma_top.def
	$(PYTHON) scripts/pin_places.py --check build/route/dma_top_b0/dma_top.def

pin-places-cases:
	@for case in tests/cases/pins/*.def.txt tests/cases/pins/hand_edited.tsv; do \
	  case $$case in \
	    *matching.def.txt) continue ;; \
	    *.tsv) args="--table $$case --check tests/cases/pins/matching.def.txt" ;; \
	    *) args="--table tests/cases/pins/pin_places.tsv --check $$case" ;; \
	  esac; \
	  expect=$$(sed -n 's/^# expect: //p' $$case | head -n 1); \
	  if output=$$($(PYTHON) scripts/pin_places.py $$args 2>&1); then \
	    echo "FAIL $$case passed the check"; exit 1; \
	  elif [ -z "$$expect" ] || ! printf '%s\n' "$$output" | grep -qF "$$expect"; then \
	    echo "FAIL $$case: no '$$expect' in the check's output"; printf '%s\n' "$$output"; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done
	@$(PYTHON) scripts/pin_places.py --table tests/cases/pins/pin_places.tsv --check tests/cases/pins/matching.def.txt

# Pictures from the placed DEF
pictures: $(addprefix picture-,$(LEVELS))

$(addprefix picture-,$(LEVELS)): picture-%:
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/pnr/$*/$*.place.def \
	  IMAGE_FILE=build/pnr/$*/$*.place.png openroad -gui -exit flow/picture.tcl

# CI: the engine through global placement, with its constraint, macro and supply
# checks and the floorplan check on that placement
ci-place: floorplan-check-cases spares-routed-cases pin-places-cases synth-dma_engine
	$(MAKE) --no-print-directory pnr-ci-gp
	$(MAKE) --no-print-directory pnr-ci-checks
	$(PYTHON) scripts/check_floorplan.py dma_engine --def build/pnr/dma_engine/dma_engine.global.def

# The floorplan check must reject each bad layout kept for it, for the reason
# named in the case's first line
floorplan-check-cases:
	@mkdir -p build/pnr/floorplan_cases
	@for case in tests/cases/floorplan/*.def.txt; do \
	  log=build/pnr/floorplan_cases/$$(basename $$case .def.txt).log; \
	  level=dma_$$(basename $$case | cut -d_ -f1); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(PYTHON) scripts/check_floorplan.py $$level --def $$case > $$log 2>&1; then \
	    echo "FAIL $$case passed the check"; exit 1; \
	  elif [ -z "$$expect" ] || ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$case: no '$$expect' in the check's output"; cat $$log; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done

# Continuous integration, the README's test command
# Function checks at every level, the engine through global placement with its
# checks, equivalence of that netlist, the early constraint checks and the batch
# lane check.
ci: ci-signoff ci-place ci-equiv ci-early batch-lane-check

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci-signoff: $(SRAM_VIEWS)
	@mkdir -p build/ci
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out build/ci/$$level.function \
	    > build/ci/$$level.function.log 2>&1 || status=1; \
	  tail -n 3 build/ci/$$level.function.log; \
	done; \
	exit $$status

ci-equiv: ci-place
	$(MAKE) --no-print-directory equiv-placed-dma_engine PLACED_NETLIST=build/pnr/dma_engine/dma_engine.global.v

ci-early: ci-place synth-dma_frontend synth-dma_top $(SRAM_VIEWS)
	@mkdir -p build/ci
	signoff run signoff/dma_engine.toml --early build/pnr/dma_engine/dma_engine.global.def --out build/ci/dma_engine.early
	signoff run signoff/dma_frontend.toml --early build/synth/dma_frontend/netlist.v --out build/ci/dma_frontend.early
	signoff run signoff/dma_top.toml --early build/synth/dma_top/netlist.v --out build/ci/dma_top.early

# Pictures of the routed levels and congestion maps for the run records
define run_images
runs/images/$(1)_route.png: build/route/$(1)/$(1).route.png
	convert $$< -resize $(if $(filter dma_top,$(1)),800x,400x) -colors 32 PNG8:$$@
runs/images/$(1)_congestion.png: build/pnr/$(1)/$(1).congestion.png
	convert $$< -resize $(if $(filter dma_top,$(1)),800x,400x) -colors 64 PNG8:$$@
endef
$(foreach level,$(LEVELS),$(eval $(call run_images,$(level))))

# Congestion map of a placed level, from a global route of its DEF
$(addprefix congestion-map-,$(LEVELS)): congestion-map-%:
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/pnr/$*/$*.place.def \
	  MAX_ROUTING_LAYER=$(if $(filter dma_top,$*),M7,M6) \
	  REPORT_FILE=build/pnr/$*/congestion_map.rpt IMAGE_FILE=build/pnr/$*/$*.congestion.png \
	  openroad -gui -exit flow/congestion_map.tcl

