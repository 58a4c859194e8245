.PHONY: reg-reset-sweep

REG_RESET_SWEEP := $(BUILD)/reg_reset_sweep

# The simulator exits 1 after any error, which ends the recipe in simulate4
# with the log's tail, summary lines included.
reg-reset-sweep:
	$(call simulate4,reg_reset_sweep_tb,,$(REG_RESET_SWEEP)/reg_reset_sweep.log,tb/reg_reset_sweep.f)
	@grep -h "^reg reset sweep:\|^REG RESET SWEEP" $(REG_RESET_SWEEP)/reg_reset_sweep.log
	@grep -qx "REG RESET SWEEP PASS" $(REG_RESET_SWEEP)/reg_reset_sweep.log \
	  || { echo "reg-reset-sweep: no pass line in $(REG_RESET_SWEEP)/reg_reset_sweep.log"; exit 1; }

# The same sweep on a copy of the register port whose core side clears its
# acknowledge at every core reset, as before the repair. The target passes
# only if the sweep fails there, with a written value read after the reset.
.PHONY: reg-reset-sweep-before
REG_RESET_BEFORE := $(REG_RESET_SWEEP)/before
reg-reset-sweep-before:
	@mkdir -p $(REG_RESET_BEFORE)
	sed 's/if (core_busy && core_ack && request_seen) begin/if (1'"'"'b0) begin/' rtl/reg_port.sv > $(REG_RESET_BEFORE)/reg_port.sv
	@! cmp -s rtl/reg_port.sv $(REG_RESET_BEFORE)/reg_port.sv \
	  || { echo "reg-reset-sweep-before: the copy equals rtl/reg_port.sv"; exit 1; }
	sed 's|^rtl/reg_port.sv$$|$(REG_RESET_BEFORE)/reg_port.sv|' tb/reg_reset_sweep.f > $(REG_RESET_BEFORE)/files.f
	@grep -qx "$(REG_RESET_BEFORE)/reg_port.sv" $(REG_RESET_BEFORE)/files.f \
	  || { echo "reg-reset-sweep-before: the file list names no copy"; exit 1; }
	@poppy sim --threads $(THREADS) --top reg_reset_sweep_tb --seed $(SIM_SEED) -f $(REG_RESET_BEFORE)/files.f \
	  > $(REG_RESET_BEFORE)/reg_reset_sweep.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then tail -5 $(REG_RESET_BEFORE)/reg_reset_sweep.log; \
	    echo "reg-reset-sweep-before: FAIL, the sweep passed on the copy"; exit 1; fi
	@grep -h -m 2 "^ERROR: .*expected reset value, reg_ack before the reset" $(REG_RESET_BEFORE)/reg_reset_sweep.log \
	  || { tail -20 $(REG_RESET_BEFORE)/reg_reset_sweep.log; echo "reg-reset-sweep-before: FAIL, the sweep failed elsewhere"; exit 1; }
	@! grep -q "^REG RESET SWEEP PASS" $(REG_RESET_BEFORE)/reg_reset_sweep.log
	@grep -h "^reg reset sweep: [0-9]* checks" $(REG_RESET_BEFORE)/reg_reset_sweep.log
	@echo "reg-reset-sweep-before: PASS, the sweep fails on the copy"
