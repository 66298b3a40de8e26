# Scan shift and four-state simulation of every level
# make scan-shift, scan-shift-LEVEL, four-state, four-state-LEVEL, verify-cases,
# batch-lane-check

include tools/sim.mk

VERIFY_LEVELS     := dma_engine dma_frontend dma_top
VERIFY_DIR        ?= build/verify
VERIFY_TIME_LIMIT ?= 3600
PYTHON            ?= python3

.PHONY: scan-shift four-state verify-cases scan-shift-cases four-state-cases \
	$(addprefix scan-shift-,$(VERIFY_LEVELS)) $(addprefix four-state-,$(VERIFY_LEVELS))

# Final netlists
# The top is read from its routed netlist once there is one, and until then
# from a netlist written from its placed database. Either way it takes the
# partitions' routed netlists for its macros.
routed_netlist = build/route/$(1)/$(1).v
routed_db      = build/route/$(1)/results/asap7/$(1)/base/3_place.odb
placed_db      = build/pnr/$(1)/results/asap7/$(1)/base/3_place.odb
stitch_log     = build/pnr/$(1)/logs/asap7/$(1)/base/3_3_place_gp.log
TOP_PLACED_DB  := $(call placed_db,dma_top)

dma_engine_FINAL_NETLIST   ?= $(call routed_netlist,dma_engine)
dma_frontend_FINAL_NETLIST ?= $(call routed_netlist,dma_frontend)
dma_top_FINAL_NETLIST      ?= $(or $(wildcard $(call routed_netlist,dma_top)),$(VERIFY_DIR)/dma_top/placed.v)
dma_top_PARTITION_NETLISTS := $(dma_engine_FINAL_NETLIST) $(dma_frontend_FINAL_NETLIST)

$(VERIFY_DIR)/dma_top/placed.v: $(TOP_PLACED_DB)
	$(sim_netlist_from_db)

# The stitch log is compared only while the placement it was written by is
# the one that the netlist was routed from, since a level can be placed again
# while its last route stands.
netlist_db = $(if $(filter build/route/%,$($(1)_FINAL_NETLIST)),$(call routed_db,$(1)),$(call placed_db,$(1)))

scan_shift_run = $(PYTHON) scripts/scan_shift.py $(1) --netlist $($(1)_FINAL_NETLIST) \
	$(addprefix --partition ,$($(1)_PARTITION_NETLISTS)) \
	$(if $(wildcard $(call stitch_log,$(1))),--stitch-log $(call stitch_log,$(1)) \
	  --stitch-db $(call placed_db,$(1)) --netlist-db $(call netlist_db,$(1))) \
	--simulator '$(SIM_GATE)' --time-limit $(VERIFY_TIME_LIMIT)

# Scan shift
# Every chain of a level's final netlist shifts a walking one and a random
# word with scan_en high, and must return them after its traced length.
scan-shift:
	@status=0; for level in $(VERIFY_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(VERIFY_LEVELS)): scan-shift-%:
	@$(call scan_shift_run,$*) --out $(VERIFY_DIR)/scan/$* > $(VERIFY_DIR)/scan/$*.log 2>&1 \
	  || { status=$$?; cat $(VERIFY_DIR)/scan/$*.log; exit $$status; }; tail -n 1 $(VERIFY_DIR)/scan/$*.log

scan-shift-dma_top: $(dma_top_FINAL_NETLIST)

$(addprefix scan-shift-,$(VERIFY_LEVELS)) $(addprefix four-state-,$(VERIFY_LEVELS)): | $(VERIFY_DIR)/scan $(VERIFY_DIR)/four_state

$(VERIFY_DIR)/scan $(VERIFY_DIR)/four_state $(VERIFY_DIR)/cases:
	mkdir -p $@

# Four-state runs
# The RTL and the final netlist of every level start with every register
# unknown, and their control outputs must be known at every edge after reset.
four_state_run = $(PYTHON) tb/xstate/four_state.py $(1) --time-limit $(VERIFY_TIME_LIMIT)

