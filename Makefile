LEVEL ?= pcr_slice
NUM ?= 4
QUEUE_DEPTH ?=

BUILD_DIR := build/$(LEVEL)
FUNC_SDC := constraints/$(LEVEL).func.sdc
ifeq ($(LEVEL),pcr_slice)
RTL_FILES := rtl/pcr_pkg.sv $(sort $(wildcard rtl/pcr_slice*.sv)) rtl/pcr_sram_1p_512x64.sv \
	rtl/pcr_clock_gate.sv rtl/pcr_sync.sv rtl/pcr_reset_sync.sv
else
RTL_FILES := rtl/pcr_pkg.sv $(filter-out rtl/pcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_DIR := $(BUILD_DIR)/synth$(if $(QUEUE_DEPTH),_depth$(QUEUE_DEPTH))

ifeq ($(LEVEL),pcr_top)
BLOCKS := pcr_slice
BLOCK_LEFS := build/pcr_slice/abstract/pcr_slice.lef
BLOCK_LIBS := build/pcr_slice/abstract/pcr_slice_slow.lib
BLOCK_VIEWS := $(BLOCK_LEFS) $(foreach corner,slow typ fast,build/pcr_slice/abstract/pcr_slice_$(corner).lib)
else
BLOCKS :=
BLOCK_LEFS :=
BLOCK_LIBS :=
BLOCK_VIEWS :=
endif

export LEVEL NUM QUEUE_DEPTH BUILD_DIR SYNTH_DIR FUNC_SDC RTL_FILES BLOCKS BLOCK_LIBS

include tools/tools.mk

STAMP := flow/stamp.sh
FLOW_COMMON := flow/setup.tcl flow/report.tcl flow/$(LEVEL).tcl tools/tools.mk

# Runs a tool, keeps its log and run time, and shows the end of the log when it fails.
define run
@mkdir -p $(dir $(2))
@echo "$(LEVEL): $(notdir $(basename $(2)))"
@start=$$(date +%s); \
$(1) || { tail -n 30 $(2); exit 1; }; \
echo "$$(( $$(date +%s) - start )) s" > $(basename $(2)).time
endef

.PHONY: synth floorplan place abstract synth-slice synth-top floorplan-slice floorplan-top \
	place-slice place-top abstract-slice queue-depths versions clean-level FORCE

synth: $(SYNTH_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
place: $(BUILD_DIR)/place/place.def $(BUILD_DIR)/place/place.png
abstract: $(BUILD_DIR)/abstract/$(LEVEL).lef

synth-slice floorplan-slice place-slice abstract-slice:
	$(MAKE) LEVEL=pcr_slice $(subst -slice,,$@)
synth-top floorplan-top place-top:
	$(MAKE) LEVEL=pcr_top $(subst -top,,$@)

# Cell counts of the slice at the accepted queue depths, in folders of their own.
queue-depths:
	for depth in 8 16 24; do $(MAKE) LEVEL=pcr_slice QUEUE_DEPTH=$$depth synth || exit 1; done
	grep -H "cells$$" build/pcr_slice/synth_depth*/cells.rpt

# HARDENED BLOCKS
ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=pcr_slice abstract
endif

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(RTL_FILES) $(FUNC_SDC) $(BLOCK_LIBS) -- \
		level=$(LEVEL) queue_depth=$(QUEUE_DEPTH) blocks=$(BLOCKS)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call run,$(call synthesize,$(SYNTH_DIR)/synth.log),$(SYNTH_DIR)/synth.log)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/$(LEVEL:pcr_%=%)_floorplan.tcl \
	flow/scan_replace.tcl flow/pdn.tcl

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/synth.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) $(BUILD_DIR)/synth/synth.v $(BLOCK_VIEWS)

$(BUILD_DIR)/floorplan/floorplan.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run,$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log),$(BUILD_DIR)/floorplan/floorplan.log)

# PLACEMENT
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) \
		$(BUILD_DIR)/floorplan/floorplan.odb $(BLOCK_VIEWS)

$(BUILD_DIR)/place/place.odb $(BUILD_DIR)/place/place.def &: $(BUILD_DIR)/place/inputs.sha256
	$(call run,$(call layout,flow/place.tcl,$(BUILD_DIR)/place/place.log),$(BUILD_DIR)/place/place.log)

$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.def flow/image.tcl
	$(call run,IMAGE_DEF=$< IMAGE_PNG=$@ $(call picture,flow/image.tcl,$(BUILD_DIR)/place/image.log),$(BUILD_DIR)/place/image.log)

# ABSTRACT
# Layout and timing views of the placed block for the level above, one session per corner.
$(BUILD_DIR)/abstract/inputs.sha256: $(BUILD_DIR)/place/place.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/abstract.tcl $(FUNC_SDC) $(BUILD_DIR)/place/place.odb

$(BUILD_DIR)/abstract/$(LEVEL).lef: $(BUILD_DIR)/abstract/inputs.sha256
	$(call run,CORNER=slow $(call layout,flow/abstract.tcl,$(BUILD_DIR)/abstract/slow.log),$(BUILD_DIR)/abstract/slow.log)
	$(call run,CORNER=typ $(call layout,flow/abstract.tcl,$(BUILD_DIR)/abstract/typ.log),$(BUILD_DIR)/abstract/typ.log)
	$(call run,CORNER=fast $(call layout,flow/abstract.tcl,$(BUILD_DIR)/abstract/fast.log),$(BUILD_DIR)/abstract/fast.log)

versions:
	$(tool_versions)

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:
