# Tile power by class, unit, drive, flavour and cause, with clock gating
# candidates and the clock tree, from the stage databases, sign-off's power
# table of every instance and its activity annotation. TILE_SPLIT_DIR can name
# another build's stage databases, such as a release build's, and TILE_SPLIT_FINAL
# the database that sign-off read, so the split runs every time. The classes
# must add up to the power in TILE_POWER_REPORT, which can be set empty.
TILE_SPLIT_DIR ?= $(TILE)
TILE_SPLIT_FINAL ?= $(TILE)/final.odb
TILE_POWER_TSV ?= $(BUILD)/signoff/polecat_tile/power/instances.tsv
TILE_ACTIVITY ?= $(BUILD)/signoff/polecat_tile/activity/activity.tcl
TILE_POWER_REPORT ?= $(BUILD)/signoff/polecat_tile/report.json
TILE_SPLIT_REPORT ?= $(TILE)/reports/tile_split.txt
TILE_SPLIT_STAGES := floorplan scan power_grid taps spares global_place scan_stitch placed clock_tree post_cts \
  global_route route eco

.PHONY: tile-split
tile-split: $(TILE_SPLIT_REPORT)
	@cat $<
$(TILE_SPLIT_REPORT): export SPLIT_DBS := $(foreach stage,$(TILE_SPLIT_STAGES),$(TILE_SPLIT_DIR)/$(stage).odb) \
  $(TILE_SPLIT_FINAL)
$(TILE_SPLIT_REPORT): export SPLIT_CELLS := $(TILE)/reports/tile_split_cells.txt
$(TILE_SPLIT_REPORT): $(TILE_SPLIT_FINAL) scripts/tile_cell_split.tcl scripts/tile_split.py $(TILE_POWER_TSV) \
  $(TILE_ACTIVITY) FORCE
	@mkdir -p $(dir $@)
	rm -f $@ $(TILE)/reports/tile_split_cells.txt
	$(call layout,polecat_tile,scripts/tile_cell_split.tcl,$(TILE)/logs/tile_split.log)
	python3 scripts/tile_split.py $(TILE)/reports/tile_split_cells.txt $(TILE_SPLIT_DIR)/synth/reports/synth_summary.txt \
	  $(TILE_POWER_TSV) $(TILE_ACTIVITY) $(if $(TILE_POWER_REPORT),--report $(TILE_POWER_REPORT)) > $@
