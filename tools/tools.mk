THREADS ?= 4

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1)

# $(call synthesize,design,output folder,files,black boxes,resets,constraints)
define synthesize
	@mkdir -p $(2)
	start=$$(date +%s); \
	DESIGN=$(1) OUT_DIR=$(2) RTL_DIR=rtl RTL_FILES="$(3)" BLACKBOXES="$(4)" RESETS="$(5)" \
	  SDC_FILES="$(6)" THREADS=$(THREADS) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }; \
	echo "$(2)/synth.log $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
	@grep -h "\\[FLOW-040\\]" $(2)/synth.log
endef

# $(call layout,level,script,log)
define layout
	@mkdir -p $(dir $(3)) $(BUILD)/$(1)/reports
	start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	  laypnr -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
endef
