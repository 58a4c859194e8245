# Included by the Makefile, whose BUILD, TILE, TOP and stamp it uses.

# Release 1.3 is rebuilt by its own commit for two things only: its routed
# designs, where both levels' frozen checks start, and its streams, with which
# the masks are compared. Its streams must come out as released, by their digests
# without time stamps (flow/release_1_3.digest, written by scripts/gds_digest.py
# from the release run's streams).
RELEASE_COMMIT := b1f7481
RELEASE_THREADS := 4
RELEASE := $(BUILD)/release_1_3
RELEASE_TILE := $(RELEASE)/build/polecat_tile
RELEASE_TOP := $(RELEASE)/build/polecat_mtp

.PHONY: release-1-3

release-1-3: $(RELEASE)/checked

# The release's make starts from a clean environment, so no variable of this
# make can reach it, and in a clone, since it takes release 1.1 from its own
# history.
$(BUILD)/stamps/release_1_3: flow/release_1_3.mk flow/release_1_3.digest scripts/gds_digest.py FORCE
	$(stamp)
$(RELEASE)/checked: $(BUILD)/stamps/release_1_3
	rm -rf $(RELEASE)
	git clone -q --no-checkout . $(RELEASE)
	git -C $(RELEASE) checkout -q $(RELEASE_COMMIT)
	start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp LANG=C.UTF-8 \
	  make -C $(RELEASE) THREADS=$(RELEASE_THREADS) all > $(RELEASE)/make.log 2>&1 \
	  || { tail -30 $(RELEASE)/make.log; exit 1; }; \
	echo "$(RELEASE)/make.log $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
	cd $(RELEASE)/build && python3 $(CURDIR)/scripts/gds_digest.py polecat_tile/final.gds polecat_mtp/final.gds \
	  | diff $(CURDIR)/flow/release_1_3.digest - \
	  || { echo "release 1.3: the rebuilt streams differ from the released ones"; exit 1; }
	@echo "release 1.3: rebuilt from $(RELEASE_COMMIT), streams as released"
	touch $@

$(RELEASE_TILE)/final.def $(RELEASE_TILE)/views/polecat_tile.lef $(RELEASE_TILE)/final.gds \
  $(RELEASE_TOP)/final.def $(RELEASE_TOP)/views/polecat_mtp.lef $(RELEASE_TOP)/final.gds: $(RELEASE)/checked
	@test -s $@

# the routed designs where the frozen checks start
$(TILE)/release_1_3.def: $(RELEASE_TILE)/final.def
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/release_1_3.def: $(RELEASE_TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@
