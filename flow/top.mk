# Included at the end of the Makefile, whose TILE, TOP and TOP_SDC it uses.

# tile views
TOP_TILE_LEF := $(TILE)/views/polecat_tile.lef
TOP_TILE_LIB := $(TILE)/views/polecat_tile_ss.lib
TOP_TILE_FAST_LIB := $(TILE)/views/polecat_tile_ff.lib
TOP_LAYOUT := flow/top_settings.tcl scripts/design_checks.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)

$(TOP)/%: export SDC_FILES := $(TOP_SDC)
$(TOP)/%: export TILE_LEF := $(TOP_TILE_LEF)
$(TOP)/%: export TILE_LIB := $(TOP_TILE_LIB)
$(TOP)/%: export TILE_FAST_LIB := $(TOP_TILE_FAST_LIB)

.PHONY: floorplan-top scan-top power-grid-top spares-top global-place-top stitch-top place-top timing-top \
  bump-sources-top check-top clock-tree-top post-cts-top global-route-top route-top eco-top final-top gds-top \
  views-top cells-top top-split flat-timing-top flat-timing-case-top images-top signoff-quick-top signoff-top

floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
power-grid-top: $(TOP)/power_grid.odb
spares-top: $(TOP)/spares.odb
global-place-top: $(TOP)/global_place.odb
stitch-top: $(TOP)/scan_stitch.odb
place-top: $(TOP)/placed.odb
timing-top: $(TOP)/placed.odb
	@cat $(TOP)/reports/place_timing.txt
bump-sources-top: $(TOP)/bump_sources.toml
check-top: $(TOP)/reports/check_floorplan.txt
	@cat $<

$(TOP)/stamps/floorplan: $(TOP)/synth/polecat_mtp.v flow/top_floorplan.tcl flow/top_pins.txt $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call layout,polecat_mtp,flow/top_floorplan.tcl,$(TOP)/logs/floorplan.log)
	@cat $(TOP)/reports/floorplan.txt

$(TOP)/stamps/scan: $(TOP)/floorplan.odb flow/top_scan_swap.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/scan.odb: $(TOP)/stamps/scan
	$(call layout,polecat_mtp,flow/top_scan_swap.tcl,$(TOP)/logs/scan_swap.log)
	@grep -h "^scan:" $(TOP)/logs/scan_swap.log

$(TOP)/stamps/power_grid: $(TOP)/scan.odb flow/top_pdn.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/power_grid.odb: $(TOP)/stamps/power_grid
	$(call layout,polecat_mtp,flow/top_pdn.tcl,$(TOP)/logs/power_grid.log)

$(TOP)/stamps/spares: $(TOP)/power_grid.odb flow/top_spares.tcl flow/spare_cells.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/spares.odb: $(TOP)/stamps/spares
	$(call layout,polecat_mtp,flow/top_spares.tcl,$(TOP)/logs/spares.log)
	@grep -h "^spares:" $(TOP)/logs/spares.log

$(TOP)/stamps/global_place: $(TOP)/spares.odb flow/top_global_place.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/global_place.odb: $(TOP)/stamps/global_place
	$(call layout,polecat_mtp,flow/top_global_place.tcl,$(TOP)/logs/global_place.log)

# the tile's chain lengths set the share of the top's flip-flops ahead of each
$(TILE)/reports/scan_chains.txt: $(TILE)/scan_stitch.odb
	@test -s $@

$(TOP)/stamps/scan_stitch: $(TOP)/global_place.odb flow/top_scan_stitch.tcl $(TILE)/reports/scan_chains.txt \
  $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/scan_stitch.odb: export TILE_SCAN_REPORT := $(TILE)/reports/scan_chains.txt
$(TOP)/scan_stitch.odb: $(TOP)/stamps/scan_stitch
	$(call layout,polecat_mtp,flow/top_scan_stitch.tcl,$(TOP)/logs/scan_stitch.log)
	@cat $(TOP)/reports/scan_chains.txt

