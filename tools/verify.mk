SIM_SEED ?= 1
EQUIVALENCE_BUDGET_S ?= 1800

# $(call simulate4,top,files,log,argument file)
define simulate4
	@mkdir -p $(dir $(3))
	poppy sim --threads $(THREADS) --top $(1) --seed $(SIM_SEED) $(2) $(if $(4),-f $(4)) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

# netlists with the kit's cell models, their timing checks and delays left out
# $(call simulate_cells,top,files,log,argument file)
define simulate_cells
	@mkdir -p $(dir $(3))
	poppy sim -nospecify --threads $(THREADS) --top $(1) --seed $(SIM_SEED) $(2) $(if $(4),-f $(4)) \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# the RTL as one flat module of word-level cells, against which a netlist is proved
# $(call reference,top,output,files,ports taken off)
define reference
	@mkdir -p $(dir $(2))
	gatesyn ref --top $(1) $(addprefix --lib ,$(LIB_FILES)) -y rtl +libext+.sv --ignore-assertions \
	  $(addprefix --remove-port ,$(4)) --threads $(THREADS) --findings $(2).findings -o $(2) $(3) \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call equivalence_job,job file,top,clocks,held inputs)
define equivalence_job
	@echo "job $(1)"
	@libs=$$(printf "'%s', " $(LIB_FILES)); \
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$(3)|" -e "s|@CONSTANTS@|$(4)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" tools/equivalence/job.yaml > $(1)
	@! grep -n "@[A-Z]*@" $(1)
endef

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the folder must be a resolved path with the inputs in in/.
# Exit 0 alone is a proof, since 2 (no answer) can hide a real difference.
# $(call prove_equal,folder,log)
define prove_equal
	@echo "cd $(1) && eqcheck --config job.yaml > $(2)"
	@cd $(1) || exit 1; eqcheck --config job.yaml > $(2) 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -h "diagnosis:" $(2) | head -12; fi; \
	  grep -h "Verdict:" $(2); \
	  case $$status in \
	    0) grep -q "Verdict: EQUIVALENT" $(2) || { echo "equivalence: FAIL, exit 0 without a proof"; exit 1; } ;; \
	    1) echo "equivalence: FAIL, the designs differ"; exit 1 ;; \
	    2) echo "equivalence: FAIL, no answer"; exit 1 ;; \
	    3) echo "equivalence: FAIL, the netlist was refused"; exit 1 ;; \
	    4) echo "equivalence: FAIL, the job, a library or the reference was refused"; exit 1 ;; \
	    *) tail -20 $(2); echo "equivalence: FAIL, the checker could not run (exit $$status)"; exit 1 ;; \
	  esac
	@echo "equivalence: PASS"
endef

# unit test of the tile's registers
.PHONY: unit-tile-regs unit-tile-regs-mutant

UNIT := $(BUILD)/unit
UNIT_TILE_REGS_TB := tb/unit/tile_regs_unit_tb.sv
# $(call tile_regs_files,tile_regs source)
tile_regs_files = rtl/polecat_pkg.sv rtl/clock_gate.sv rtl/constant_register.sv $(1) \
  tb/models/icg_cell.sv $(UNIT_TILE_REGS_TB)

unit-tile-regs:
	$(call simulate4,tile_regs_unit_tb,$(call tile_regs_files,rtl/tile_regs.sv),$(UNIT)/tile_regs.log)
	@grep -h "^tile regs unit:\|^TILE REGS UNIT" $(UNIT)/tile_regs.log
	@grep -qx "TILE REGS UNIT PASS" $(UNIT)/tile_regs.log \
	  || { echo "unit-tile-regs: no pass line in $(UNIT)/tile_regs.log"; exit 1; }

# The copy lets a clear win over a set on one cycle. The target passes only
# if the test fails on it, at a set and a clear that meet.
UNIT_MUTANT := $(UNIT)/mutant
unit-tile-regs-mutant:
	@mkdir -p $(UNIT_MUTANT)
	cp rtl/tile_regs.sv $(UNIT_MUTANT)/tile_regs.sv
	sed -i 's/saturated <= saturation_event | (saturated & !clear_saturated);/saturated <= (saturation_event | saturated) \& !clear_saturated;/' \
	  $(UNIT_MUTANT)/tile_regs.sv
	@! cmp -s rtl/tile_regs.sv $(UNIT_MUTANT)/tile_regs.sv \
	  || { echo "unit-tile-regs-mutant: FAIL, the flag's next state was not found in rtl/tile_regs.sv"; exit 1; }
	@diff rtl/tile_regs.sv $(UNIT_MUTANT)/tile_regs.sv || true
	poppy sim --threads $(THREADS) --top tile_regs_unit_tb --seed $(SIM_SEED) \
	  $(call tile_regs_files,$(UNIT_MUTANT)/tile_regs.sv) > $(UNIT_MUTANT)/tile_regs.log 2>&1; \
	  status=$$?; echo "exit $$status"; \
	  if [ $$status -eq 0 ]; then tail -5 $(UNIT_MUTANT)/tile_regs.log; \
	    echo "unit-tile-regs-mutant: FAIL, the test passed on the mutant"; exit 1; fi
	@grep -h "^ERROR: .*tile regs unit: set and clear on one cycle" $(UNIT_MUTANT)/tile_regs.log \
	  || { tail -20 $(UNIT_MUTANT)/tile_regs.log; echo "unit-tile-regs-mutant: FAIL, the test failed elsewhere"; exit 1; }
	@! grep -q "^TILE REGS UNIT PASS" $(UNIT_MUTANT)/tile_regs.log
	@echo "unit-tile-regs-mutant: PASS, the test fails on the mutant"

