# Included at the end of the Makefile, whose TILE, TOP and their constraints it uses.

.PHONY: handoff model-check sdc-check

HANDOFF := $(BUILD)/handoff
MODEL_CHECK := $(BUILD)/model_check
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift drivers

handoff: $(HANDOFF)/polecat_tile/MANIFEST.rst $(HANDOFF)/polecat_mtp/MANIFEST.rst model-check sdc-check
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

$(HANDOFF)/polecat_mtp/polecat_mtp.gds: $(TOP)/final.gds
	$(copy)
$(HANDOFF)/polecat_mtp/polecat_mtp.lef $(HANDOFF)/polecat_mtp/polecat_mtp.v: $(HANDOFF)/polecat_mtp/%: $(TOP)/views/%
	$(copy)
$(HANDOFF)/polecat_mtp/polecat_mtp_%.lib: $(TOP)/views/polecat_mtp_%.lib
	$(copy)
# one extraction serves every corner
$(HANDOFF)/polecat_mtp/polecat_mtp_%.spef: $(TOP)/views/polecat_mtp.spef
	$(copy)

# Hand-off constraints. The project's constraints source the sign-off
# helper, which finds a reference pin for each clock's port budgets on the
# design in the session. The hand-off file of each mode is the project's
# with those pins written out and with the ports that all_inputs -no_clocks
# names listed. The drivers file takes the same rewriting.
#
# The pins are found by OpenROAD, the sign-off's own timer, on the routed
# netlist at SS, TT and FF in one session. With scan_en held at the port, as
# in release 1.1, the layout tool picked a register behind a clock gate in
# shift mode, which OpenSTA then clocked on the falling edge alone, so in
# plain OpenSTA every port budget of that file was dropped without a message.
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDC_MODES := func shift
corner_name = $(patsubst $(1)=%,%,$(filter $(1)=%,$(flat_corner_names)))
level_folder_polecat_tile := $(TILE)
level_folder_polecat_mtp := $(TOP)
level_spef_polecat_tile = $(TILE)/views/polecat_tile_$(1).spef
level_spef_polecat_mtp = $(TOP)/views/polecat_mtp.spef
level_macro_polecat_mtp = $(TILE)/views/polecat_tile_$(1).lib
level_macro_lef_polecat_mtp := $(TILE)/views/polecat_tile.lef
# the sessions that write each corner's parasitics
level_views_polecat_tile = $(TILE)/views/polecat_tile_$(1).lib
level_views_polecat_mtp = $(TOP_VIEWS) $(TILE)/views/polecat_tile_$(1).lib

# $(call timer_session,command,script,log)
define timer_session
	@mkdir -p $(dir $(3))
	start=$$(date +%s); \
	THREADS=$(THREADS) $(1) -no_splash -exit $(2) > $(3) 2>&1 || { grep -v "STA-1212\|STA-0198\|^Warning 1212\|^Warning 198" $(3) | tail -20; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
endef

# $(call handoff_sdc_rules,level,mode)
define handoff_sdc_rules
$(HANDOFF_SDC)/stamps/$(1).$(2): $(level_folder_$(1))/views/$(1).v $(level_macro_lef_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call level_views_$(1),$(corner))) constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl FORCE
	$$(stamp)
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_NETLIST := $(level_folder_$(1))/views/$(1).v
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_MODULE := $(1)
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_name,$(corner)) $(call level_spef_$(1),$(corner)))
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_MACRO_LEF := $(level_macro_lef_$(1))
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_MACRO_LIBS := $(if $(level_macro_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(call corner_name,$(corner)) $(call level_macro_$(1),$(corner))))
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_MODE_SDC := constraints/$(1).$(2).sdc
$(HANDOFF_SDC)/$(1).$(2).written.sdc: export HANDOFF_WRITTEN := $(HANDOFF_SDC)/$(1).$(2).written.sdc
$(HANDOFF_SDC)/$(1).$(2).written.sdc: $(HANDOFF_SDC)/stamps/$(1).$(2)
	$$(call timer_session,openroad,scripts/handoff_sdc.tcl,$(HANDOFF_SDC)/logs/$(1).$(2).log)