$(TOP)/stamps/place: $(TOP)/scan_stitch.odb flow/top_place.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/stamps/place
	$(call layout,polecat_mtp,flow/top_place.tcl,$(TOP)/logs/place.log)
	@head -3 $(TOP)/reports/place_timing.txt

# cells of the routed top by flavour, and the block's totals with the tiles
cells-top: $(TOP)/reports/cells.txt
	@cat $<
$(TOP)/stamps/cells: $(TOP)/final.odb $(TILE)/reports/cells.txt scripts/cell_report.tcl flow/top_settings.tcl FORCE
	$(stamp)
$(TOP)/reports/cells.txt: export CHECK_DB := $(TOP)/final.odb
$(TOP)/reports/cells.txt: export CHECK_REPORT := $(TOP)/reports/cells.txt
$(TOP)/reports/cells.txt: export BLOCK_CELL_REPORT := $(TILE)/reports/cells.txt
$(TOP)/reports/cells.txt: $(TOP)/stamps/cells
	$(call layout,polecat_mtp,scripts/cell_report.tcl,$(TOP)/logs/cell_report.log)

# Added cells of the top by cause, from the stage each first appears in, and
# the top's own power by class with TOP_POWER_TSV, sign-off's power table of
# every instance. TOP_SPLIT_DB_DIR can name another build's stage databases,
# such as a release build's, which make cannot see, so the split runs every time.
TOP_SPLIT_DB_DIR ?= $(TOP)
TOP_POWER_TSV ?=
TOP_STAGES := floorplan scan power_grid spares global_place scan_stitch placed clock_tree post_cts global_route \
  route eco final
top-split: $(TOP)/reports/top_split.txt
	@cat $<
$(TOP)/reports/top_split.txt: export SPLIT_DBS := $(foreach stage,$(TOP_STAGES),$(TOP_SPLIT_DB_DIR)/$(stage).odb)
$(TOP)/reports/top_split.txt: export SPLIT_CELLS := $(TOP)/reports/top_split_cells.txt
$(TOP)/reports/top_split.txt: $(TOP)/final.odb scripts/top_cell_split.tcl scripts/top_split.py $(TOP_POWER_TSV) FORCE
	rm -f $@ $(TOP)/reports/top_split_cells.txt
	$(call layout,polecat_mtp,scripts/top_cell_split.tcl,$(TOP)/logs/top_split.log)
	python3 scripts/top_split.py $(TOP)/reports/top_split_cells.txt $(TOP_SPLIT_DB_DIR)/synth/reports/synth_summary.txt \
	  $(if $(TOP_POWER_TSV),--power $(TOP_POWER_TSV)) > $@

# Bump feed points of the power grid, which must be those that sign-off
# reads from signoff/polecat_mtp.sources.toml
$(TOP)/stamps/bump_sources: $(TOP)/power_grid.odb scripts/bump_sources.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/bump_sources.toml: $(TOP)/stamps/bump_sources
	$(call layout,polecat_mtp,scripts/bump_sources.tcl,$(TOP)/logs/bump_sources.log)
	@tail -1 $(TOP)/logs/bump_sources.log
	cmp $@ signoff/polecat_mtp.sources.toml \
	  || { echo "bump sources: the power grid's feed points differ from signoff/polecat_mtp.sources.toml"; exit 1; }

$(TOP)/stamps/check: $(TOP)/placed.odb scripts/check_top_floorplan.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/reports/check_floorplan.txt: export CHECK_DB := $(TOP)/placed.odb
$(TOP)/reports/check_floorplan.txt: $(TOP)/stamps/check
	$(call layout,polecat_mtp,scripts/check_top_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
	cp $(TOP)/logs/check_floorplan.log $@

# clock tree, repair behind it, routing and fill
clock-tree-top: $(TOP)/clock_tree.odb
post-cts-top: $(TOP)/post_cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb

# The column's registers are centred in the tiles' window, whose width is
# the tile's own skew at SS from its clock report.
$(TOP)/stamps/clock_tree: $(TOP)/placed.odb flow/top_clock_tree.tcl flow/top_scan_restitch.tcl flow/top_clock_balance.tcl \
  $(TILE)/reports/clock_ss.txt $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/clock_tree.odb $(TOP)/eco.odb: export TILE_CLOCK_REPORT := $(TILE)/reports/clock_ss.txt
$(TOP)/clock_tree.odb: $(TOP)/stamps/clock_tree
	$(call layout,polecat_mtp,flow/top_clock_tree.tcl,$(TOP)/logs/clock_tree.log)
	@cat $(TOP)/reports/clock_tree.txt

$(TOP)/stamps/post_cts: $(TOP)/clock_tree.odb flow/top_post_cts.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/post_cts.odb: $(TOP)/stamps/post_cts
	$(call layout,polecat_mtp,flow/top_post_cts.tcl,$(TOP)/logs/post_cts.log)
	@grep -h "repair:" $(TOP)/logs/post_cts.log

$(TOP)/stamps/global_route: $(TOP)/post_cts.odb flow/top_global_route.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/global_route.odb: $(TOP)/stamps/global_route
	$(call layout,polecat_mtp,flow/top_global_route.tcl,$(TOP)/logs/global_route.log)
	@grep -h "global routes:\|after repair:\|GRT-9038\|GRT-9011" $(TOP)/logs/global_route.log

$(TOP)/stamps/detail_route: $(TOP)/global_route.odb flow/top_detail_route.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/stamps/detail_route
	$(call layout,polecat_mtp,flow/top_detail_route.tcl,$(TOP)/logs/detail_route.log)
	@grep -h "^routing:" $(TOP)/logs/detail_route.log

# repair on the extracted wires, after the edits of ECO_CHANGE_TOP if set;
# flow/top_eco_change.tcl names cells of the layout of 505d121 and runs only
# there
ECO_CHANGE_TOP ?=
$(TOP)/stamps/eco: $(TOP)/route.odb flow/top_eco.tcl flow/top_clock_balance.tcl $(TILE)/reports/clock_ss.txt \
  scripts/eco_steps.tcl $(ECO_CHANGE_TOP) $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/eco.odb: export ECO_CHANGE := $(ECO_CHANGE_TOP)
$(TOP)/eco.odb: $(TOP)/stamps/eco
	$(call layout,polecat_mtp,flow/top_eco.tcl,$(TOP)/logs/eco.log)
	@grep -h "^eco" $(TOP)/logs/eco.log

$(TOP)/stamps/finish: $(TOP)/eco.odb flow/top_finish.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/stamps/finish
	$(call layout,polecat_mtp,flow/top_finish.tcl,$(TOP)/logs/finish.log)

# GDS from the final DEF, each cell an instance of the kit's layout and each
# tile an instance of the tile's own GDS
gds-top: $(TOP)/final.gds
$(TOP)/stamps/gds: $(TOP)/final.odb flow/top_stream_gds.py $(TILE)/final.gds $(TOP_TILE_LEF) FORCE
	$(stamp)
$(TOP)/final.gds: $(TOP)/stamps/gds
	@mkdir -p $(TOP)/logs
	klayout -zz -r flow/top_stream_gds.py -rd top=polecat_mtp -rd def_file=$(TOP)/final.def \
	  -rd block=polecat_tile -rd block_gds=$(TILE)/final.gds -rd block_lef=$(TOP_TILE_LEF) \
	  -rd out_file=$@ > $(TOP)/logs/stream_gds.log 2>&1 || { tail -20 $(TOP)/logs/stream_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/stream_gds.log

# final netlist and parasitics for flat timing
TOP_VIEWS := $(TOP)/views/polecat_mtp.v $(TOP)/views/polecat_mtp.spef
views-top: $(TOP_VIEWS)
$(TOP)/stamps/views: $(TOP)/final.odb flow/top_views.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/views/polecat_mtp.v: $(TOP)/stamps/views
	$(call layout,polecat_mtp,flow/top_views.tcl,$(TOP)/logs/views.log)
$(TOP)/views/polecat_mtp.spef: $(TOP)/views/polecat_mtp.v
	@test -s $@

# the block's timing view at each corner, each in a session of its own, over
# the tiles' view of that corner, and its abstract
BLOCK_VIEWS := $(foreach corner,ss tt ff,$(TOP)/views/polecat_mtp_$(corner).lib) $(TOP)/views/polecat_mtp.lef
views-top: $(BLOCK_VIEWS)
.PRECIOUS: $(TOP)/stamps/timing_view_%
$(TOP)/stamps/timing_view_%: $(TOP)/final.odb $(TOP)/views/polecat_mtp.spef $(TILE)/views/polecat_tile_%.lib \
  flow/top_timing_view.tcl constraints/polecat_mtp.func.sdc $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/views/polecat_mtp_ss.lib: export VIEW_CORNER := slow
$(TOP)/views/polecat_mtp_tt.lib: export VIEW_CORNER := typical
$(TOP)/views/polecat_mtp_ff.lib: export VIEW_CORNER := fast
$(TOP)/views/polecat_mtp_%.lib: export VIEW_TILE_LIB = $(TILE)/views/polecat_tile_$*.lib
$(TOP)/views/polecat_mtp_%.lib: $(TOP)/stamps/timing_view_%
	$(call layout,polecat_mtp,flow/top_timing_view.tcl,$(TOP)/logs/timing_view_$*.log)
$(TOP)/views/polecat_mtp.lef: $(TOP)/views/polecat_mtp_ss.lib
	@test -s $@

# Flat timing of both levels in a session for each mode and corner: setup
# at SS, hold at SS and FF, with clock insertion and skew from each. The
# functional run at TT gives the typical insertion for the integrator.
FLAT_RUNS := func_ss func_ff shift_ss shift_ff func_tt
flat_corner_names := ss=slow tt=typical ff=fast
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat-timing-top: $(foreach run,$(FLAT_RUNS),$(TOP)/reports/flat_$(run).txt)
	@for run in $(FLAT_RUNS); do echo "== $$run"; grep -v "_path \|^cells" $(TOP)/reports/flat_$$run.txt; done

.PRECIOUS: $(TOP)/stamps/flat_%
$(TOP)/stamps/flat_%: $(TOP_VIEWS) $(TILE)/views/polecat_tile.v $(TILE)/views/polecat_tile_ss.spef \
  $(TILE)/views/polecat_tile_ff.spef $(TILE)/views/polecat_tile_tt.spef constraints/polecat_mtp.shift.sdc scripts/flat_timing.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/reports/flat_%.txt: export FLAT_MODE = $(flat_mode)
$(TOP)/reports/flat_%.txt: export FLAT_CORNER = $(patsubst $(flat_corner)=%,%,$(filter $(flat_corner)=%,$(flat_corner_names)))
$(TOP)/reports/flat_%.txt: export FLAT_SDC = constraints/polecat_mtp.$(flat_mode).sdc
$(TOP)/reports/flat_%.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(TOP)/reports/flat_%.txt: export TILE_SPEF = $(TILE)/views/polecat_tile_$(flat_corner).spef
$(TOP)/reports/flat_%.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(TOP)/reports/flat_%.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(TOP)/reports/flat_%.txt: export FLAT_REPORT = $@
$(TOP)/reports/flat_%.txt: $(TOP)/stamps/flat_%
	$(call layout,polecat_mtp,scripts/flat_timing.tcl,$(TOP)/logs/flat_$*.log)

# Flat timing must stop on a negative slack. The case file is the functional
# constraints with setup and hold made to fail at SS, and the target passes
# only if the run stops on exactly those two misses.
FLAT_CASE_SDC := tests/cases/top_func_slack_missed.sdc
FLAT_CASE_LOG := $(TOP)/logs/flat_case.log
$(TOP)/reports/case_flat.txt: export FLAT_MODE := func
$(TOP)/reports/case_flat.txt: export FLAT_CORNER := slow
$(TOP)/reports/case_flat.txt: export FLAT_SDC := $(FLAT_CASE_SDC)
$(TOP)/reports/case_flat.txt: export TILE_NETLIST := $(TILE)/views/polecat_tile.v
$(TOP)/reports/case_flat.txt: export TILE_SPEF := $(TILE)/views/polecat_tile_ss.spef
$(TOP)/reports/case_flat.txt: export TOP_NETLIST := $(TOP)/views/polecat_mtp.v
$(TOP)/reports/case_flat.txt: export TOP_SPEF := $(TOP)/views/polecat_mtp.spef
$(TOP)/reports/case_flat.txt: export FLAT_REPORT := $(TOP)/reports/case_flat.txt
$(TOP)/reports/case_flat.txt: $(FLAT_CASE_SDC) scripts/flat_timing.tcl FORCE
	$(call layout,polecat_mtp,scripts/flat_timing.tcl,$(FLAT_CASE_LOG))

flat-timing-case-top: $(TOP_VIEWS) $(TILE)/views/polecat_tile.v $(TILE)/views/polecat_tile_ss.spef
	rm -f $(FLAT_CASE_LOG) $(TOP)/reports/case_flat.txt
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP)/reports/case_flat.txt; then \
	  echo "flat-timing-case-top: FAIL, flat timing passed on $(FLAT_CASE_SDC)"; exit 1; fi
	@grep -h "^miss: \|flat timing:" $(FLAT_CASE_LOG)
	@grep -q "^miss: setup slack -" $(FLAT_CASE_LOG) && grep -q "^miss: hold slack -" $(FLAT_CASE_LOG) \
	  && grep -q "flat timing: 2 misses" $(FLAT_CASE_LOG) \
	  || { echo "flat-timing-case-top: FAIL, the run stopped elsewhere"; exit 1; }
	@echo "flat-timing-case-top: PASS, flat timing stops on both slacks"

# pictures of the placed and the routed top, drawn by openroad from the DEF
images-top: $(TOP)/reports/placed.png $(TOP)/reports/routed.png
$(TOP)/reports/placed.png: export IMAGE_DEF := $(TOP)/placed.def
$(TOP)/reports/placed.png: export IMAGE_WIRES := false
$(TOP)/reports/routed.png: export IMAGE_DEF := $(TOP)/final.def
$(TOP)/reports/routed.png: export IMAGE_WIRES := true
$(TOP)/reports/%.png: export IMAGE_PNG = $@
$(TOP)/reports/%.png: export CELL_LEFS := $(CELL_LEFS) $(TOP_TILE_LEF)
$(TOP)/reports/placed.png: $(TOP)/placed.odb scripts/layout_image.tcl
$(TOP)/reports/routed.png: $(TOP)/final.odb scripts/layout_image.tcl
$(TOP)/reports/%.png:
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl \
	  > $(TOP)/logs/image_$*.log 2>&1 || { tail -20 $(TOP)/logs/image_$*.log; exit 1; }
	@test -s $@

# sign-off of the top: the timing and layout groups while working, then the
# whole run once the tile's own whole run has passed
signoff-quick-top: $(TOP)/final.gds $(TOP)/bump_sources.toml
	signoff run signoff/polecat_mtp.toml --only slack,electrical,clocks,placement,routing --out $(BUILD)/signoff/top_quick
signoff-top: $(TOP)/final.gds $(TOP)/bump_sources.toml $(TOP)/release_1_3.def
	signoff run signoff/polecat_mtp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
