# unit test of the momentum lane
.PHONY: unit-momentum-unit unit-momentum-unit-mutant

UNIT_MOMENTUM_UNIT_TB := tb/unit/momentum_unit_unit_tb.sv
UNIT_MOMENTUM_UNIT := $(UNIT)/momentum_unit
# $(call momentum_unit_files,momentum_unit source)
momentum_unit_files = rtl/polecat_pkg.sv rtl/clock_gate.sv $(1) tb/models/icg_cell.sv $(UNIT_MOMENTUM_UNIT_TB)

unit-momentum-unit:
	$(call simulate4,momentum_unit_unit_tb,$(call momentum_unit_files,rtl/momentum_unit.sv),$(UNIT_MOMENTUM_UNIT)/momentum_unit.log)
	@grep -h "^momentum unit:\|^MOMENTUM UNIT" $(UNIT_MOMENTUM_UNIT)/momentum_unit.log
	@grep -qx "MOMENTUM UNIT PASS" $(UNIT_MOMENTUM_UNIT)/momentum_unit.log \
	  || { echo "unit-momentum-unit: no pass line in $(UNIT_MOMENTUM_UNIT)/momentum_unit.log"; exit 1; }

# The copy ORs 2 into the reciprocal register, as if its bit 1 were stuck at 1.
# The target passes only if the test fails on it, at bit 1 of an entry whose bit 1 is 0.
UNIT_MOMENTUM_UNIT_MUTANT := $(UNIT)/momentum_unit_mutant
unit-momentum-unit-mutant:
	@mkdir -p $(UNIT_MOMENTUM_UNIT_MUTANT)
	cp rtl/momentum_unit.sv $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.sv
	sed -i "s/reciprocal_value <= reciprocal_found;/reciprocal_value <= reciprocal_found | 16'h0002;/" \
	  $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.sv
	@! cmp -s rtl/momentum_unit.sv $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.sv \
	  || { echo "unit-momentum-unit-mutant: FAIL, the reciprocal register's load was not found in rtl/momentum_unit.sv"; exit 1; }
	@diff rtl/momentum_unit.sv $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.sv || true
	poppy sim --threads $(THREADS) --top momentum_unit_unit_tb --seed $(SIM_SEED) \
	  $(call momentum_unit_files,$(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.sv) \
	  > $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.log 2>&1; \
	  status=$$?; echo "exit $$status"; \
	  if [ $$status -eq 0 ]; then tail -5 $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.log; \
	    echo "unit-momentum-unit-mutant: FAIL, the test passed on the mutant"; exit 1; fi
	@grep -h -m 1 "^ERROR: .*momentum unit: reciprocal entry [0-9]* bit 1: momentum " $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.log \
	  || { tail -20 $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.log; echo "unit-momentum-unit-mutant: FAIL, the test failed elsewhere"; exit 1; }
	@! grep -q "^MOMENTUM UNIT PASS" $(UNIT_MOMENTUM_UNIT_MUTANT)/momentum_unit.log
	@echo "unit-momentum-unit-mutant: PASS, the test fails on the mutant"
