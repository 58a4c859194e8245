FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

# libraries of the three threshold flavours at a corner, SS for synthesis and
# placement, SS and FF for the repairs behind the clock tree
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
FLAVOURS := R L SL
kit_libs = $(foreach vt,$(FLAVOURS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export LIB_FILES := $(call kit_libs,SS)
export SLOW_LIB_FILES := $(LIB_FILES)
export TYPICAL_LIB_FILES := $(call kit_libs,TT)
export FAST_LIB_FILES := $(call kit_libs,FF)
export TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS := $(foreach vt,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit's smallest cells crowd their pins
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis also leaves out the scan flip-flops, which come from the scan
# swap, and DFFHQx4, DFFLQx4 and the latches, which have no scan twin.
export SYNTH_DONT_USE := $(DONT_USE) SDF* DFFHQx4* DFFLQx4* DHL* DLL*

include tools/tools.mk

# A stage's inputs by content. The stamp is written again only when they
# change, so a stage runs again for new content and never for a new date.
KIT_SETTINGS := $(FLOW_HOME) $(LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(CELL_LEFS) \
  $(CELL_GDS) $(SYNTH_DONT_USE) $(THREADS)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(TOOL_VERSIONS)' '$(KIT_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL := $(sort $(wildcard rtl/*.sv))

.DELETE_ON_ERROR:
.PHONY: all synth-tile floorplan-tile scan-tile power-grid-tile taps-tile spares-tile global-place-tile \
  stitch-tile place-tile timing-tile check-tile ci-flow sizing-tile synth-top clean FORCE \
  clock-tree-tile post-cts-tile global-route-tile route-tile eco-tile final-tile gds-tile views-tile \
  reports-tile images-tile signoff-quick-tile signoff-tile

# both levels to GDS with every hand-off view
all: synth-tile gds-tile views-tile reports-tile check-tile synth-top gds-top views-top check-top

# tile
TILE := $(BUILD)/polecat_tile
TILE_SDC := constraints/polecat_tile.func.sdc constraints/polecat_tile.drivers.sdc
TILE_LAYOUT := flow/open.tcl scripts/design_checks.tcl flow/polecat_tile.settings.tcl $(TILE_SDC)

synth-tile: $(TILE)/synth/polecat_tile.v
floorplan-tile: $(TILE)/floorplan.odb
scan-tile: $(TILE)/scan.odb
power-grid-tile: $(TILE)/power_grid.odb
taps-tile: $(TILE)/taps.odb
spares-tile: $(TILE)/spares.odb
global-place-tile: $(TILE)/global_place.odb
stitch-tile: $(TILE)/scan_stitch.odb
place-tile: $(TILE)/placed.odb $(TILE)/reports/place_timing.txt
timing-tile: $(TILE)/reports/place_timing.txt
	@cat $<

$(TILE)/stamps/synth: tools/synth.tcl $(RTL) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/synth/polecat_tile.v: $(TILE)/stamps/synth
	$(call synthesize,polecat_tile,$(TILE)/synth,rtl/polecat_pkg.sv rtl/polecat_tile.sv,,rst_n,$(TILE_SDC))
	cp $(TILE_SDC) $(TILE)/synth/
	@cat $(TILE)/synth/reports/synth_summary.txt

$(TILE)/stamps/floorplan: $(TILE)/synth/polecat_tile.v flow/floorplan.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/stamps/floorplan
	$(call layout,polecat_tile,flow/floorplan.tcl,$(TILE)/logs/floorplan.log)
	@cat $(TILE)/reports/floorplan.txt

$(TILE)/stamps/scan: $(TILE)/floorplan.odb flow/scan_swap.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/scan.odb: $(TILE)/stamps/scan
	$(call layout,polecat_tile,flow/scan_swap.tcl,$(TILE)/logs/scan_swap.log)

$(TILE)/stamps/power_grid: $(TILE)/scan.odb flow/power_grid.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/power_grid.odb: $(TILE)/stamps/power_grid
	$(call layout,polecat_tile,flow/power_grid.tcl,$(TILE)/logs/power_grid.log)

$(TILE)/stamps/taps: $(TILE)/power_grid.odb flow/taps.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/taps.odb: $(TILE)/stamps/taps
	$(call layout,polecat_tile,flow/taps.tcl,$(TILE)/logs/taps.log)

$(TILE)/stamps/spares: $(TILE)/taps.odb flow/spares.tcl flow/spare_cells.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/spares.odb: $(TILE)/stamps/spares
	$(call layout,polecat_tile,flow/spares.tcl,$(TILE)/logs/spares.log)
	@grep -h "^spares:" $(TILE)/logs/spares.log

$(TILE)/stamps/global_place: $(TILE)/spares.odb flow/global_place.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/global_place.odb: $(TILE)/stamps/global_place
	$(call layout,polecat_tile,flow/global_place.tcl,$(TILE)/logs/global_place.log)

$(TILE)/stamps/scan_stitch: $(TILE)/global_place.odb flow/scan_stitch.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/scan_stitch.odb: $(TILE)/stamps/scan_stitch
	$(call layout,polecat_tile,flow/scan_stitch.tcl,$(TILE)/logs/scan_stitch.log)
	@cat $(TILE)/reports/scan_chains.txt

$(TILE)/stamps/detail_place: $(TILE)/scan_stitch.odb flow/detail_place.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/placed.odb: $(TILE)/stamps/detail_place
	$(call layout,polecat_tile,flow/detail_place.tcl,$(TILE)/logs/detail_place.log)

$(TILE)/stamps/place_timing: $(TILE)/placed.odb flow/report_timing.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/reports/place_timing.txt: $(TILE)/stamps/place_timing
	$(call layout,polecat_tile,flow/report_timing.tcl,$(TILE)/logs/report_timing.log)

# floorplan check of the placed tile
check-tile: $(TILE)/reports/check_floorplan.txt
	@cat $<
$(TILE)/stamps/check: $(TILE)/placed.odb $(TILE)/floorplan.odb scripts/check_floorplan.tcl scripts/design_checks.tcl \
  flow/polecat_tile.settings.tcl FORCE
	$(stamp)
$(TILE)/reports/check_floorplan.txt: export CHECK_DB := $(TILE)/placed.odb
$(TILE)/reports/check_floorplan.txt: export FLOORPLAN_DEF := $(TILE)/floorplan.def
$(TILE)/reports/check_floorplan.txt: export CHECK_REPORT := $(TILE)/reports/check_floorplan.txt
$(TILE)/reports/check_floorplan.txt: $(TILE)/stamps/check
	$(call layout,polecat_tile,scripts/check_floorplan.tcl,$(TILE)/logs/check_floorplan.log)

ci-flow: check-tile timing-tile

# tile size at four, five and six engines, each from a copy of the package
SIZES := 4 5 6
sizing-tile: $(foreach e,$(SIZES),$(TILE)/sizing/engines_$(e)/polecat_tile.v)
	@for e in $(SIZES); do printf 'engines %s: ' $$e; tr '\n' ' ' < $(TILE)/sizing/engines_$$e/reports/synth_summary.txt; echo; done
.PRECIOUS: $(TILE)/sizing/engines_%/polecat_pkg.sv
$(TILE)/sizing/engines_%/polecat_pkg.sv: rtl/polecat_pkg.sv
	@mkdir -p $(@D)
	sed -e 's/\(localparam int NUM_ENGINES = \)[0-9]*;/\1$*;/' $< > $@
	grep -q "NUM_ENGINES = $*;" $@
$(TILE)/sizing/engines_%/polecat_tile.v: $(TILE)/sizing/engines_%/polecat_pkg.sv tools/synth.tcl $(RTL) $(TILE_SDC)
	$(call synthesize,polecat_tile,$(@D),$< rtl/polecat_tile.sv,,rst_n,$(TILE_SDC))

# clock tree, routing, fill and the views for the top
clock-tree-tile: $(TILE)/clock_tree.odb
post-cts-tile: $(TILE)/post_cts.odb
global-route-tile: $(TILE)/global_route.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
final-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
TILE_VIEWS := $(foreach corner,ss tt ff,$(TILE)/views/polecat_tile_$(corner).lib) \
  $(TILE)/views/polecat_tile.lef $(TILE)/views/polecat_tile.v
views-tile: $(TILE_VIEWS)

$(TILE)/stamps/clock_tree: $(TILE)/placed.odb flow/clock_tree.tcl flow/scan_restitch.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/clock_tree.odb: $(TILE)/stamps/clock_tree
	$(call layout,polecat_tile,flow/clock_tree.tcl,$(TILE)/logs/clock_tree.log)
	@grep -h "CTS-0901\|^scan restitch:" $(TILE)/logs/clock_tree.log

$(TILE)/stamps/post_cts: $(TILE)/clock_tree.odb flow/post_cts.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/post_cts.odb: $(TILE)/stamps/post_cts
	$(call layout,polecat_tile,flow/post_cts.tcl,$(TILE)/logs/post_cts.log)
	@grep -h "repair:" $(TILE)/logs/post_cts.log

$(TILE)/stamps/global_route: $(TILE)/post_cts.odb flow/global_route.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/global_route.odb: $(TILE)/stamps/global_route
	$(call layout,polecat_tile,flow/global_route.tcl,$(TILE)/logs/global_route.log)
	@grep -h "global routes:\|repair:\|GRT-9038\|GRT-9011" $(TILE)/logs/global_route.log

$(TILE)/stamps/detail_route: $(TILE)/global_route.odb flow/detail_route.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/route.odb: $(TILE)/stamps/detail_route
	$(call layout,polecat_tile,flow/detail_route.tcl,$(TILE)/logs/detail_route.log)
	@grep -h "^routing:" $(TILE)/logs/detail_route.log

# Repair on the extracted wires into a copy of the routed tile, after the
# edits of ECO_CHANGE_TILE if it names a file of them.
ECO_CHANGE_TILE ?=
$(TILE)/stamps/eco: $(TILE)/route.odb flow/eco.tcl scripts/eco_steps.tcl $(ECO_CHANGE_TILE) $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/eco.odb: export ECO_CHANGE := $(ECO_CHANGE_TILE)
$(TILE)/eco.odb: $(TILE)/stamps/eco
	$(call layout,polecat_tile,flow/eco.tcl,$(TILE)/logs/eco.log)
	@grep -h "^eco" $(TILE)/logs/eco.log

$(TILE)/stamps/finish: $(TILE)/eco.odb flow/finish.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/final.odb: $(TILE)/stamps/finish
	$(call layout,polecat_tile,flow/finish.tcl,$(TILE)/logs/finish.log)

# GDS from the final DEF, each cell an instance of the kit's layout
$(TILE)/stamps/gds: $(TILE)/final.odb flow/stream_gds.py FORCE
	$(stamp)
$(TILE)/final.gds: $(TILE)/stamps/gds
	klayout -zz -r flow/stream_gds.py -rd top=polecat_tile -rd def_file=$(TILE)/final.def \
	  -rd out_file=$@ > $(TILE)/logs/stream_gds.log 2>&1 || { tail -20 $(TILE)/logs/stream_gds.log; exit 1; }
	@tail -1 $(TILE)/logs/stream_gds.log

# timing views in a session each, then the abstract and netlist
$(TILE)/stamps/views: $(TILE)/final.odb flow/views.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/views/polecat_tile_ss.lib: export VIEW_CORNER := slow
$(TILE)/views/polecat_tile_tt.lib: export VIEW_CORNER := typical
$(TILE)/views/polecat_tile_ff.lib: export VIEW_CORNER := fast
$(TILE)/views/polecat_tile_%.lib: $(TILE)/stamps/views
	$(call layout,polecat_tile,flow/views.tcl,$(TILE)/logs/views_$*.log)
$(TILE)/views/polecat_tile.lef $(TILE)/views/polecat_tile.v: $(TILE)/views/polecat_tile_ss.lib
	@test -s $@

# routed timing, clock tree and cell reports at SS and FF
reports-tile: $(foreach corner,ss ff,$(TILE)/reports/route_timing_$(corner).txt \
  $(TILE)/reports/clock_$(corner).txt) $(TILE)/reports/cells.txt
	@cat $^

.PRECIOUS: $(TILE)/stamps/route_timing_% $(TILE)/stamps/clock_report_%
$(TILE)/stamps/route_timing_%: $(TILE)/final.odb $(TILE)/views/polecat_tile_%.lib \
  scripts/route_timing.tcl $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/reports/route_timing_%.txt: export CHECK_DB = $(TILE)/final.odb
$(TILE)/reports/route_timing_%.txt: export CHECK_SPEF = $(TILE)/views/polecat_tile_$*.spef
$(TILE)/reports/route_timing_%.txt: export CHECK_REPORT = $@
$(TILE)/reports/route_timing_ss.txt: export CHECK_CORNER := slow
$(TILE)/reports/route_timing_ff.txt: export CHECK_CORNER := fast
$(TILE)/reports/route_timing_%.txt: $(TILE)/stamps/route_timing_%
	$(call layout,polecat_tile,scripts/route_timing.tcl,$(TILE)/logs/route_timing_$*.log)

$(TILE)/stamps/clock_report_%: $(TILE)/final.odb $(TILE)/views/polecat_tile_%.lib scripts/clock_report.tcl \
  $(TILE_LAYOUT) FORCE
	$(stamp)
$(TILE)/reports/clock_%.txt: export CHECK_DB = $(TILE)/final.odb
$(TILE)/reports/clock_%.txt: export CHECK_SPEF = $(TILE)/views/polecat_tile_$*.spef
$(TILE)/reports/clock_%.txt: export CHECK_REPORT = $@
$(TILE)/reports/clock_ss.txt: export CHECK_CORNER := slow
$(TILE)/reports/clock_ff.txt: export CHECK_CORNER := fast
$(TILE)/reports/clock_%.txt: $(TILE)/stamps/clock_report_%
	$(call layout,polecat_tile,scripts/clock_report.tcl,$(TILE)/logs/clock_$*.log)

$(TILE)/stamps/cells: $(TILE)/final.odb scripts/cell_report.tcl flow/polecat_tile.settings.tcl FORCE
	$(stamp)
$(TILE)/reports/cells.txt: export CHECK_DB := $(TILE)/final.odb
$(TILE)/reports/cells.txt: export CHECK_REPORT := $(TILE)/reports/cells.txt
$(TILE)/reports/cells.txt: $(TILE)/stamps/cells
	$(call layout,polecat_tile,scripts/cell_report.tcl,$(TILE)/logs/cell_report.log)

# pictures of the placed and the routed tile, drawn by openroad from the DEF
images-tile: $(TILE)/reports/placed.png $(TILE)/reports/routed.png $(TILE)/reports/spares.png
$(TILE)/reports/placed.png: export IMAGE_DEF := $(TILE)/placed.def
$(TILE)/reports/placed.png: export IMAGE_WIRES := false
$(TILE)/reports/routed.png: export IMAGE_DEF := $(TILE)/final.def
$(TILE)/reports/routed.png: export IMAGE_WIRES := true
$(TILE)/reports/spares.png: export IMAGE_DEF := $(TILE)/final.def
$(TILE)/reports/spares.png: export IMAGE_WIRES := false
$(TILE)/reports/spares.png: export IMAGE_HIGHLIGHT := spare_*
$(TILE)/reports/spares.png: IMAGE_GUI := -gui
$(TILE)/reports/%.png: export IMAGE_PNG = $@
$(TILE)/reports/placed.png: $(TILE)/placed.odb scripts/layout_image.tcl
$(TILE)/reports/routed.png: $(TILE)/final.odb scripts/layout_image.tcl
$(TILE)/reports/spares.png: $(TILE)/final.odb scripts/layout_image.tcl
$(TILE)/reports/%.png:
	QT_QPA_PLATFORM=offscreen openroad $(IMAGE_GUI) -exit -no_splash scripts/layout_image.tcl \
	  > $(TILE)/logs/image_$*.log 2>&1 || { tail -20 $(TILE)/logs/image_$*.log; exit 1; }
	@test -s $@

# sign-off of the tile: its timing groups alone while working, then the whole run
signoff-quick-tile: $(TILE)/final.gds
	signoff run signoff/polecat_tile.toml --only slack,electrical,clocks --out $(BUILD)/signoff/tile_quick
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff-tile: $(TILE)/final.gds $(TILE_VIEWS) $(TILE)/release_1_3.def
	signoff run signoff/polecat_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# top, with the tiles as black boxes
TOP := $(BUILD)/polecat_mtp
TOP_SDC := constraints/polecat_mtp.func.sdc constraints/polecat_mtp.drivers.sdc

synth-top: $(TOP)/synth/polecat_mtp.v

$(TOP)/stamps/synth: tools/synth.tcl $(RTL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/synth/polecat_mtp.v: $(TOP)/stamps/synth
	$(call synthesize,polecat_mtp,$(TOP)/synth,rtl/polecat_pkg.sv rtl/polecat_mtp.sv,polecat_tile,rst_n reg_rst_n,$(TOP_SDC))
	cp $(TOP_SDC) $(TOP)/synth/
	@cat $(TOP)/synth/reports/synth_summary.txt

clean:
	rm -rf $(TILE) $(TOP)

include flow/release_1_3.mk
include flow/tile_split.mk
include flow/top.mk
include checks.mk
include flow/handoff.mk
