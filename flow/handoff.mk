# Included at the end of the Makefile, whose TILE, TOP and their constraints it uses.

.PHONY: handoff model-check

HANDOFF := $(BUILD)/handoff
MODEL_CHECK := $(BUILD)/model_check
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift drivers

handoff: $(HANDOFF)/polecat_tile/MANIFEST.rst $(HANDOFF)/polecat_mtp/MANIFEST.rst model-check
	@ls -l $(HANDOFF)/polecat_tile $(HANDOFF)/polecat_mtp

define copy
	@mkdir -p $(@D)
	cp $< $@
endef

# copies of the views, never links, so that the folder can be packed
level_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
TILE_HANDOFF := $(addprefix $(HANDOFF)/polecat_tile/,$(call level_files,polecat_tile))
TOP_HANDOFF := $(addprefix $(HANDOFF)/polecat_mtp/,$(call level_files,polecat_mtp))

$(HANDOFF)/polecat_tile/polecat_tile.gds: $(TILE)/final.gds
	$(copy)
$(HANDOFF)/polecat_tile/polecat_tile.lef $(HANDOFF)/polecat_tile/polecat_tile.v: $(HANDOFF)/polecat_tile/%: $(TILE)/views/%
	$(copy)
$(HANDOFF)/polecat_tile/polecat_tile_%.lib: $(TILE)/views/polecat_tile_%.lib
	$(copy)
# each corner's parasitics come from the session that writes its Liberty
$(HANDOFF)/polecat_tile/polecat_tile_%.spef: $(TILE)/views/polecat_tile_%.lib
	@mkdir -p $(@D)
	cp $(TILE)/views/polecat_tile_$*.spef $@
$(HANDOFF)/polecat_tile/%.sdc: constraints/%.sdc
	$(copy)

$(HANDOFF)/polecat_mtp/polecat_mtp.gds: $(TOP)/final.gds
	$(copy)
$(HANDOFF)/polecat_mtp/polecat_mtp.lef $(HANDOFF)/polecat_mtp/polecat_mtp.v: $(HANDOFF)/polecat_mtp/%: $(TOP)/views/%
	$(copy)
$(HANDOFF)/polecat_mtp/polecat_mtp_%.lib: $(TOP)/views/polecat_mtp_%.lib
	$(copy)
# one extraction serves every corner
$(HANDOFF)/polecat_mtp/polecat_mtp_%.spef: $(TOP)/views/polecat_mtp.spef
	$(copy)
$(HANDOFF)/polecat_mtp/%.sdc: constraints/%.sdc
	$(copy)

# manifests
model_column = the $(1) netlist and SPEF, $(2) at $(3), in $(HANDOFF)/model_check_$(4).txt
# $(call manifest_entries,level,source folder,checks of the netlist and SPEF,tile or block)
define manifest_entries
  --entry $(1).gds $(2)/final.gds "layout, fill included" "design rule and LVS checks of sign-off" \
  --entry $(1).lef $(2)/views/$(1).lef "abstract" "$(if $(filter polecat_tile,$(1)),the top's placement and routing over it,not checked here)" \
  --entry $(1).v $(2)/views/$(1).v "final netlist without fill" "$(3)" \
  --entry $(1)_ss.lib $(2)/views/$(1)_ss.lib "timing model at SS" "$(call model_column,$(1),setup,SS,$(4))" \
  --entry $(1)_tt.lib $(2)/views/$(1)_tt.lib "timing model at TT" "not compared" \
  --entry $(1)_ff.lib $(2)/views/$(1)_ff.lib "timing model at FF" "$(call model_column,$(1),hold,FF,$(4))" \
  --entry $(1)_ss.spef $(2)/views/$(1)_ss.spef "parasitics at SS" "$(3)" \
  --entry $(1)_tt.spef $(2)/views/$(1)_tt.spef "parasitics at TT" "not used by a check" \
  --entry $(1)_ff.spef $(2)/views/$(1)_ff.spef "parasitics at FF" "$(3)" \
  --entry $(1).func.sdc constraints/$(1).func.sdc "functional mode, the mode of the timing models" "sign-off timing in mode func" \
  --entry $(1).shift.sdc constraints/$(1).shift.sdc "scan shift mode" "sign-off timing in mode shift" \
  --entry $(1).drivers.sdc constraints/$(1).drivers.sdc "port drivers, added to each mode" "sign-off timing in both modes"
