# Included by the Makefile, whose BUILD, TILE, TOP, RTL and stamp it uses.
include tools/verify.mk

.PHONY: netlist-tile equivalence-tile early-tile early-top reset-check scan-check-tile ci-checks ir-sum signoff

CHECKS := $(BUILD)/checks

# netlist of the placed tile, whole and without its scan outputs
netlist-tile: $(TILE)/netlist/placed.v $(TILE)/netlist/functional.v

$(TILE)/stamps/netlist: $(TILE)/placed.odb scripts/write_netlist.tcl FORCE
	$(stamp)
$(TILE)/netlist/placed.v: export CHECK_DB := $(TILE)/placed.odb
$(TILE)/netlist/placed.v: export NETLIST := $(TILE)/netlist/placed.v
$(TILE)/netlist/placed.v: export FUNCTIONAL_NETLIST := $(TILE)/netlist/functional.v
$(TILE)/netlist/placed.v: $(TILE)/stamps/netlist
	@mkdir -p $(@D)
	$(call layout,polecat_tile,scripts/write_netlist.tcl,$(TILE)/logs/write_netlist.log)
$(TILE)/netlist/functional.v: $(TILE)/netlist/placed.v
	@test -s $@

# chains traced through the placed netlist, checked against the stitching's report
$(TILE)/stamps/scan_chains: $(TILE)/placed.odb scripts/scan_chains.tcl flow/polecat_tile.settings.tcl FORCE
	$(stamp)
$(TILE)/netlist/scan_chains.txt: export CHECK_DB := $(TILE)/placed.odb
$(TILE)/netlist/scan_chains.txt: export CHECK_REPORT := $(TILE)/netlist/scan_chains.txt
$(TILE)/netlist/scan_chains.txt: $(TILE)/stamps/scan_chains
	@mkdir -p $(@D)
	$(call layout,polecat_tile,scripts/scan_chains.tcl,$(TILE)/logs/scan_chains.log)
	@tail -1 $(TILE)/logs/scan_chains.log

# equivalence of the placed tile with its RTL, in functional mode
tile_folder = $(or $(realpath $(TILE)),$(error no folder $(TILE)))
equivalence-tile: $(TILE)/netlist/functional.v tools/equivalence/job.yaml
	rm -rf $(tile_folder)/equivalence
	@mkdir -p $(tile_folder)/equivalence/in
	cp $(TILE)/netlist/functional.v $(tile_folder)/equivalence/in/netlist.v
	$(call reference,polecat_tile,$(tile_folder)/equivalence/in/reference.v,rtl/polecat_pkg.sv rtl/polecat_tile.sv,scan_out)
	$(call equivalence_job,$(tile_folder)/equivalence/job.yaml,polecat_tile,'clk',scan_en: 0)
	$(call prove_equal,$(tile_folder)/equivalence,check.log)

# early sign-off of the constraints, the tile on its placed DEF, the top on its netlist
early-tile: $(TILE)/placed.odb scripts/early_verdict.py
	@test -s $(TILE)/placed.def || { echo "early-tile: no $(TILE)/placed.def"; exit 1; }
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/polecat_tile.toml --early $(TILE)/placed.def --out $(BUILD)/signoff/early_tile \
	  > $(BUILD)/signoff/early_tile.log 2>&1 || { tail -30 $(BUILD)/signoff/early_tile.log; exit 1; }
	@cat $(BUILD)/signoff/early_tile.log
	python3 scripts/early_verdict.py $(BUILD)/signoff/early_tile/report.json $(BUILD)/signoff/early_tile.log

early-top: $(TOP)/synth/polecat_mtp.v scripts/early_verdict.py
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/polecat_mtp.toml --early $(TOP)/synth/polecat_mtp.v --out $(BUILD)/signoff/early_top \
	  > $(BUILD)/signoff/early_top.log 2>&1 || { tail -30 $(BUILD)/signoff/early_top.log; exit 1; }
	@cat $(BUILD)/signoff/early_top.log
	python3 scripts/early_verdict.py $(BUILD)/signoff/early_top/report.json $(BUILD)/signoff/early_top.log