$(HANDOFF)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(HANDOFF_SDC)/$(1).$(2).written.sdc \
  $(level_folder_$(1))/views/$(1).v scripts/handoff_sdc.py scripts/model_wrapper.py
	$$(write_handoff_sdc)
endef

define write_handoff_sdc
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --source $< --written $(word 2,$^) --netlist $(word 3,$^) \
	  --module $(notdir $(@D)) --out $@
endef

.PRECIOUS: $(HANDOFF_SDC)/stamps/%
$(foreach level,polecat_tile polecat_mtp,$(foreach mode,$(HANDOFF_SDC_MODES), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# the drivers file holds no clock, so it takes the clock ports of mode func
$(HANDOFF)/polecat_tile/polecat_tile.drivers.sdc: constraints/polecat_tile.drivers.sdc \
  $(HANDOFF_SDC)/polecat_tile.func.written.sdc $(TILE)/views/polecat_tile.v scripts/handoff_sdc.py scripts/model_wrapper.py
	$(write_handoff_sdc)
$(HANDOFF)/polecat_mtp/polecat_mtp.drivers.sdc: constraints/polecat_mtp.drivers.sdc \
  $(HANDOFF_SDC)/polecat_mtp.func.written.sdc $(TOP)/views/polecat_mtp.v scripts/handoff_sdc.py scripts/model_wrapper.py
	$(write_handoff_sdc)

# Constraint check. Each level, mode and corner is timed three times with
# the netlist and parasitics of the hand-off: in the flow's session on the
# routed database with the project's constraints, in OpenSTA with the same
# constraints and the helper, and in OpenSTA with the hand-off constraints
# and nothing to source. The last two must agree within the tolerance beyond
# the clock arrival difference of their reference pins at the corner, which
# the helper's session measures. The tolerance covers the rounding of the
# reports (0.01 ps) and of the written pin and delay values.
SDC_CHECK := $(HANDOFF_SDC)/check
SDC_CHECK_SESSIONS := flow helper plain
SDC_CHECK_TOLERANCE_PS := 0.5

sdc_check_timer_helper := sta
sdc_check_timer_plain := sta
sdc_check_files_flow = constraints/$(1).$(2).sdc constraints/$(1).drivers.sdc
sdc_check_files_helper = $(sdc_check_files_flow)
sdc_check_files_plain = $(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).drivers.sdc
sdc_check_design_flow = $(level_folder_$(1))/final.odb
sdc_check_design_helper = $(level_folder_$(1))/views/$(1).v
sdc_check_design_plain = $(HANDOFF)/$(1)/$(1).v

# $(call sdc_check_rules,level,mode,corner,session)
define sdc_check_rules
$(SDC_CHECK)/stamps/$(1)_$(2)_$(3)_$(4): $(call sdc_check_design_$(4),$(1),$(2)) $(call sdc_check_files_$(4),$(1),$(2)) \
  $(call level_views_$(1),$(3)) $(call level_macro_$(1),$(3)) $(level_macro_lef_$(1)) scripts/handoff_sdc_check.tcl \
  $(if $(filter helper,$(4)),$(HANDOFF)/$(1)/$(1).$(2).sdc) FORCE
	$$(stamp)
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_SESSION := $(4)
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_CORNER := $(call corner_name,$(3))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_DB := $(sdc_check_design_flow)
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_NETLIST := $(call sdc_check_design_$(4),$(1),$(2))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_MODULE := $(1)
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_SPEF := $(call level_spef_$(1),$(3))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_MACRO_LIB := $(call level_macro_$(1),$(3))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_MACRO_LEF := $(level_macro_lef_$(1))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_SDC := $(call sdc_check_files_$(4),$(1),$(2))
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_REPORT := $(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: export CHECK_HANDOFF_SDC := $(HANDOFF)/$(1)/$(1).$(2).sdc
$(SDC_CHECK)/$(1)_$(2)_$(3)_$(4).txt: $(SDC_CHECK)/stamps/$(1)_$(2)_$(3)_$(4)
	$(if $(filter flow,$(4)),$$(call layout,$(1),scripts/handoff_sdc_check.tcl,$(SDC_CHECK)/logs/$(1)_$(2)_$(3)_$(4).log),$$(call timer_session,$(sdc_check_timer_$(4)),scripts/handoff_sdc_check.tcl,$(SDC_CHECK)/logs/$(1)_$(2)_$(3)_$(4).log))
endef

.PRECIOUS: $(SDC_CHECK)/stamps/%
$(foreach level,polecat_tile polecat_mtp,$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach session,$(SDC_CHECK_SESSIONS),$(eval $(call sdc_check_rules,$(level),$(mode),$(corner),$(session)))))))

