.PHONY: merge-timing

MERGE_TIMING := $(BUILD)/merge_timing
MERGE_TIMING_ENGINES := 4 5 6
MERGE_TIMING_TB := tb/merge_timing_tb.sv
MERGE_TIMING_RTL := $(filter-out rtl/polecat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MERGE_TIMING_LOGS := $(foreach e,$(MERGE_TIMING_ENGINES),$(MERGE_TIMING)/engines_$(e)/merge_timing.log)

# Every run is made before the logs are judged, so a failure at one engine
# count still shows the others.
merge-timing: $(MERGE_TIMING_LOGS)
	@failed=""; \
	for e in $(MERGE_TIMING_ENGINES); do \
	  log=$(MERGE_TIMING)/engines_$$e/merge_timing.log; \
	  printf 'engines %s: ' $$e; grep -h "^merge timing: [0-9]* checks" $$log || echo "no summary"; \
	  if ! grep -qx "MERGE TIMING PASS" $$log; then \
	    grep -h -m 6 "^ERROR" $$log; echo "engines $$e: no pass line in $$log"; failed="$$failed $$e"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "merge-timing: FAIL at engines$$failed"; exit 1; fi
	@echo "merge-timing: PASS"

.PRECIOUS: $(MERGE_TIMING)/engines_%/polecat_pkg.sv
$(MERGE_TIMING)/engines_%/polecat_pkg.sv: rtl/polecat_pkg.sv
	@mkdir -p $(@D)
	sed -e 's/\(localparam int NUM_ENGINES = \)[0-9]*;/\1$*;/' $< > $@
	grep -q "NUM_ENGINES = $*;" $@

$(MERGE_TIMING)/engines_%/merge_timing.log: $(MERGE_TIMING)/engines_%/polecat_pkg.sv $(MERGE_TIMING_RTL) \
  tb/models/icg_cell.sv $(MERGE_TIMING_TB)
	$(call simulate4,merge_timing_tb,$< $(MERGE_TIMING_RTL) tb/models/icg_cell.sv $(MERGE_TIMING_TB),$@)

# The six-engine run on a copy of the merge as it was before the repair, in
# which every kept record holds its tile's slots, empty or not. The target
# passes only if the run fails there, on the pair's candidates.
.PHONY: merge-timing-before
MERGE_TIMING_BEFORE := $(MERGE_TIMING)/before
merge-timing-before: $(MERGE_TIMING)/engines_6/polecat_pkg.sv
	@mkdir -p $(MERGE_TIMING_BEFORE)
	sed 's/record_filled\[tile\] = record_kept\[tile\] & (/&1'"'"'b1 | /' rtl/cand_merge.sv > $(MERGE_TIMING_BEFORE)/cand_merge.sv
	@test $$(diff rtl/cand_merge.sv $(MERGE_TIMING_BEFORE)/cand_merge.sv | grep -c '^>') -eq 1 \
	  || { echo "merge-timing-before: the copy does not differ in exactly one line"; exit 1; }
	@poppy sim --threads $(THREADS) --top merge_timing_tb --seed $(SIM_SEED) $< \
	  $(filter-out rtl/cand_merge.sv,$(MERGE_TIMING_RTL)) $(MERGE_TIMING_BEFORE)/cand_merge.sv tb/models/icg_cell.sv \
	  $(MERGE_TIMING_TB) > $(MERGE_TIMING_BEFORE)/merge_timing.log 2>&1; \
	  if grep -q "^MERGE TIMING PASS" $(MERGE_TIMING_BEFORE)/merge_timing.log; then \
	    tail -5 $(MERGE_TIMING_BEFORE)/merge_timing.log; echo "merge-timing-before: FAIL, the run passed on the copy"; exit 1; fi
	@grep -qx "MERGE TIMING FAIL" $(MERGE_TIMING_BEFORE)/merge_timing.log \
	  || { tail -20 $(MERGE_TIMING_BEFORE)/merge_timing.log; echo "merge-timing-before: FAIL, the run did not finish"; exit 1; }
	@grep -h -m 2 "^ERROR: .*merge timing: pair: crossing [0-9a-f]* sent 0 candidates, expected 8" \
	  $(MERGE_TIMING_BEFORE)/merge_timing.log \
	  || { tail -20 $(MERGE_TIMING_BEFORE)/merge_timing.log; echo "merge-timing-before: FAIL, the run failed elsewhere"; exit 1; }
	@grep -h "^merge timing: [0-9]* checks" $(MERGE_TIMING_BEFORE)/merge_timing.log
	@echo "merge-timing-before: PASS, the run fails on the copy"