# four-state run of the top's RTL from an unknown state through both resets
RESET_CHECK_RTL ?= rtl/polecat_pkg.sv $(filter-out rtl/polecat_pkg.sv,$(RTL))
# The reset check runs twice: with long resets, and with each reset held for
# the specification's minimum number of clock edges (RESET_MIN_ARGS).
RESET_MIN_ARGS ?= tests/cases/reset_min_length.args
reset-check:
	$(call simulate4,reset_check_tb,$(RESET_CHECK_RTL) tb/models/icg_cell.sv tb/reset_check_tb.sv,$(CHECKS)/reset_check.log)
	@grep -h "^reset check:\|^RESET CHECK" $(CHECKS)/reset_check.log
	@grep -qx "RESET CHECK PASS" $(CHECKS)/reset_check.log \
	  || { echo "reset-check: no pass line in $(CHECKS)/reset_check.log"; exit 1; }
	$(call simulate4,reset_check_tb,$(RESET_CHECK_RTL) tb/models/icg_cell.sv tb/reset_check_tb.sv,$(CHECKS)/reset_check_min.log,$(RESET_MIN_ARGS))
	@grep -h "^reset check:\|^RESET CHECK" $(CHECKS)/reset_check_min.log
	@grep -qx "RESET CHECK PASS" $(CHECKS)/reset_check_min.log \
	  || { echo "reset-check: no pass line in $(CHECKS)/reset_check_min.log"; exit 1; }

