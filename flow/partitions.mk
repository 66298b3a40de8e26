# Hand-off of the routed partitions to the top
# The views in build/handoff/LEVEL come from the routed layout in build/route/LEVEL.
# Each fast view must give a fast clock-to-output, and the check must refuse the
# slow view offered as the fast one.

HANDOFF_PARTITIONS := dma_engine dma_frontend

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_PARTITIONS))

handoff: $(addprefix handoff-,$(HANDOFF_PARTITIONS))

$(addprefix handoff-,$(HANDOFF_PARTITIONS)): handoff-%:
	$(MAKE) --no-print-directory pnr-handoff-$*
	for file in $*.gds $*.lef $*_slow.lib $*_fast.lib $*.v $*_slow.spef $*_fast.spef $*.sdc; do \
	  test -s build/handoff/$*/$$file || { echo "FAIL build/handoff/$*/$$file missing"; exit 1; }; \
	done
	tclsh flow/check_views.tcl build/handoff/$*/$*_slow.lib build/handoff/$*/$*_fast.lib
	@if tclsh flow/check_views.tcl build/handoff/$*/$*_slow.lib build/handoff/$*/$*_slow.lib > /dev/null; then \
	  echo "FAIL the view check passed the slow view as a fast one"; exit 1; \
	else \
	  echo "ok   the view check refuses the slow view as a fast one"; \
	fi
