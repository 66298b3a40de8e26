# B0 respin sources
# The frozen rtl/ and tb/ stay as they are, so that make rebuilds A0 exactly.
# B0's changes are patches in eco/, applied in order to a copy of both trees.
B0_SOURCES := build/b0/src
B0_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch))

.PHONY: b0-sources

b0-sources: $(B0_SOURCES)/.applied

$(B0_SOURCES)/.applied: $(B0_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp -r rtl tb $(B0_SOURCES)/
	for patch_file in $(B0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(B0_SOURCES) < $$patch_file || exit 1; \
	done
	touch $@

# B0 testbench
# Every run of the top's bench, A0's and B0's own, on the B0 sources in the
# simulator from an unknown start. It fails on any failed run and prints the
# figures of the workload and latency runs.
ifndef SIM_RTL
include tools/sim.mk
endif
PYTHON           ?= python3
BENCH_TIME_LIMIT ?= 600
B0_BENCH_DIR     ?= build/b0/bench
BENCH_CASE_DIR   ?= build/cases/bench
A0_BENCH_TESTS   := workload latency reset_main reset_reg copy_offsets crc compare faults batch head_timing \
                    errors arbiter fence_order reset_pulse fault_drain crc_latency queue_disable record_align \
                    engine_rate
B0_BENCH_TESTS   := $(A0_BENCH_TESTS) b0_priority b0_starvation b0_hint
BENCH_MODELS     := rtl/mem/fakeram7_64x256.sv rtl/mem/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

# Option file of the top's bench on the copy of rtl/ and tb/ in $(1)
bench_files = { $(PYTHON) -c 'import json, sys; design = json.load(open("designs/dma_top.json")); \
	  print("\n".join(sys.argv[1] + "/" + path for path in design["files"] + design["bench"]["files"]))' $(1); \
	  for model in $(BENCH_MODELS); do echo "-v $(1)/$$model"; done; } > $(2)
bench_run = timeout $(BENCH_TIME_LIMIT) $(subst {top},dma_tb,$(subst {files},$(1),$(SIM_RTL)))

.PHONY: b0-bench b0-bench-cases mutant-cases

b0-bench: b0-sources
	@mkdir -p $(B0_BENCH_DIR)
	@$(call bench_files,$(B0_SOURCES),$(B0_BENCH_DIR)/files.f)
	@status=0; for test in $(B0_BENCH_TESTS); do \
	  log=$(B0_BENCH_DIR)/$$test.log; \
	  if $(call bench_run,$(B0_BENCH_DIR)/files.f) +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log \
	      && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "ok   $$test $$(sed -n 's/^FIGURE //p' $$log)"; \
	  else \
	    echo "FAIL $$test: $$(grep -m 1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; \
	  fi; \
	done; exit $$status

# Bench cases
# Each case is a patch whose first line is '# expect: MESSAGE', with a line
# '# test: NAME'. It passes only if that run fails with MESSAGE. A case in
# tests/cases/b0 patches the B0 sources and runs the B0 bench, or with a line
# '# sources: a0' and no hunks runs the B0 bench on A0's RTL. A case in
# tests/cases/mutants patches A0's RTL and runs A0's bench.
bench_case = name=$$(basename $$case .patch); copy=$(BENCH_CASE_DIR)/$(1)/$$name; log=$$copy/simulation.log; \
	expect=$$(sed -n '1s/^\# expect: //p' $$case); test=$$(sed -n 's/^\# test: //p' $$case); \
	sources=$$(sed -n 's/^\# sources: //p' $$case); \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	if [ -z "$$expect" ] || [ -z "$$test" ]; then echo "FAIL $$case: no expect or test line"; exit 1; fi; \
	for patch_file in $(2); do \
	  if [ "$$sources" = a0 ] && echo $$patch_file | grep -q '^eco/rtl/'; then continue; fi; \
	  if [ $$patch_file = CASE ]; then patch_file=$$case; grep -q '^--- a/' $$case || continue; fi; \
	  patch -s -p1 --no-backup-if-mismatch -d $$copy < $$patch_file > $$copy/patch.log 2>&1 \
	    || { echo "FAIL $$patch_file does not apply for $$case"; cat $$copy/patch.log; exit 1; }; \
	done; \
	$(call bench_files,$$copy,$$copy/files.f); \
	if $(call bench_run,$$copy/files.f) +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	  echo "FAIL $$case passed test $$test"; exit 1; \
	elif ! grep '^BENCH FAIL' $$log | grep -qF "$$expect"; then \
	  echo "FAIL $$case: test $$test failed without '$$expect'"; tail -n 5 $$log; exit 1; \
	else \
	  echo "ok   $$case rejected: $$expect"; \
	fi

b0-bench-cases:
	@for case in $(sort $(wildcard tests/cases/b0/*.patch)); do \
	  $(call bench_case,b0,$(sort $(wildcard eco/rtl/*.patch)) CASE $(sort $(wildcard eco/tb/*.patch))); \
	done

mutant-cases:
	@for case in $(sort $(wildcard tests/cases/mutants/*.patch)); do \
	  $(call bench_case,mutants,CASE); \
	done

# Released A0
# B0 is a metal-only change of the A0 that was released, so the respin starts
# only from a routed A0 top whose DEF has the SHA-256 recorded in
# eco/a0_top.sha256. make a0-release-hash records the current build's when a
# release is made.
A0_TOP_DEF  := build/route/dma_top/dma_top.def
A0_TOP_HASH := eco/a0_top.sha256

.PHONY: a0-release-check a0-release-hash

a0-release-check:
	@test -s $(A0_TOP_HASH) || { echo "a0-release-check: $(A0_TOP_HASH) is missing"; exit 1; }
	@test -s $(A0_TOP_DEF) || { echo "a0-release-check: $(A0_TOP_DEF) is missing"; exit 1; }
	@sha256sum --check --strict $(A0_TOP_HASH) || { \
	  echo "a0-release-check: $(A0_TOP_DEF) is not the released A0 top ($$(cut -c1-12 $(A0_TOP_HASH)) recorded)"; \
	  exit 1; }

a0-release-hash: $(A0_TOP_DEF)
	sha256sum $(A0_TOP_DEF) > $(A0_TOP_HASH)

$(B0_ROUTE)/dma_top.gds: | a0-release-check

# The respin ranks the inputs that it may mask by flat timing of A0 at SS,
# the table that the flat session of A0 writes in func mode
export B0_PIN_SLACKS := $(CURDIR)/build/flat/func_slow/flat.pin_slacks.tsv

$(B0_ROUTE)/dma_top.gds: $(B0_PIN_SLACKS)

$(B0_PIN_SLACKS): $(call route_work,dma_top)/dma_top.gds $(CURDIR)/flow/flat_timing.tcl
	$(MAKE) --no-print-directory flat-timing-slow
	test -s $@