sdc_check_runs = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  --run $(mode) $(corner) $(foreach session,$(SDC_CHECK_SESSIONS),$(SDC_CHECK)/$(1)_$(mode)_$(corner)_$(session).txt)))
sdc_check_reports = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach session,$(SDC_CHECK_SESSIONS),$(SDC_CHECK)/$(1)_$(mode)_$(corner)_$(session).txt)))

sdc-check: $(HANDOFF)/sdc_check_tile.txt $(HANDOFF)/sdc_check_block.txt
	@head -q -n 13 $^

$(HANDOFF)/sdc_check_tile.txt: $(call sdc_check_reports,polecat_tile) scripts/handoff_sdc_compare.py
	python3 scripts/handoff_sdc_compare.py --out $@ --tolerance-ps $(SDC_CHECK_TOLERANCE_PS) $(call sdc_check_runs,polecat_tile)
$(HANDOFF)/sdc_check_block.txt: $(call sdc_check_reports,polecat_mtp) scripts/handoff_sdc_compare.py
	python3 scripts/handoff_sdc_compare.py --out $@ --tolerance-ps $(SDC_CHECK_TOLERANCE_PS) $(call sdc_check_runs,polecat_mtp)

# manifests
comma := ,
model_column = the $(1) netlist and SPEF, $(2), in $(HANDOFF)/model_check_$(3).txt
sdc_column = read alone by OpenSTA with the hand-off netlist, and timed against the project's constraints at SS, TT and FF, in $(HANDOFF)/sdc_check_$(2).txt
# $(call manifest_entries,level,source folder,checks of the netlist and SPEF,tile or block)
define manifest_entries
  --entry $(1).gds $(2)/final.gds "layout, fill included" "design rule and LVS checks of sign-off" \
  --entry $(1).lef $(2)/views/$(1).lef "abstract" "$(if $(filter polecat_tile,$(1)),the top's placement and routing over it,not checked here)" \
  --entry $(1).v $(2)/views/$(1).v "final netlist without fill" "$(3) and the constraint check" \
  --entry $(1)_ss.lib $(2)/views/$(1)_ss.lib "timing model at SS" "$(call model_column,$(1),setup at SS in modes func and shift,$(4))" \
  --entry $(1)_tt.lib $(2)/views/$(1)_tt.lib "timing model at TT" "$(call model_column,$(1),setup and hold at TT in mode func,$(4))" \
  --entry $(1)_ff.lib $(2)/views/$(1)_ff.lib "timing model at FF" "$(call model_column,$(1),hold at FF in modes func and shift,$(4))" \
  --entry $(1)_ss.spef $(2)/views/$(1)_ss.spef "parasitics at SS" "$(3) and the constraint check" \
  --entry $(1)_tt.spef $(2)/views/$(1)_tt.spef "parasitics at TT" "the model check at TT and the constraint check" \
  --entry $(1)_ff.spef $(2)/views/$(1)_ff.spef "parasitics at FF" "$(3) and the constraint check" \
  --entry $(1).func.sdc constraints/$(1).func.sdc "functional mode, the mode of the timing models" "$(call sdc_column,$(1),$(4))" \
  --entry $(1).shift.sdc constraints/$(1).shift.sdc "scan shift mode" "$(call sdc_column,$(1),$(4))" \
  --entry $(1).drivers.sdc constraints/$(1).drivers.sdc "port drivers, read after either mode's file" "$(call sdc_column,$(1),$(4))"