endef

MODEL_NOTE := The timing models were written from the functional constraints alone, without the drivers file.

$(HANDOFF)/polecat_tile/MANIFEST.rst: $(TILE_HANDOFF) $(HANDOFF)/model_check_tile.txt \
  $(TILE)/reports/route_timing_ss.txt $(TILE)/reports/route_timing_ff.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ --title "polecat_tile hand-off views" \
	  --signoff $(BUILD)/signoff/polecat_tile/report.json --note "$(MODEL_NOTE)" \
	  $(call manifest_entries,polecat_tile,$(TILE),routed timing at SS and FF in $(TILE)/reports and the model check,tile)

$(HANDOFF)/polecat_mtp/MANIFEST.rst: $(TOP_HANDOFF) $(HANDOFF)/model_check_block.txt \
  $(foreach run,$(FLAT_RUNS),$(TOP)/reports/flat_$(run).txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ --title "polecat_mtp hand-off views" \
	  --signoff $(BUILD)/signoff/polecat_mtp/report.json --note "$(MODEL_NOTE)" \
	  --note "ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics of one extraction." \
	  --note "The SPEF holds the top's own wires. Flat timing adds the tile's netlist and SPEF for each of the eight instances." \
	  $(call manifest_entries,polecat_mtp,$(TOP),flat timing of both levels in $(TOP)/reports/flat_*.txt and the model check,block)

# Model check. Each timing model is timed in a wrapper that holds it as one
# cell, and the same ports are timed on the netlist and SPEF it was written
# from. Setup at SS, hold at FF, a session each.
model-check: $(HANDOFF)/model_check_block.txt $(HANDOFF)/model_check_tile.txt
	@head -q -n 5 $^

# The allowance is the setup margin of the layout repairs. It must be kept
# by the integrator as the error of an optimistic model.
MODEL_ALLOWANCE_PS := 10

model_corner = $(if $(filter %_ss.txt,$@),slow,fast)
.PRECIOUS: $(foreach view,block_model block_flat tile_macro tile_model tile_netlist,$(MODEL_CHECK)/stamps/$(view)_%)
$(MODEL_CHECK)/%.txt: export CHECK_REPORT = $@
$(MODEL_CHECK)/%.txt: export CHECK_CORNER = $(model_corner)

$(MODEL_CHECK)/polecat_mtp_model.v: $(TOP)/views/polecat_mtp.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $< polecat_mtp $@
$(MODEL_CHECK)/polecat_tile_model.v: $(TILE)/views/polecat_tile.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $< polecat_tile $@

# block model and the flat block, whose session also times the tile pins
$(MODEL_CHECK)/block_model_%.txt: export CHECK_VIEW := model
$(MODEL_CHECK)/block_model_%.txt: export CHECK_SDC := $(TOP_SDC)
$(MODEL_CHECK)/block_model_%.txt: export MODEL_NETLIST := $(MODEL_CHECK)/polecat_mtp_model.v
$(MODEL_CHECK)/block_model_%.txt: export MODEL_LIB = $(TOP)/views/polecat_mtp_$*.lib
$(MODEL_CHECK)/block_model_%.txt: export MODEL_LEF := $(TOP)/views/polecat_mtp.lef
$(MODEL_CHECK)/stamps/block_model_%: $(MODEL_CHECK)/polecat_mtp_model.v $(TOP)/views/polecat_mtp_%.lib \
  $(TOP)/views/polecat_mtp.lef scripts/model_check.tcl $(TOP_SDC) FORCE
	$(stamp)
$(MODEL_CHECK)/block_model_%.txt: $(MODEL_CHECK)/stamps/block_model_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/block_model_$*.log)

$(MODEL_CHECK)/block_flat_%.txt: export CHECK_VIEW := flat
$(MODEL_CHECK)/block_flat_%.txt: export CHECK_SDC := $(TOP_SDC)
$(MODEL_CHECK)/block_flat_%.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(MODEL_CHECK)/block_flat_%.txt: export TILE_SPEF = $(TILE)/views/polecat_tile_$*.spef
$(MODEL_CHECK)/block_flat_%.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(MODEL_CHECK)/block_flat_%.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(MODEL_CHECK)/stamps/block_flat_%: $(TILE)/views/polecat_tile.v $(TILE)/views/polecat_tile_%.lib \
  $(TOP_VIEWS) scripts/model_check.tcl $(TOP_SDC) FORCE
	$(stamp)