# Shift through every chain of the placed tile. The kit models its RVT cells
# alone, so copies renamed to the LVT and SLVT suffixes stand in for those
# flavours, which have the same functions. The primitives stay in the RVT files.
SCAN_CHECK_NETLIST ?= $(TILE)/netlist/placed.v
SCAN_CHECK_CHAINS ?= $(TILE)/netlist/scan_chains.txt
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
scan-check-tile: $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_CHAINS)
	@test -n "$(KIT_MODELS)" || { echo "scan-check-tile: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CHECKS)/cell_models
	@mkdir -p $(CHECKS)/cell_models
	for model in $(KIT_MODELS); do \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(CHECKS)/cell_models/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	awk '$$1 == "chain" && $$3 == "length" && $$5 == "inversions" && NF == 6 { \
	  printf "+chain%d_length=%d\n+chain%d_inversions=%d\n", $$2, $$4, $$2, $$6; next } { exit 1 }' \
	  $(SCAN_CHECK_CHAINS) > $(CHECKS)/scan_chains.args \
	  || { echo "scan-check-tile: unread line in $(SCAN_CHECK_CHAINS)"; exit 1; }
	$(call simulate_cells,scan_shift_tb,rtl/polecat_pkg.sv $(KIT_MODELS) $(CHECKS)/cell_models/*.v \
	  $(SCAN_CHECK_NETLIST) tb/scan_shift_tb.sv,$(CHECKS)/scan_check_tile.log,$(CHECKS)/scan_chains.args)
	@grep -h "^scan check:\|^SCAN CHECK" $(CHECKS)/scan_check_tile.log
	@grep -qx "SCAN CHECK PASS" $(CHECKS)/scan_check_tile.log \
	  || { echo "scan-check-tile: no pass line in $(CHECKS)/scan_check_tile.log"; exit 1; }

# every check in turn, each run whatever the others gave
CI_CHECKS := equivalence-tile early-tile early-top reset-check scan-check-tile
ci-checks:
	@failed=""; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CI_CHECKS)"

# Shift mode in plain OpenSTA with the kit's Liberty must time each level's
# functional endpoints, each on the rising edge. The top is timed with the
# tiles' timing models. SHIFT_SDC and SHIFT_SDC_TOP can name other shift
# constraint files to be judged.
.PHONY: shift-endpoints-tile shift-endpoints-top
ENDPOINTS := $(BUILD)/endpoints
.PRECIOUS: $(ENDPOINTS)/stamps/%
SHIFT_SDC := constraints/polecat_tile.shift.sdc
SHIFT_SDC_TOP := constraints/polecat_mtp.shift.sdc
endpoint_sdc_polecat_tile_func := constraints/polecat_tile.func.sdc
endpoint_sdc_polecat_tile_shift = $(SHIFT_SDC)
endpoint_sdc_polecat_mtp_func := constraints/polecat_mtp.func.sdc constraints/polecat_mtp.drivers.sdc
endpoint_sdc_polecat_mtp_shift = $(SHIFT_SDC_TOP) constraints/polecat_mtp.drivers.sdc

shift-endpoints-tile: $(ENDPOINTS)/polecat_tile_func.txt $(ENDPOINTS)/polecat_tile_shift.txt scripts/compare_endpoints.py
	python3 scripts/compare_endpoints.py $(word 1,$^) $(word 2,$^)

# With scan_mode at 0 the reset synchronisers' bypass gates are closed, so in
# functional mode the bounded paths from rst_n and reg_rst_n also end at these
# two gate inputs, captured by no clock. In shift mode the paths go on through
# the gates to the registers, which are endpoints of both modes. The names are
# the routed netlist's, so a new netlist of the top needs its own list.
SHIFT_ENDPOINTS_FUNC_ONLY_TOP := _17733_/B _18360_/A1
shift-endpoints-top: $(ENDPOINTS)/polecat_mtp_func.txt $(ENDPOINTS)/polecat_mtp_shift.txt scripts/compare_endpoints.py
	python3 scripts/compare_endpoints.py $(addprefix --reference-only ,$(SHIFT_ENDPOINTS_FUNC_ONLY_TOP)) \
	  $(word 1,$^) $(word 2,$^)

# $(call endpoint_rules,level,netlist,parasitics,timing models,inputs of the stamp)
define endpoint_rules
$(ENDPOINTS)/stamps/$(1)_func: $(endpoint_sdc_$(1)_func)
$(ENDPOINTS)/stamps/$(1)_shift: $(endpoint_sdc_$(1)_shift)
$(ENDPOINTS)/stamps/$(1)_%: $(5) scripts/shift_endpoints.tcl FORCE
	$$(stamp)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_LIBS := $(LIB_FILES) $(4)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_NETLIST := $(2)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_MODULE := $(1)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_SPEF := $(3)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_SDC = $$(endpoint_sdc_$(1)_$$*)
$(ENDPOINTS)/$(1)_%.txt: export ENDPOINT_REPORT = $$@
$(ENDPOINTS)/$(1)_%.txt: $(ENDPOINTS)/stamps/$(1)_%
	@mkdir -p $(ENDPOINTS)/logs
	sta -no_splash -exit scripts/shift_endpoints.tcl > $(ENDPOINTS)/logs/$(1)_$$*.log 2>&1 \
	  || { tail -20 $(ENDPOINTS)/logs/$(1)_$$*.log; exit 1; }
endef

$(eval $(call endpoint_rules,polecat_tile,$(TILE)/views/polecat_tile.v,$(TILE)/views/polecat_tile_ss.spef,,\
  $(TILE)/views/polecat_tile.v $(TILE)/views/polecat_tile_ss.lib))
$(eval $(call endpoint_rules,polecat_mtp,$(TOP)/views/polecat_mtp.v,$(TOP)/views/polecat_mtp.spef,\
  $(TILE)/views/polecat_tile_ss.lib,$(TOP_VIEWS) $(TILE)/views/polecat_tile_ss.lib))

# sum of the two levels' drops per rail, from the sign-off reports
ir-sum:
	python3 scripts/ir_sum.py $(BUILD)/signoff/polecat_tile/report.json $(BUILD)/signoff/polecat_mtp/report.json

# Every level to GDS with its views, the sign-off command on each with its
# figures recorded (or, with SIGNOFF_STEP_ARGS=--release, judged against the
# recorded ones with the release bars), then the project's own checks. Each
# step runs whatever the others gave, and its time is printed.
SIGNOFF_STEP_ARGS ?= --record
SIGNOFF_STEPS := all signoff-tile signoff-top check-tile check-top lef-pins reports-tile cells-top flat-timing-top flat-timing-case-top \
  shift-endpoints-tile shift-endpoints-top ir-sum reset-check scan-check-final-tile scan-check-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SIGNOFF_ARGS="$(SIGNOFF_STEP_ARGS)" $$step; then \
	    echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi; \
	echo "sign-off steps passed: $(SIGNOFF_STEPS)"

.PHONY: netlist-top scan-check-top scan-check-final-tile

# shift through the chains of the routed tile, the patch included
scan-check-final-tile: $(TILE)/netlist/final.v $(TILE)/netlist/final_scan_chains.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check-tile \
	  SCAN_CHECK_NETLIST=$(TILE)/netlist/final.v SCAN_CHECK_CHAINS=$(TILE)/netlist/final_scan_chains.txt

# netlists of the routed tile and the routed top, the tiles kept as instances
netlist-top: $(TOP)/netlist/final.v $(TILE)/netlist/final.v

$(TILE)/stamps/final_netlist: $(TILE)/final.odb scripts/write_netlist.tcl FORCE
	$(stamp)
$(TILE)/netlist/final.v: export CHECK_DB := $(TILE)/final.odb
$(TILE)/netlist/final.v: export NETLIST := $(TILE)/netlist/final.v
$(TILE)/netlist/final.v: $(TILE)/stamps/final_netlist
	@mkdir -p $(@D)
	$(call layout,polecat_tile,scripts/write_netlist.tcl,$(TILE)/logs/write_final_netlist.log)

$(TOP)/stamps/netlist: $(TOP)/final.odb scripts/write_netlist.tcl FORCE
	$(stamp)
$(TOP)/netlist/final.v: export CHECK_DB := $(TOP)/final.odb
$(TOP)/netlist/final.v: export NETLIST := $(TOP)/netlist/final.v
$(TOP)/netlist/final.v: $(TOP)/stamps/netlist
	@mkdir -p $(@D)
	$(call layout,polecat_mtp,scripts/write_netlist.tcl,$(TOP)/logs/write_netlist.log)

# chains of the routed tile, then the top's chains with each tile as a black
# box of those lengths, each level checked against its stitching's report
$(TILE)/stamps/final_scan_chains: $(TILE)/final.odb scripts/scan_chains.tcl FORCE
	$(stamp)
$(TILE)/netlist/final_scan_chains.txt: export CHECK_DB := $(TILE)/final.odb
$(TILE)/netlist/final_scan_chains.txt: export CHECK_REPORT := $(TILE)/netlist/final_scan_chains.txt
$(TILE)/netlist/final_scan_chains.txt: $(TILE)/stamps/final_scan_chains
	@mkdir -p $(@D)
	$(call layout,polecat_tile,scripts/scan_chains.tcl,$(TILE)/logs/final_scan_chains.log)
	@tail -1 $(TILE)/logs/final_scan_chains.log

$(TOP)/stamps/scan_chains: $(TOP)/final.odb $(TILE)/netlist/final_scan_chains.txt scripts/scan_chains.tcl FORCE
	$(stamp)
$(TOP)/netlist/scan_chains.txt: export CHECK_DB := $(TOP)/final.odb
$(TOP)/netlist/scan_chains.txt: export CHECK_REPORT := $(TOP)/netlist/scan_chains.txt
$(TOP)/netlist/scan_chains.txt: export TILE_CHAIN_REPORT := $(TILE)/netlist/final_scan_chains.txt
$(TOP)/netlist/scan_chains.txt: $(TOP)/stamps/scan_chains
	@mkdir -p $(@D)
	$(call layout,polecat_mtp,scripts/scan_chains.tcl,$(TOP)/logs/scan_chains.log)
	@tail -1 $(TOP)/logs/scan_chains.log

# Shift through all 34 chains of the routed block, the eight tiles being
# instances of the routed tile's netlist, each tile chain behind its share of
# the top's flip-flops. The flavour copies of the cell models go to a folder
# of their own, so both scan checks can run at once.
SCAN_CHECK_TOP_NETLIST ?= $(TOP)/netlist/final.v
TOP_CELL_MODELS := $(CHECKS)/top_cell_models
scan-check-top: $(SCAN_CHECK_TOP_NETLIST) $(TILE)/netlist/final.v $(TOP)/netlist/scan_chains.txt
	@test -n "$(KIT_MODELS)" || { echo "scan-check-top: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(TOP_CELL_MODELS)
	@mkdir -p $(TOP_CELL_MODELS)
	for model in $(KIT_MODELS); do \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(TOP_CELL_MODELS)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	awk '$$1 == "chain" && $$3 == "length" && $$5 == "inversions" && (NF == 6 || (NF == 10 && $$7 == "through" && $$9 == "own")) { \
	  printf "+chain%d_length=%d\n+chain%d_inversions=%d\n", $$2, $$4, $$2, $$6; chains++; next } { exit 1 } \
	  END { printf "+chains=%d\n", chains }' \
	  $(TOP)/netlist/scan_chains.txt > $(CHECKS)/scan_chains_top.args \
	  || { echo "scan-check-top: unread line in $(TOP)/netlist/scan_chains.txt"; exit 1; }
	$(call simulate_cells,scan_shift_top_tb,rtl/polecat_pkg.sv $(KIT_MODELS) $(TOP_CELL_MODELS)/*.v \
	  $(TILE)/netlist/final.v $(SCAN_CHECK_TOP_NETLIST) tb/scan_shift_top_tb.sv, \
	  $(CHECKS)/scan_check_top.log,$(CHECKS)/scan_chains_top.args)
	@grep -h "^scan check:\|^SCAN CHECK" $(CHECKS)/scan_check_top.log
	@grep -qx "SCAN CHECK PASS" $(CHECKS)/scan_check_top.log \
	  || { echo "scan-check-top: no pass line in $(CHECKS)/scan_check_top.log"; exit 1; }

# Tables and drop maps of the integration notes, from both levels' sign-off
# reports and the flat timing at SS, TT and FF. RUN names the run they come
# from, for the tables' first line, and TABLES may name some of the tables.
.PHONY: integration-tables
TABLES ?=
integration-tables: $(foreach corner,ss tt ff,$(TOP)/reports/flat_func_$(corner).txt) \
  $(BUILD)/signoff/polecat_tile/report.json $(BUILD)/signoff/polecat_mtp/report.json
	@test -n "$(RUN)" || { echo "integration-tables: set RUN to the run the reports come from"; exit 1; }
	python3 scripts/integration_tables.py --build $(BUILD) --run "$(RUN)" $(if $(TABLES),--tables $(TABLES))

# The tile's and the block's abstracts keep release 1.3's outline and pins,
# so the chip's floorplan does not move.
.PHONY: lef-pins
lef-pins: $(RELEASE_TILE)/views/polecat_tile.lef $(TILE)/views/polecat_tile.lef $(RELEASE_TOP)/views/polecat_mtp.lef \
  $(TOP)/views/polecat_mtp.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $(RELEASE_TILE)/views/polecat_tile.lef $(TILE)/views/polecat_tile.lef
	python3 scripts/lef_pins.py $(RELEASE_TOP)/views/polecat_mtp.lef $(TOP)/views/polecat_mtp.lef

# Masks against release 1.3, whose streams its rebuild checks against their
# digests. The comparison is a flat XOR in tiles of 50 um on every thread,
# since every tile copy differs. It exits 1 on a difference, which is the
# expected outcome here, and 2 when the XOR fails or its summary is not read.
.PHONY: masks
masks: $(TILE)/final.gds $(TOP)/final.gds $(RELEASE_TILE)/final.gds $(RELEASE_TOP)/final.gds scripts/mask_layers.py
	@mkdir -p $(TILE)/reports $(TOP)/reports
	python3 scripts/mask_layers.py --threads $(THREADS) $(RELEASE_TILE)/final.gds $(TILE)/final.gds \
	  > $(TILE)/reports/masks.txt; test $$? -le 1 || exit 1
	@echo "== $(TILE)"; cat $(TILE)/reports/masks.txt
	python3 scripts/mask_layers.py --threads $(THREADS) $(RELEASE_TOP)/final.gds $(TOP)/final.gds \
	  > $(TOP)/reports/masks.txt; test $$? -le 1 || exit 1
	@echo "== $(TOP)"; cat $(TOP)/reports/masks.txt