endef

MODEL_NOTE := The timing models were written from the functional constraints alone, without the drivers file.
SDC_NOTE := Each constraint file is the project's file of that name, written by scripts/handoff_sdc.py with the \
  reference pin of each clock's port budgets written out and all_inputs -no_clocks replaced by the ports it names. \
  It sources nothing. The reference pins were found on the routed design at SS, TT and FF in one session, so \
  they follow this layout, and a new layout needs new files.

$(HANDOFF)/polecat_tile/MANIFEST.rst: $(TILE_HANDOFF) $(HANDOFF)/model_check_tile.txt $(HANDOFF)/sdc_check_tile.txt \
  $(TILE)/reports/route_timing_ss.txt $(TILE)/reports/route_timing_ff.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ --title "polecat_tile hand-off views" \
	  --signoff $(BUILD)/signoff/polecat_tile/report.json --note "$(MODEL_NOTE)" --note "$(SDC_NOTE)" \
	  $(call manifest_entries,polecat_tile,$(TILE),routed timing at SS and FF in $(TILE)/reports$(comma) the model check,tile)

$(HANDOFF)/polecat_mtp/MANIFEST.rst: $(TOP_HANDOFF) $(HANDOFF)/model_check_block.txt $(HANDOFF)/sdc_check_block.txt \
  $(foreach run,$(FLAT_RUNS),$(TOP)/reports/flat_$(run).txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ --title "polecat_mtp hand-off views" \
	  --signoff $(BUILD)/signoff/polecat_mtp/report.json --note "$(MODEL_NOTE)" --note "$(SDC_NOTE)" \
	  --note "ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics of one extraction." \
	  --note "The SPEF holds the top's own wires. Flat timing adds the tile's netlist and SPEF for each of the eight instances." \
	  $(call manifest_entries,polecat_mtp,$(TOP),flat timing of both levels in $(TOP)/reports/flat_*.txt$(comma) the model check,block)

# Model check. Each timing model is timed in a wrapper that holds it as one
# cell, and the same ports are timed on the netlist and SPEF it was written
# from, a session for each mode, corner and check: setup at SS and TT and
# hold at TT and FF in functional mode, and in shift mode, whose constraints
# the models were not written from, setup at SS and hold at FF.
MODEL_RUNS := func_ss_setup func_ff_hold func_tt_setup func_tt_hold shift_ss_setup shift_ff_hold
model-check: $(HANDOFF)/model_check_block.txt $(HANDOFF)/model_check_tile.txt
	@head -q -n 13 $^

# The allowance is the setup margin of the layout repairs. It must be kept
# by the integrator as the error of an optimistic model.
MODEL_ALLOWANCE_PS := 10

# a report's name gives its view, mode, corner and check
model_run = $(subst _, ,$(basename $(notdir $@)))
model_mode = $(word 3,$(model_run))
model_corner = $(word 4,$(model_run))
model_sdc = constraints/$(1).$(model_mode).sdc constraints/$(1).drivers.sdc
MODEL_SDC_TOP := $(foreach mode,func shift drivers,constraints/polecat_mtp.$(mode).sdc)
MODEL_SDC_TILE := $(foreach mode,func shift drivers,constraints/polecat_tile.$(mode).sdc)
MODEL_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/polecat_mtp_$(corner).lib)
MODEL_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/views/polecat_tile_$(corner).lib)
.PRECIOUS: $(foreach view,block_model block_flat tile_macro tile_model tile_netlist,$(MODEL_CHECK)/stamps/$(view)_%)
$(MODEL_CHECK)/%.txt: export CHECK_REPORT = $@
$(MODEL_CHECK)/%.txt: export CHECK_MODE = $(model_mode)
$(MODEL_CHECK)/%.txt: export CHECK_CORNER = $(call corner_name,$(model_corner))
$(MODEL_CHECK)/%.txt: export CHECK_SIDE = $(if $(filter setup,$(word 5,$(model_run))),max,min)