$(MODEL_CHECK)/block_flat_%.txt: $(MODEL_CHECK)/stamps/block_flat_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/block_flat_$*.log)

# the top with the tile as a cell of its timing model
$(MODEL_CHECK)/tile_macro_%.txt: export CHECK_VIEW := macro
$(MODEL_CHECK)/tile_macro_%.txt: export CHECK_SDC := $(TOP_SDC)
$(MODEL_CHECK)/tile_macro_%.txt: export TILE_CORNER_LIB = $(TILE)/views/polecat_tile_$*.lib
$(MODEL_CHECK)/tile_macro_%.txt: export TILE_LEF := $(TILE)/views/polecat_tile.lef
$(MODEL_CHECK)/tile_macro_%.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(MODEL_CHECK)/tile_macro_%.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(MODEL_CHECK)/stamps/tile_macro_%: $(TILE)/views/polecat_tile_%.lib $(TILE)/views/polecat_tile.lef \
  $(TOP_VIEWS) scripts/model_check.tcl $(TOP_SDC) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_macro_%.txt: $(MODEL_CHECK)/stamps/tile_macro_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_macro_$*.log)

# tile model and tile netlist at the tile's own boundary
$(MODEL_CHECK)/tile_model_%.txt: export CHECK_VIEW := model
$(MODEL_CHECK)/tile_model_%.txt: export CHECK_SDC := $(TILE_SDC)
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_NETLIST := $(MODEL_CHECK)/polecat_tile_model.v
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_LIB = $(TILE)/views/polecat_tile_$*.lib
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_LEF := $(TILE)/views/polecat_tile.lef
$(MODEL_CHECK)/stamps/tile_model_%: $(MODEL_CHECK)/polecat_tile_model.v $(TILE)/views/polecat_tile_%.lib \
  $(TILE)/views/polecat_tile.lef scripts/model_check.tcl $(TILE_SDC) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_model_%.txt: $(MODEL_CHECK)/stamps/tile_model_%
	$(call layout,polecat_tile,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_model_$*.log)

$(MODEL_CHECK)/tile_netlist_%.txt: export CHECK_VIEW := netlist
$(MODEL_CHECK)/tile_netlist_%.txt: export CHECK_SDC := $(TILE_SDC)
$(MODEL_CHECK)/tile_netlist_%.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(MODEL_CHECK)/tile_netlist_%.txt: export TILE_SPEF = $(TILE)/views/polecat_tile_$*.spef
$(MODEL_CHECK)/stamps/tile_netlist_%: $(TILE)/views/polecat_tile.v $(TILE)/views/polecat_tile_%.lib \
  scripts/model_check.tcl $(TILE_SDC) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_netlist_%.txt: $(MODEL_CHECK)/stamps/tile_netlist_%
	$(call layout,polecat_tile,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_netlist_$*.log)

# comparisons, setup reports first and hold reports second in each section
model_pair = $(MODEL_CHECK)/$(1)_ss.txt $(MODEL_CHECK)/$(2)_ss.txt $(MODEL_CHECK)/$(1)_ff.txt $(MODEL_CHECK)/$(2)_ff.txt

$(HANDOFF)/model_check_block.txt: $(call model_pair,block_model,block_flat) scripts/model_check.py
	@mkdir -p $(@D)
	python3 scripts/model_check.py --out $@ --allowance-ps $(MODEL_ALLOWANCE_PS) \
	  --section "block ports" port $(call model_pair,block_model,block_flat)

$(HANDOFF)/model_check_tile.txt: $(call model_pair,tile_macro,block_flat) $(call model_pair,tile_model,tile_netlist) \
  scripts/model_check.py
	@mkdir -p $(@D)
	python3 scripts/model_check.py --out $@ --allowance-ps $(MODEL_ALLOWANCE_PS) \
	  --section "tile pins in the top" pin $(call model_pair,tile_macro,block_flat) \
	  --section "tile ports" port $(call model_pair,tile_model,tile_netlist)