# unit test of the configuration bus
.PHONY: unit-cfg-bus unit-cfg-bus-mutant

UNIT_CFG_BUS_TB := tb/unit/cfg_bus_unit_tb.sv
# $(call cfg_bus_files,cfg_bus source)
cfg_bus_files = rtl/polecat_pkg.sv $(1) $(UNIT_CFG_BUS_TB)

unit-cfg-bus:
	$(call simulate4,cfg_bus_unit_tb,$(call cfg_bus_files,rtl/cfg_bus.sv),$(UNIT)/cfg_bus.log)
	@grep -h "^cfg bus unit:\|^CFG BUS UNIT" $(UNIT)/cfg_bus.log
	@grep -qx "CFG BUS UNIT PASS" $(UNIT)/cfg_bus.log \
	  || { echo "unit-cfg-bus: no pass line in $(UNIT)/cfg_bus.log"; exit 1; }

# The copy loads the address register on every cycle, as if access_valid
# were stuck at 1 there. The target passes only if the test fails on it,
# where the access fields change under a tile read.
UNIT_CFG_BUS_MUTANT := $(UNIT)/cfg_bus_mutant
unit-cfg-bus-mutant:
	@mkdir -p $(UNIT_CFG_BUS_MUTANT)
	cp rtl/cfg_bus.sv $(UNIT_CFG_BUS_MUTANT)/cfg_bus.sv
	sed -i '/if (access_valid) begin/{N;s/if (access_valid) begin\(\n *cfg_write <= access_write;\)/if (1) begin\1/}' \
	  $(UNIT_CFG_BUS_MUTANT)/cfg_bus.sv
	@! cmp -s rtl/cfg_bus.sv $(UNIT_CFG_BUS_MUTANT)/cfg_bus.sv \
	  || { echo "unit-cfg-bus-mutant: FAIL, the address register's load was not found in rtl/cfg_bus.sv"; exit 1; }
	@diff rtl/cfg_bus.sv $(UNIT_CFG_BUS_MUTANT)/cfg_bus.sv || true
	poppy sim --threads $(THREADS) --top cfg_bus_unit_tb --seed $(SIM_SEED) \
	  $(call cfg_bus_files,$(UNIT_CFG_BUS_MUTANT)/cfg_bus.sv) > $(UNIT_CFG_BUS_MUTANT)/cfg_bus.log 2>&1; \
	  status=$$?; echo "exit $$status"; \
	  if [ $$status -eq 0 ]; then tail -5 $(UNIT_CFG_BUS_MUTANT)/cfg_bus.log; \
	    echo "unit-cfg-bus-mutant: FAIL, the test passed on the mutant"; exit 1; fi
	@grep -h "^ERROR: .*cfg bus unit: fields changed under a tile read" $(UNIT_CFG_BUS_MUTANT)/cfg_bus.log \
	  || { tail -20 $(UNIT_CFG_BUS_MUTANT)/cfg_bus.log; echo "unit-cfg-bus-mutant: FAIL, the test failed elsewhere"; exit 1; }
	@! grep -q "^CFG BUS UNIT PASS" $(UNIT_CFG_BUS_MUTANT)/cfg_bus.log
	@echo "unit-cfg-bus-mutant: PASS, the test fails on the mutant"

# unit tests of the units whose mutants the top-level bench missed
include tools/unit_chain_xbar.mk tools/unit_momentum_unit.mk tools/unit_seg_store.mk

# register port against core resets near an acknowledge
include tools/reg_reset_sweep.mk

# merge timing at four, five and six engines
include tools/merge_timing.mk

# The locked bench in four-state simulation, one run a test. Sign-off runs it
# two-state, where registers without a reset start at 0 or 1 and hide an
# unknown value that the RTL takes into a compare.
.PHONY: bench-four-state
BENCH_TESTS := core_reset datapath directed errors rate reg_reset registers saturated sectors sparse stop workload
BENCH_FOUR_STATE := $(BUILD)/bench_four_state
bench-four-state:
	@mkdir -p $(BENCH_FOUR_STATE)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  poppy sim --threads $(THREADS) --top polecat_mtp_tb --seed $(SIM_SEED) -f tb/bench.f \
	    +test=$$test +period_ns=0.926 > $(BENCH_FOUR_STATE)/$$test.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_FOUR_STATE)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (exit $$status)"; grep -h -m 3 "^ERROR" $(BENCH_FOUR_STATE)/$$test.log; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-four-state: FAIL:$$failed"; exit 1; fi; \
	echo "bench-four-state: PASS"