$(MODEL_CHECK)/polecat_mtp_model.v: $(TOP)/views/polecat_mtp.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $< polecat_mtp $@
$(MODEL_CHECK)/polecat_tile_model.v: $(TILE)/views/polecat_tile.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $< polecat_tile $@

# block model and the flat block, whose session also times the tile pins
$(MODEL_CHECK)/block_model_%.txt: export CHECK_VIEW := model
$(MODEL_CHECK)/block_model_%.txt: export CHECK_SDC = $(call model_sdc,polecat_mtp)
$(MODEL_CHECK)/block_model_%.txt: export MODEL_NETLIST := $(MODEL_CHECK)/polecat_mtp_model.v
$(MODEL_CHECK)/block_model_%.txt: export MODEL_LIB = $(TOP)/views/polecat_mtp_$(model_corner).lib
$(MODEL_CHECK)/block_model_%.txt: export MODEL_LEF := $(TOP)/views/polecat_mtp.lef
$(MODEL_CHECK)/stamps/block_model_%: $(MODEL_CHECK)/polecat_mtp_model.v $(MODEL_TOP_LIBS) \
  $(TOP)/views/polecat_mtp.lef scripts/model_check.tcl $(MODEL_SDC_TOP) FORCE
	$(stamp)
$(MODEL_CHECK)/block_model_%.txt: $(MODEL_CHECK)/stamps/block_model_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/block_model_$*.log)

$(MODEL_CHECK)/block_flat_%.txt: export CHECK_VIEW := flat
$(MODEL_CHECK)/block_flat_%.txt: export CHECK_SDC = $(call model_sdc,polecat_mtp)
$(MODEL_CHECK)/block_flat_%.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(MODEL_CHECK)/block_flat_%.txt: export TILE_SPEF = $(TILE)/views/polecat_tile_$(model_corner).spef
$(MODEL_CHECK)/block_flat_%.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(MODEL_CHECK)/block_flat_%.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(MODEL_CHECK)/stamps/block_flat_%: $(TILE)/views/polecat_tile.v $(MODEL_TILE_LIBS) \
  $(TOP_VIEWS) scripts/model_check.tcl $(MODEL_SDC_TOP) FORCE
	$(stamp)
$(MODEL_CHECK)/block_flat_%.txt: $(MODEL_CHECK)/stamps/block_flat_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/block_flat_$*.log)

# the top with the tile as a cell of its timing model
$(MODEL_CHECK)/tile_macro_%.txt: export CHECK_VIEW := macro
$(MODEL_CHECK)/tile_macro_%.txt: export CHECK_SDC = $(call model_sdc,polecat_mtp)
$(MODEL_CHECK)/tile_macro_%.txt: export TILE_CORNER_LIB = $(TILE)/views/polecat_tile_$(model_corner).lib
$(MODEL_CHECK)/tile_macro_%.txt: export TILE_LEF := $(TILE)/views/polecat_tile.lef
$(MODEL_CHECK)/tile_macro_%.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(MODEL_CHECK)/tile_macro_%.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(MODEL_CHECK)/stamps/tile_macro_%: $(MODEL_TILE_LIBS) $(TILE)/views/polecat_tile.lef \
  $(TOP_VIEWS) scripts/model_check.tcl $(MODEL_SDC_TOP) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_macro_%.txt: $(MODEL_CHECK)/stamps/tile_macro_%
	$(call layout,polecat_mtp,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_macro_$*.log)

