# unit test of the segment store
.PHONY: unit-seg-store unit-seg-store-mutant

UNIT_SEG_STORE_TB := tb/unit/seg_store_unit_tb.sv
UNIT_SEG_STORE := $(UNIT)/seg_store
# $(call seg_store_files,seg_store source)
seg_store_files = rtl/polecat_pkg.sv rtl/clock_gate.sv $(1) tb/models/icg_cell.sv $(UNIT_SEG_STORE_TB)

unit-seg-store:
	$(call simulate4,seg_store_unit_tb,$(call seg_store_files,rtl/seg_store.sv),$(UNIT_SEG_STORE)/seg_store.log)
	@grep -h "^seg store unit:\|^SEG STORE UNIT" $(UNIT_SEG_STORE)/seg_store.log
	@grep -qx "SEG STORE UNIT PASS" $(UNIT_SEG_STORE)/seg_store.log \
	  || { echo "unit-seg-store: no pass line in $(UNIT_SEG_STORE)/seg_store.log"; exit 1; }

# The copy ties 'filling & continue_word' to 1 in store_segment, as the stuck-at does.
# The target passes only if the test fails on it, where a dropped crossing's words reach a bank.
UNIT_SEG_STORE_MUTANT := $(UNIT)/seg_store_mutant
unit-seg-store-mutant:
	@mkdir -p $(UNIT_SEG_STORE_MUTANT)
	cp rtl/seg_store.sv $(UNIT_SEG_STORE_MUTANT)/seg_store.sv
	sed -i "s/assign store_segment = segment_word & (open_word | (filling & continue_word))/assign store_segment = segment_word \& (open_word | 1'b1)/" \
	  $(UNIT_SEG_STORE_MUTANT)/seg_store.sv
	@! cmp -s rtl/seg_store.sv $(UNIT_SEG_STORE_MUTANT)/seg_store.sv \
	  || { echo "unit-seg-store-mutant: FAIL, the store's write enable was not found in rtl/seg_store.sv"; exit 1; }
	@diff rtl/seg_store.sv $(UNIT_SEG_STORE_MUTANT)/seg_store.sv || true
	poppy sim --threads $(THREADS) --top seg_store_unit_tb --seed $(SIM_SEED) \
	  $(call seg_store_files,$(UNIT_SEG_STORE_MUTANT)/seg_store.sv) > $(UNIT_SEG_STORE_MUTANT)/seg_store.log 2>&1; \
	  status=$$?; echo "exit $$status"; \
	  if [ $$status -eq 0 ]; then tail -5 $(UNIT_SEG_STORE_MUTANT)/seg_store.log; \
	    echo "unit-seg-store-mutant: FAIL, the test passed on the mutant"; exit 1; fi
	@grep -h "^ERROR: .*seg store unit: dropped crossing beside two closed banks: crossing 081 in processing: slot valid" \
	  $(UNIT_SEG_STORE_MUTANT)/seg_store.log \
	  || { tail -20 $(UNIT_SEG_STORE_MUTANT)/seg_store.log; echo "unit-seg-store-mutant: FAIL, the test failed elsewhere"; exit 1; }
	@! grep -q "^SEG STORE UNIT PASS" $(UNIT_SEG_STORE_MUTANT)/seg_store.log
	@echo "unit-seg-store-mutant: PASS, the test fails on the mutant"
