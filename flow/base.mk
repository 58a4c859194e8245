# Included by the Makefile, whose BUILD, TILE, TOP and stamp it uses.

# Release 1.2 is a metal-only change on the layout of release 1.1. That
# layout is rebuilt here by its own commit's flow, and its streams must come
# out exactly as they were released, or no metal-only change can be made on it.
BASE_COMMIT := 69901fb122bef44c657cfa3416e9ac48631d52d6
BASE_THREADS := 4
BASE := $(BUILD)/base
BASE_TILE := $(BASE)/build/polecat_tile
BASE_TOP := $(BASE)/build/polecat_mtp

.PHONY: base check-base

base: $(BASE)/checked

# The base's make starts from a clean environment, so no variable of this
# make can reach it.
$(BUILD)/stamps/base: flow/base.mk flow/base.sha256 flow/base.gds_digest scripts/gds_digest.py FORCE
	$(stamp)
$(BASE)/checked: $(BUILD)/stamps/base
	rm -rf $(BASE)
	@mkdir -p $(BASE)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE)
	start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp LANG=C.UTF-8 \
	  make -C $(BASE) THREADS=$(BASE_THREADS) all bump-sources-top > $(BASE)/make.log 2>&1 \
	  || { tail -30 $(BASE)/make.log; exit 1; }; \
	echo "$(BASE)/make.log $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
	cd $(BASE)/build && sha256sum --strict -c $(CURDIR)/flow/base.sha256
	cd $(BASE)/build && python3 $(CURDIR)/scripts/gds_digest.py polecat_tile/final.gds polecat_mtp/final.gds \
	  | diff $(CURDIR)/flow/base.gds_digest - \
	  || { echo "base: the rebuilt streams differ from release 1.1's"; exit 1; }
	@echo "base: release 1.1 rebuilt from $(BASE_COMMIT), streams as released"
	touch $@

$(BASE_TILE)/final.odb $(BASE_TILE)/final.def $(BASE_TILE)/reports/scan_chains.txt \
  $(BASE_TILE)/reports/check_floorplan.txt $(BASE_TILE)/final.gds \
  $(BASE_TOP)/final.odb $(BASE_TOP)/final.def $(BASE_TOP)/views/polecat_mtp.v $(BASE_TOP)/reports/scan_chains.txt: \
  $(BASE)/checked
	@test -s $@

# The patch leaves every cell where it stands, so the tile's floorplan check
# of the base, made by its own flow on its placed database, holds for the
# release.
check-base: $(BASE_TILE)/reports/check_floorplan.txt
	@tail -1 $(BASE_TILE)/reports/check_floorplan.txt
	@grep -qx "check_floorplan: all checks passed" $(BASE_TILE)/reports/check_floorplan.txt \
	  || { echo "check-base: the tile's floorplan check did not pass"; exit 1; }

# the base's routed tile and its stitching report, for the patch
$(TILE)/stamps/base: $(BASE_TILE)/final.odb $(BASE_TILE)/final.def $(BASE_TILE)/reports/scan_chains.txt FORCE
	$(stamp)
$(TILE)/base.odb: $(TILE)/stamps/base
	@mkdir -p $(TILE)/reports $(TILE)/logs
	cp $(BASE_TILE)/final.odb $@
	cp $(BASE_TILE)/final.def $(TILE)/base.def
	cp $(BASE_TILE)/final.gds $(TILE)/base.gds
	cp $(BASE_TILE)/reports/scan_chains.txt $(TILE)/reports/scan_chains.txt

# Release 1.2's top, which is the base's: its netlist is where the top's
# frozen check starts, and its stream, made again with the tile of this
# release, is what the block's masks are compared with.
$(TOP)/stamps/release_1_2: $(BASE_TOP)/views/polecat_mtp.v $(BASE_TOP)/final.def $(TILE)/final.gds \
  flow/top_stream_gds.py $(TOP_TILE_LEF) FORCE
	$(stamp)
$(TOP)/base.v: $(TOP)/stamps/release_1_2
	@mkdir -p $(TOP)/logs
	cp $(BASE_TOP)/views/polecat_mtp.v $@
$(TOP)/release_1_2.gds: $(TOP)/stamps/release_1_2
	@mkdir -p $(TOP)/logs
	klayout -zz -r flow/top_stream_gds.py -rd top=polecat_mtp -rd def_file=$(BASE_TOP)/final.def \
	  -rd block=polecat_tile -rd block_gds=$(TILE)/final.gds -rd block_lef=$(TOP_TILE_LEF) \
	  -rd out_file=$@ > $(TOP)/logs/stream_release_1_2.log 2>&1 \
	  || { tail -20 $(TOP)/logs/stream_release_1_2.log; exit 1; }