# tile model and tile netlist at the tile's own boundary
$(MODEL_CHECK)/tile_model_%.txt: export CHECK_VIEW := model
$(MODEL_CHECK)/tile_model_%.txt: export CHECK_SDC = $(call model_sdc,polecat_tile)
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_NETLIST := $(MODEL_CHECK)/polecat_tile_model.v
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_LIB = $(TILE)/views/polecat_tile_$(model_corner).lib
$(MODEL_CHECK)/tile_model_%.txt: export MODEL_LEF := $(TILE)/views/polecat_tile.lef
$(MODEL_CHECK)/stamps/tile_model_%: $(MODEL_CHECK)/polecat_tile_model.v $(MODEL_TILE_LIBS) \
  $(TILE)/views/polecat_tile.lef scripts/model_check.tcl $(MODEL_SDC_TILE) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_model_%.txt: $(MODEL_CHECK)/stamps/tile_model_%
	$(call layout,polecat_tile,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_model_$*.log)

$(MODEL_CHECK)/tile_netlist_%.txt: export CHECK_VIEW := netlist
$(MODEL_CHECK)/tile_netlist_%.txt: export CHECK_SDC = $(call model_sdc,polecat_tile)
$(MODEL_CHECK)/tile_netlist_%.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(MODEL_CHECK)/tile_netlist_%.txt: export TILE_SPEF = $(TILE)/views/polecat_tile_$(model_corner).spef
$(MODEL_CHECK)/stamps/tile_netlist_%: $(TILE)/views/polecat_tile.v $(MODEL_TILE_LIBS) \
  scripts/model_check.tcl $(MODEL_SDC_TILE) FORCE
	$(stamp)
$(MODEL_CHECK)/tile_netlist_%.txt: $(MODEL_CHECK)/stamps/tile_netlist_%
	$(call layout,polecat_tile,scripts/model_check.tcl,$(MODEL_CHECK)/logs/tile_netlist_$*.log)

# comparisons, the setup reports first and the hold reports second in each
# section: functional mode at SS and FF, at TT, and shift mode at SS and FF
model_pair = $(MODEL_CHECK)/$(1)_$(3).txt $(MODEL_CHECK)/$(2)_$(3).txt $(MODEL_CHECK)/$(1)_$(4).txt $(MODEL_CHECK)/$(2)_$(4).txt
model_sections = --section "$(1)" $(2) $(call model_pair,$(3),$(4),func_ss_setup,func_ff_hold) \
  --section "$(1) at TT" $(2) $(call model_pair,$(3),$(4),func_tt_setup,func_tt_hold) \
  --section "$(1) in shift mode" $(2) $(call model_pair,$(3),$(4),shift_ss_setup,shift_ff_hold)
model_reports = $(foreach run,$(MODEL_RUNS),$(MODEL_CHECK)/$(1)_$(run).txt $(MODEL_CHECK)/$(2)_$(run).txt)

$(HANDOFF)/model_check_block.txt: $(call model_reports,block_model,block_flat) scripts/model_check.py
	@mkdir -p $(@D)
	python3 scripts/model_check.py --out $@ --allowance-ps $(MODEL_ALLOWANCE_PS) \
	  $(call model_sections,block ports,port,block_model,block_flat)

$(HANDOFF)/model_check_tile.txt: $(call model_reports,tile_macro,block_flat) $(call model_reports,tile_model,tile_netlist) \
  scripts/model_check.py
	@mkdir -p $(@D)
	python3 scripts/model_check.py --out $@ --allowance-ps $(MODEL_ALLOWANCE_PS) \
	  $(call model_sections,tile pins in the top,pin,tile_macro,block_flat) \
	  $(call model_sections,tile ports,port,tile_model,tile_netlist)
