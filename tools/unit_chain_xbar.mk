# unit test of the chain crossbar
.PHONY: unit-chain-xbar unit-chain-xbar-mutant

UNIT_CHAIN_XBAR_TB := tb/unit/chain_xbar_unit_tb.sv
# $(call chain_xbar_files,chain_xbar source)
chain_xbar_files = rtl/polecat_pkg.sv $(1) $(UNIT_CHAIN_XBAR_TB)

unit-chain-xbar:
	$(call simulate4,chain_xbar_unit_tb,$(call chain_xbar_files,rtl/chain_xbar.sv),$(UNIT)/chain_xbar/chain_xbar.log)
	@grep -h "^chain xbar unit:\|^CHAIN XBAR UNIT" $(UNIT)/chain_xbar/chain_xbar.log
	@grep -qx "CHAIN XBAR UNIT PASS" $(UNIT)/chain_xbar/chain_xbar.log \
	  || { echo "unit-chain-xbar: no pass line in $(UNIT)/chain_xbar/chain_xbar.log"; exit 1; }

# The copy ORs a 1 into every station's valid bit of engine 3, as if the
# slot valid and select term there were stuck at 1. The target passes only
# if the test fails on it, at a chain of engine 3 with an empty slot.
UNIT_CHAIN_XBAR_MUTANT := $(UNIT)/chain_xbar_mutant
unit-chain-xbar-mutant:
	@mkdir -p $(UNIT_CHAIN_XBAR_MUTANT)
	cp rtl/chain_xbar.sv $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.sv
	sed -i 's/station_valid\[station\] |= \(bank_slot_valid\[3\*station + slot\] & position_select\[engine\]\[3\*station + slot\]\);/station_valid[station] |= (engine == 3) ? 1'"'"'b1 : (\1);/' \
	  $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.sv
	@! cmp -s rtl/chain_xbar.sv $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.sv \
	  || { echo "unit-chain-xbar-mutant: FAIL, the station valid term was not found in rtl/chain_xbar.sv"; exit 1; }
	@diff rtl/chain_xbar.sv $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.sv || true
	poppy sim --threads $(THREADS) --top chain_xbar_unit_tb --seed $(SIM_SEED) \
	  $(call chain_xbar_files,$(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.sv) > $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.log 2>&1; \
	  status=$$?; echo "exit $$status"; \
	  if [ $$status -eq 0 ]; then tail -5 $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.log; \
	    echo "unit-chain-xbar-mutant: FAIL, the test passed on the mutant"; exit 1; fi
	@grep -h -m 1 "^ERROR: .*chain xbar unit: .*engine 3, chain [0-9]*: chain_valid 1 with an empty slot" \
	  $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.log \
	  || { tail -20 $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.log; echo "unit-chain-xbar-mutant: FAIL, the test failed elsewhere"; exit 1; }
	@! grep -q "^CHAIN XBAR UNIT PASS" $(UNIT_CHAIN_XBAR_MUTANT)/chain_xbar.log
	@echo "unit-chain-xbar-mutant: PASS, the test fails on the mutant"
