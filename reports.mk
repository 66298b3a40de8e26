# Reports of the routed levels and the A0 and B0 GDS comparison
# make reports, report-LEVEL, gds-xor, xor-cases, ir-map-cases

REPORT_LEVELS  := dma_engine dma_frontend dma_top dma_top_b0
REPORT_DIR     ?= build/reports
REPORT_THREADS ?= 4
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_LEF   := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: reports gds-xor xor-cases ir-map-cases $(addprefix report-,$(REPORT_LEVELS))

# Inputs of a level
# B0 keeps the top's design name in its own route and sign-off folders, and is
# judged with the top's configuration unless it has one of its own.
report_design  = $(if $(filter dma_top_b0,$(1)),dma_top,$(1))
report_layout  = build/route/$(1)/$(call report_design,$(1))
report_signoff = $(or $(REPORT_SIGNOFF_$(1)),build/signoff/$(1))
report_config  = $(or $(REPORT_CONFIG_$(1)),signoff/$(1).toml)
REPORT_CONFIG_dma_top_b0 ?= $(firstword $(wildcard signoff/dma_top_b0.toml) signoff/dma_top.toml)

REPORT_CELL_LEF := $(addprefix $(PLATFORM_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
report_is_top  = $(filter dma_top%,$(1))
report_partition_lef = $(if $(call report_is_top,$(1)),$(foreach partition,dma_engine dma_frontend,build/handoff/$(partition)/$(partition).lef))
report_lef     = $(REPORT_CELL_LEF) $(call report_partition_lef,$(1))
report_width   = $(if $(call report_is_top,$(1)),800,400)
report_near    = $(if $(call report_is_top,$(1)),--near u_write_arbiter u_register_block)

# Every report of every level is written even when one before it fails, and
# the target fails if any did.
reports:
	@status=0; for level in $(REPORT_LEVELS); do \
	  $(MAKE) --no-print-directory report-$$level || status=1; \
	done; exit $$status

$(addprefix report-,$(REPORT_LEVELS)): report-%:
	@mkdir -p $(REPORT_DIR)/$*
	@status=0; \
	$(PYTHON) scripts/timing_report.py $* --config $(call report_config,$*) --signoff $(call report_signoff,$*) \
	  --def $(call report_layout,$*).def --threads $(REPORT_THREADS) --out $(REPORT_DIR)/$*/timing.txt || status=1; \
	$(PYTHON) scripts/ir_map.py $* --signoff $(call report_signoff,$*) --def $(call report_layout,$*).def \
	  --lef $(REPORT_CELL_LEF) $(if $(call report_partition_lef,$*),--partition-lef $(call report_partition_lef,$*)) \
	  --width $(call report_width,$*) --out-dir $(REPORT_DIR)/$* || status=1; \
	$(PYTHON) scripts/spare_report.py $* --def $(call report_layout,$*).def --lef $(call report_lef,$*) \
	  $(call report_near,$*) --out $(REPORT_DIR)/$*/spares.txt || status=1; \
	exit $$status

# A0 against B0
# The respin may change only spare connections and M2 and above, so the device
# layers and M1 must XOR to nothing.
XOR_A0 ?= build/route/dma_top/dma_top.gds
XOR_B0 ?= build/route/dma_top_b0/dma_top.gds

gds-xor:
	@mkdir -p $(REPORT_DIR)
	@for gds in $(XOR_A0) $(XOR_B0); do \
	  test -s $$gds || { echo "FAIL gds-xor: $$gds missing"; exit 1; }; \
	done
	@status=0; $(KLAYOUT_PYTHON) scripts/gds_xor.py $(XOR_A0) $(XOR_B0) --top dma_top --threads $(REPORT_THREADS) \
	  > $(REPORT_DIR)/gds_xor.txt 2>&1 || status=$$?; \
	cat $(REPORT_DIR)/gds_xor.txt; exit $$status

# The XOR must find one standard cell moved by one site in a routed GDS, the
# whole-outline XOR must count the same differences on every layer, and a GDS
# must equal itself. Exit 2 means that the XOR could not run, so only exit 1
# counts as a found difference.
XOR_CASE_SOURCE ?= build/route/dma_engine/dma_engine.gds
XOR_CASE_TOP    ?= dma_engine
XOR_CASE_DIR    := $(REPORT_DIR)/xor_cases
xor_case_run     = $(KLAYOUT_PYTHON) scripts/gds_xor.py $(1) --top $(XOR_CASE_TOP) --threads $(REPORT_THREADS) \
	> $(XOR_CASE_DIR)/$(2).log 2>&1 || status=$$?

xor-cases:
	@mkdir -p $(XOR_CASE_DIR)
	@test -s $(XOR_CASE_SOURCE) || { echo "FAIL xor-cases: $(XOR_CASE_SOURCE) missing"; exit 1; }
	$(KLAYOUT_PYTHON) tests/cases/xor/move_one_cell.py $(XOR_CASE_SOURCE) $(XOR_CASE_DIR)/moved.gds --top $(XOR_CASE_TOP)
	@status=0; $(call xor_case_run,$(XOR_CASE_SOURCE) $(XOR_CASE_DIR)/moved.gds,moved); \
	if [ $$status -eq 1 ] && grep -q "layers differ" $(XOR_CASE_DIR)/moved.log; then \
	  echo "ok   moved cell found: $$(tail -n 1 $(XOR_CASE_DIR)/moved.log)"; \
	else \
	  echo "FAIL moved cell not found (exit $$status)"; cat $(XOR_CASE_DIR)/moved.log; exit 1; \
	fi
	@status=0; $(call xor_case_run,$(XOR_CASE_SOURCE) $(XOR_CASE_DIR)/moved.gds --flat,moved_flat); \
	grep -v "^#\|^gds_xor" $(XOR_CASE_DIR)/moved.log > $(XOR_CASE_DIR)/moved.counts; \
	grep -v "^#\|^gds_xor" $(XOR_CASE_DIR)/moved_flat.log > $(XOR_CASE_DIR)/moved_flat.counts; \
	if [ $$status -eq 1 ] && cmp -s $(XOR_CASE_DIR)/moved.counts $(XOR_CASE_DIR)/moved_flat.counts; then \
	  echo "ok   whole outline agrees: $$(tail -n 1 $(XOR_CASE_DIR)/moved_flat.log)"; \
	else \
	  echo "FAIL the whole-outline XOR counts otherwise (exit $$status)"; \
	  diff $(XOR_CASE_DIR)/moved.log $(XOR_CASE_DIR)/moved_flat.log; exit 1; \
	fi
	@status=0; $(call xor_case_run,$(XOR_CASE_SOURCE) $(XOR_CASE_SOURCE),same); \
	if [ $$status -eq 0 ]; then \
	  echo "ok   same GDS passes: $$(tail -n 1 $(XOR_CASE_DIR)/same.log)"; \
	else \
	  echo "FAIL the same GDS differs from itself (exit $$status)"; cat $(XOR_CASE_DIR)/same.log; exit 1; \
	fi

# The drop report must reject each bad sign-off folder kept for it, for the
# reason in the folder's expect file
# The cases keep their layout and solver logs as .txt files; each run takes a
# copy under build/ir_map_cases with the names that a sign-off run gives them.
IR_CASE_INPUTS := build/ir_map_cases

ir-map-cases:
	@mkdir -p $(REPORT_DIR)/ir_map_cases
	@rm -rf $(IR_CASE_INPUTS) && mkdir -p $(IR_CASE_INPUTS) && cp tests/cases/ir_map/layout.def.txt $(IR_CASE_INPUTS)/layout.def
	@for case in tests/cases/ir_map/*/; do \
	  name=$$(basename $$case); log=$(REPORT_DIR)/ir_map_cases/$$name.log; expect=$$(head -n 1 $$case/expect); \
	  cp -r $$case $(IR_CASE_INPUTS)/$$name; \
	  for text in $(IR_CASE_INPUTS)/$$name/ir/*.log.txt; do mv $$text $${text%.txt}; done; \
	  if $(PYTHON) scripts/ir_map.py $$name --signoff $(IR_CASE_INPUTS)/$$name --def $(IR_CASE_INPUTS)/layout.def \
	    --lef $(REPORT_CELL_LEF) --out-dir $(REPORT_DIR)/ir_map_cases/$$name > $$log 2>&1; then \
	    echo "FAIL $$case passed"; exit 1; \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $$log; then \
	    echo "FAIL $$case: no '$$expect' in the report's output"; cat $$log; exit 1; \
	  else \
	    echo "ok   $$case rejected: $$expect"; \
	  fi; \
	done

# Excerpts for the run records: the first lines of each level's reports and of
# the XOR, into runs/reports, each headed with the file and the target that
# wrote it. A missing report fails the target.
EXCERPT_LINES ?= 40
excerpt = { echo "\# Excerpt (first $(EXCERPT_LINES) lines) of $(1), written by make $(2)"; \
	head -n $(EXCERPT_LINES) $(1); } > $(3)

.PHONY: report-excerpts
report-excerpts:
	@status=0; for level in $(REPORT_LEVELS); do \
	  for kind in timing ir spares; do \
	    report=$(REPORT_DIR)/$$level/$$kind.txt; \
	    if [ -s $$report ]; then \
	      $(call excerpt,$$report,report-$$level,runs/reports/$${level}_$$kind.txt); \
	    else echo "FAIL report-excerpts: $$report missing"; status=1; fi; \
	  done; \
	done; \
	report=$(REPORT_DIR)/dma_top_b0/spares.txt; \
	if grep -q '^# used spare' $$report 2>/dev/null; then \
	  { echo "# Excerpt of $$report, written by make report-dma_top_b0: its figures, and from the used spares to the end"; \
	    sed -n '1,/^# cluster/p' $$report | sed '$$d'; sed -n '/^# used spare/,$$p' $$report; \
	  } > runs/reports/dma_top_b0_spare_use.txt; \
	else echo "FAIL report-excerpts: no used spares in $$report"; status=1; fi; \
	if [ -s $(REPORT_DIR)/gds_xor.txt ]; then \
	  $(call excerpt,$(REPORT_DIR)/gds_xor.txt,gds-xor,runs/reports/b0_gds_xor.txt); \
	else echo "FAIL report-excerpts: $(REPORT_DIR)/gds_xor.txt missing"; status=1; fi; \
	exit $$status