four-state:
	@status=0; for level in $(VERIFY_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state-$$level || status=1; \
	done; exit $$status

$(addprefix four-state-,$(VERIFY_LEVELS)): four-state-%:
	@status=0; \
	$(call four_state_run,$*) --simulator '$(SIM_RTL)' --out $(VERIFY_DIR)/four_state/$*.rtl \
	  > $(VERIFY_DIR)/four_state/$*.rtl.log 2>&1 || status=1; \
	tail -n 1 $(VERIFY_DIR)/four_state/$*.rtl.log; \
	$(if $(filter dma_top,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(dma_top_FINAL_NETLIST) \
	  > $(VERIFY_DIR)/four_state/$*.netlist_build.log || { echo "FAIL dma_top netlist four-state cannot run: no netlist"; exit 1; };) \
	$(call four_state_run,$*) --netlist $($*_FINAL_NETLIST) $(addprefix --partition ,$($*_PARTITION_NETLISTS)) \
	  --simulator '$(SIM_GATE)' --out $(VERIFY_DIR)/four_state/$*.netlist \
	  > $(VERIFY_DIR)/four_state/$*.netlist.log 2>&1 || status=1; \
	tail -n 1 $(VERIFY_DIR)/four_state/$*.netlist.log; \
	exit $$status

# Bad cases
# Each check must reject every case kept for it, with the message named on
# the case's first line. A scan case edits a copy of its level's final
# netlist, and a four-state case drops lines from a copy of one RTL file.
verify-cases: scan-shift-cases four-state-cases assertion-cases

scan-shift-cases: | $(VERIFY_DIR)/cases
	@for case in tests/cases/scan/*.txt; do \
	  name=$$(basename $$case .txt); log=$(VERIFY_DIR)/cases/scan_$$name.log; \
	  level=$$(sed -n 's/^level: *//p' $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  case $$level in \
	    dma_engine) netlist=$(dma_engine_FINAL_NETLIST) ;; \
	    dma_frontend) netlist=$(dma_frontend_FINAL_NETLIST) ;; \
	    *) echo "FAIL $$case: no level"; exit 1 ;; \
	  esac; \
	  if $(PYTHON) scripts/scan_shift.py $$level --netlist $$netlist --case $$case \
	      --simulator '$(SIM_GATE)' --out $(VERIFY_DIR)/cases/scan_$$name > $$log 2>&1; then \
	    echo "FAIL $$case passed the check"; exit 1; \
	  elif [ -z "$$expect" ] || ! grep "^FAIL" $$log | grep -qF "$$expect"; then \
	    echo "FAIL $$case: no '$$expect' in the check's output"; tail -n 5 $$log; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done

four-state-cases: | $(VERIFY_DIR)/cases
	@for case in tests/cases/four_state/*.txt; do \
	  name=$$(basename $$case .txt); log=$(VERIFY_DIR)/cases/four_state_$$name.log; \
	  level=$$(sed -n 's/^level: *//p' $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(call four_state_run,$$level) --case $$case --simulator '$(SIM_RTL)' \
	      --out $(VERIFY_DIR)/cases/four_state_$$name > $$log 2>&1; then \
	    echo "FAIL $$case passed the check"; exit 1; \
	  elif [ -z "$$expect" ] || ! grep "^FAIL" $$log | grep -qF "$$expect"; then \
	    echo "FAIL $$case: no '$$expect' in the check's output"; tail -n 5 $$log; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done

# Assertion cases
# Each case patches a copy of the RTL so that one of the top's assertions is
# broken, and runs one test of the top's bench on the copy. It passes only if
# the run fails and the simulator reports that assertion by its file and line.
ASSERTION_CASE_DIR    ?= $(VERIFY_DIR)/cases/assertions
ASSERTION_BENCH       := dma_tb
ASSERTION_MODELS      := rtl/mem/fakeram7_64x256.sv rtl/mem/fakeregfile_128x64.sv
ASSERTION_CLOCK_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
ASSERTION_TIME_LIMIT  ?= 300
ASSERTION_CASES       ?= $(sort $(wildcard tests/cases/assertions/*.patch))

.PHONY: assertion-cases
assertion-cases:
	@test -n "$(ASSERTION_CASES)" || { echo "FAIL no assertion cases"; exit 1; }; \
	for case in $(ASSERTION_CASES); do \
	  name=$$(basename $$case .patch); copy=$(ASSERTION_CASE_DIR)/$$name; log=$$copy/simulation.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test=$$(sed -n 's/^# test: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -s -p1 -d $$copy < $$case > $$copy/patch.log 2>&1; then \
	    echo "FAIL $$case does not apply"; cat $$copy/patch.log; exit 1; \
	  fi; \
	  site=$$(grep -rn "^ *$$expect : assert" $$copy/rtl | cut -d: -f1,2); \
	  if [ -z "$$expect" ] || [ -z "$$test" ] || [ $$(echo $$site | wc -w) -ne 1 ]; then \
	    echo "FAIL $$case: no test or no single assertion named '$$expect'"; exit 1; \
	  fi; \
	  { $(PYTHON) -c 'import json, sys; design = json.load(open("designs/dma_top.json")); \
	      print("\n".join(sys.argv[1] + "/" + path if path.startswith("rtl/") else path \
	                      for path in design["files"] + design["bench"]["files"]))' $$copy; \
	    for model in $(ASSERTION_MODELS); do echo "-v $$copy/$$model"; done; \
	    echo "-v $(ASSERTION_CLOCK_MODEL)"; } > $$copy/files.f; \
	  if timeout $(ASSERTION_TIME_LIMIT) $(subst {top},$(ASSERTION_BENCH),$(subst {files},$$copy/files.f,$(SIM_RTL))) \
	      +test=$$test > $$log 2>&1; then \
	    echo "FAIL $$case passed test $$test"; exit 1; \
	  elif ! grep -qF "$$(basename $$site):" $$log; then \
	    echo "FAIL $$case: test $$test failed without '$$expect' ($$(basename $$site))"; tail -n 5 $$log; exit 1; \
	  else \
	    echo "ok   $$case: $$expect fired in test $$test"; \
	  fi; \
	done

# B0
# The respin's netlist is the top's design with spare cells connected, so it
# runs as dma_top: scan shift on B0's routed netlist, and four-state on B0's
# RTL and netlist. The stitch report belongs to A0's placement and is not
# compared here.
B0_FINAL_NETLIST ?= build/route/dma_top_b0/dma_top.v

.PHONY: scan-shift-dma_top_b0 four-state-dma_top_b0

scan-shift-dma_top_b0: | $(VERIFY_DIR)/scan
	@test -s $(B0_FINAL_NETLIST) || { echo "FAIL dma_top_b0 scan shift cannot run: no $(B0_FINAL_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py dma_top --netlist $(B0_FINAL_NETLIST) \
	  $(addprefix --partition ,$(dma_top_PARTITION_NETLISTS)) --simulator '$(SIM_GATE)' \
	  --time-limit $(VERIFY_TIME_LIMIT) --out $(VERIFY_DIR)/scan/dma_top_b0 > $(VERIFY_DIR)/scan/dma_top_b0.log 2>&1 \
	  || { status=$$?; cat $(VERIFY_DIR)/scan/dma_top_b0.log; exit $$status; }; tail -n 1 $(VERIFY_DIR)/scan/dma_top_b0.log

four-state-dma_top_b0: b0-sources | $(VERIFY_DIR)/four_state
	@test -s $(B0_FINAL_NETLIST) || { echo "FAIL dma_top_b0 four-state cannot run: no $(B0_FINAL_NETLIST)"; exit 1; }
	@status=0; \
	$(call four_state_run,dma_top) --design dma_top_b0 --simulator '$(SIM_RTL)' --out $(VERIFY_DIR)/four_state/dma_top_b0.rtl \
	  > $(VERIFY_DIR)/four_state/dma_top_b0.rtl.log 2>&1 || status=1; \
	tail -n 1 $(VERIFY_DIR)/four_state/dma_top_b0.rtl.log; \
	$(call four_state_run,dma_top) --netlist $(B0_FINAL_NETLIST) $(addprefix --partition ,$(dma_top_PARTITION_NETLISTS)) \
	  --simulator '$(SIM_GATE)' --out $(VERIFY_DIR)/four_state/dma_top_b0.netlist \
	  > $(VERIFY_DIR)/four_state/dma_top_b0.netlist.log 2>&1 || status=1; \
	tail -n 1 $(VERIFY_DIR)/four_state/dma_top_b0.netlist.log; \
	exit $$status

# Batch lane check
# tb/dma_batch_lane_check.sv is bound to the batch control's RTL. The sign-off
# command's benches may not reach inside the design, so only this target
# compiles it. The top's bench runs from zeros, where a lane that a reset
# leaves active shows nothing at the pins. Every run must pass with the check
# bound, and every case in tests/cases/lane_check must fail with the message
# named on its first line.
LANE_CHECK_DIR    ?= $(VERIFY_DIR)/lane_check
LANE_CHECK_TESTS  := workload latency reset_main reset_reg copy_offsets crc compare faults batch head_timing \
                     errors arbiter
LANE_CHECK_MODELS := rtl/mem/fakeram7_64x256.sv rtl/mem/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
LANE_CHECK_CASES  ?= $(sort $(wildcard tests/cases/lane_check/*.patch))
LANE_CHECK_LIMIT  ?= 600

# Option file of the top's bench and the check, on the rtl/ and tb/ in $(1)
lane_check_files = { $(PYTHON) -c 'import json, sys; design = json.load(open("designs/dma_top.json")); \
	  print("\n".join(sys.argv[1] + "/" + path for path in design["files"] + design["bench"]["files"]))' $(1); \
	  echo $(1)/tb/dma_batch_lane_check.sv; \
	  for model in $(LANE_CHECK_MODELS); do echo "-v $(1)/$$model"; done; } > $(2)
lane_check_run = timeout $(LANE_CHECK_LIMIT) \
	$(subst {dut},dma_top,$(subst {top},dma_tb,$(subst {files},$(1),$(SIM_RTL_ZEROS))))

.PHONY: batch-lane-check
batch-lane-check:
	@test -n "$(LANE_CHECK_CASES)" || { echo "FAIL no batch lane cases"; exit 1; }
	@mkdir -p $(LANE_CHECK_DIR)
	@$(call lane_check_files,.,$(LANE_CHECK_DIR)/files.f)
	@status=0; for test in $(LANE_CHECK_TESTS); do \
	  log=$(LANE_CHECK_DIR)/$$test.log; \
	  if $(call lane_check_run,$(LANE_CHECK_DIR)/files.f) +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log \
	      && ! grep -q '^BENCH FAIL' $$log && grep -q '^batch lane check:' $$log; then \
	    echo "ok   $$test $$(sed -n 's/^batch lane check: //p' $$log)"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL $$test: $$(grep -m 1 '^BENCH FAIL' $$log)"; status=1; \
	  else \
	    echo "FAIL $$test: no pass, or the check was not bound: $$(tail -n 1 $$log)"; status=1; \
	  fi; \
	done; \
	for case in $(LANE_CHECK_CASES); do \
	  name=$$(basename $$case .patch); copy=$(LANE_CHECK_DIR)/cases/$$name; log=$$copy/simulation.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); test=$$(sed -n 's/^# test: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	  if [ -z "$$expect" ] || [ -z "$$test" ]; then \
	    echo "FAIL $$case: no expect or test line"; status=1; continue; \
	  fi; \
	  if ! patch -s -p1 --no-backup-if-mismatch -d $$copy < $$case > $$copy/patch.log 2>&1; then \
	    echo "FAIL $$case does not apply"; status=1; continue; \
	  fi; \
	  $(call lane_check_files,$$copy,$$copy/files.f); \
	  if $(call lane_check_run,$$copy/files.f) +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL $$case passed test $$test"; status=1; \
	  elif ! grep '^BENCH FAIL' $$log | grep -qF "$$expect"; then \
	    echo "FAIL $$case: test $$test failed without '$$expect'"; tail -n 5 $$log; status=1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done; \
	exit $$status
