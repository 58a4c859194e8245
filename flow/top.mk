# Included at the end of the Makefile, whose TILE, TOP and TOP_SDC it uses.

# tile views
TOP_TILE_LEF := $(TILE)/views/polecat_tile.lef
TOP_TILE_LIB := $(TILE)/views/polecat_tile_ss.lib
TOP_LAYOUT := flow/top_settings.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB)

$(TOP)/%: export SDC_FILES := $(TOP_SDC)
$(TOP)/%: export TILE_LEF := $(TOP_TILE_LEF)
$(TOP)/%: export TILE_LIB := $(TOP_TILE_LIB)

.PHONY: floorplan-top power-grid-top place-top timing-top bump-sources-top check-top

floorplan-top: $(TOP)/floorplan.odb
power-grid-top: $(TOP)/power_grid.odb
place-top: $(TOP)/placed.odb
timing-top: $(TOP)/placed.odb
	@cat $(TOP)/reports/place_timing.txt
bump-sources-top: $(TOP)/bump_sources.toml
check-top: $(TOP)/reports/check_floorplan.txt
	@cat $<

$(TOP)/stamps/floorplan: $(TOP)/synth/polecat_mtp.v flow/top_floorplan.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call layout,polecat_mtp,flow/top_floorplan.tcl,$(TOP)/logs/floorplan.log)
	@cat $(TOP)/reports/floorplan.txt

$(TOP)/stamps/power_grid: $(TOP)/floorplan.odb flow/top_pdn.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/power_grid.odb: $(TOP)/stamps/power_grid
	$(call layout,polecat_mtp,flow/top_pdn.tcl,$(TOP)/logs/power_grid.log)

$(TOP)/stamps/place: $(TOP)/power_grid.odb flow/top_place.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/stamps/place
	$(call layout,polecat_mtp,flow/top_place.tcl,$(TOP)/logs/place.log)
	@head -3 $(TOP)/reports/place_timing.txt

# bump feed points
$(TOP)/stamps/bump_sources: $(TOP)/power_grid.odb scripts/bump_sources.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/bump_sources.toml: $(TOP)/stamps/bump_sources
	$(call layout,polecat_mtp,scripts/bump_sources.tcl,$(TOP)/logs/bump_sources.log)
	@tail -1 $(TOP)/logs/bump_sources.log

$(TOP)/stamps/check: $(TOP)/placed.odb scripts/check_top_floorplan.tcl $(TOP_LAYOUT) FORCE
	$(stamp)
$(TOP)/reports/check_floorplan.txt: export CHECK_DB := $(TOP)/placed.odb
$(TOP)/reports/check_floorplan.txt: $(TOP)/stamps/check
	$(call layout,polecat_mtp,scripts/check_top_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
	cp $(TOP)/logs/check_floorplan.log $@
