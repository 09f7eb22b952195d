LEVEL ?= pcr_slice
NUM ?= 4
QUEUE_DEPTH ?=

# A level is one layout of an RTL module: the square-outline derivative lays out the same modules again.
DESIGN := $(patsubst %_square,%,$(LEVEL))
BUILD_DIR := build/$(LEVEL)
FUNC_SDC := constraints/$(DESIGN).func.sdc
ifeq ($(DESIGN),pcr_slice)
RTL_FILES := rtl/pcr_pkg.sv $(sort $(wildcard rtl/pcr_slice*.sv)) rtl/pcr_sram_1p_512x64.sv \
	rtl/pcr_clock_gate.sv rtl/pcr_sync.sv rtl/pcr_reset_sync.sv
else
RTL_FILES := rtl/pcr_pkg.sv $(filter-out rtl/pcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_DIR := $(BUILD_DIR)/synth$(if $(QUEUE_DEPTH),_depth$(QUEUE_DEPTH))

ifeq ($(DESIGN),pcr_top)
BLOCKS := pcr_slice
BLOCK_LEVEL := $(patsubst pcr_top%,pcr_slice%,$(LEVEL))
BLOCK_LEFS := build/$(BLOCK_LEVEL)/views/$(BLOCK_LEVEL).lef
BLOCK_LIBS := build/$(BLOCK_LEVEL)/views/$(BLOCK_LEVEL)_slow.lib
BLOCK_VIEWS := $(BLOCK_LEFS) $(foreach corner,slow typ fast,build/$(BLOCK_LEVEL)/views/$(BLOCK_LEVEL)_$(corner).lib) \
	build/$(BLOCK_LEVEL)/views/$(BLOCK_LEVEL)_slow.clock
else
BLOCKS :=
BLOCK_LEVEL :=
BLOCK_LEFS :=
BLOCK_LIBS :=
BLOCK_VIEWS :=
endif

export LEVEL DESIGN NUM QUEUE_DEPTH BUILD_DIR SYNTH_DIR FUNC_SDC RTL_FILES BLOCKS BLOCK_LEVEL BLOCK_LIBS

include tools/tools.mk

STAMP := flow/stamp.sh
FLOW_COMMON := flow/setup.tcl flow/report.tcl $(sort flow/$(LEVEL).tcl flow/$(DESIGN).tcl) tools/tools.mk

# Runs a tool, keeps its log and run time, and shows the end of the log when it fails.
define run
@mkdir -p $(dir $(2))
@echo "$(LEVEL): $(notdir $(basename $(2)))"
@start=$$(date +%s); \
$(1) || { tail -n 30 $(2); exit 1; }; \
echo "$$(( $$(date +%s) - start )) s" > $(basename $(2)).time
endef

.PHONY: synth floorplan place abstract synth-slice synth-top floorplan-slice floorplan-top \
	place-slice place-top abstract-slice queue-depths versions clean-level FORCE \
	cts route final gds views cts-slice route-slice final-slice gds-slice views-slice \
	cts-top route-top final-top gds-top views-top synth-slice-square floorplan-slice-square place-slice-square \
	cts-slice-square route-slice-square final-slice-square gds-slice-square views-slice-square synth-top-square \
	floorplan-top-square place-top-square cts-top-square route-top-square final-top-square gds-top-square views-top-square

synth: $(SYNTH_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
place: $(BUILD_DIR)/place/place.def $(BUILD_DIR)/place/place.png
abstract: $(BUILD_DIR)/abstract/$(LEVEL).lef

cts: $(BUILD_DIR)/cts/cts.odb
route: $(BUILD_DIR)/route/route.odb
final: $(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/final.png
gds: $(BUILD_DIR)/final/final.gds
views: $(BUILD_DIR)/views/$(LEVEL).lef

synth-slice floorplan-slice place-slice abstract-slice cts-slice route-slice final-slice gds-slice views-slice:
	$(MAKE) LEVEL=pcr_slice $(subst -slice,,$@)
synth-top floorplan-top place-top cts-top route-top final-top gds-top views-top:
	$(MAKE) LEVEL=pcr_top $(subst -top,,$@)
synth-slice-square floorplan-slice-square place-slice-square cts-slice-square route-slice-square \
final-slice-square gds-slice-square views-slice-square:
	$(MAKE) LEVEL=pcr_slice_square $(subst -slice-square,,$@)
synth-top-square floorplan-top-square place-top-square cts-top-square route-top-square final-top-square \
gds-top-square views-top-square:
	$(MAKE) LEVEL=pcr_top_square $(subst -top-square,,$@)

# Cell counts of the slice at the accepted queue depths, in folders of their own.
queue-depths:
	for depth in 8 16 24; do $(MAKE) LEVEL=pcr_slice QUEUE_DEPTH=$$depth synth || exit 1; done
	grep -H "cells$$" build/pcr_slice/synth_depth*/cells.rpt

# HARDENED BLOCKS
ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=$(BLOCK_LEVEL) views
endif

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(RTL_FILES) $(FUNC_SDC) $(BLOCK_LIBS) -- \
		level=$(DESIGN) queue_depth=$(QUEUE_DEPTH) blocks=$(BLOCKS)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call run,$(call synthesize,$(SYNTH_DIR)/synth.log),$(SYNTH_DIR)/synth.log)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan.tcl $(sort flow/$(DESIGN:pcr_%=%)_floorplan.tcl $(wildcard flow/$(LEVEL:pcr_%=%)_floorplan.tcl)) \
	$(wildcard flow/$(LEVEL:pcr_%=%)_fences.tcl) \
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

# CLOCK TREE
# From here on every stage reads the slow and fast corners together and the constraints with the tree built.
STAGE_SCRIPTS := flow/stage.tcl flow/timing.tcl

# The top builds its own core clock trunk and reads the slice's views at every corner, so it has stage scripts
# of its own. The first script of each list is the one that runs.
ifeq ($(DESIGN),pcr_top)
CTS_SCRIPTS := flow/top_cts.tcl flow/top_trunk.tcl flow/top_clock.tcl
ROUTE_SCRIPTS := flow/top_route.tcl flow/top_clock.tcl flow/routed_eco.tcl scripts/scale_spef.py
FINISH_SCRIPTS := flow/top_finish.tcl flow/top_clock.tcl
else
CTS_SCRIPTS := flow/cts.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/routed_eco.tcl $(ROUTED_REPAIR)
FINISH_SCRIPTS := flow/finish.tcl
endif

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/place.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(STAGE_SCRIPTS) $(CTS_SCRIPTS) $(FUNC_SDC) $(BUILD_DIR)/place/place.odb $(BLOCK_VIEWS)

$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run,$(call layout,$(firstword $(CTS_SCRIPTS)),$(BUILD_DIR)/cts/cts.log),$(BUILD_DIR)/cts/cts.log)

# ROUTING
$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/cts/cts.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(STAGE_SCRIPTS) $(ROUTE_SCRIPTS) $(FUNC_SDC) $(BUILD_DIR)/cts/cts.odb $(BLOCK_VIEWS)

$(BUILD_DIR)/route/route.odb: $(BUILD_DIR)/route/inputs.sha256
	$(call run,$(call layout,$(firstword $(ROUTE_SCRIPTS)),$(BUILD_DIR)/route/route.log),$(BUILD_DIR)/route/route.log)

# FILL AND FINAL OUTPUTS
FINAL_FILES := $(addprefix $(BUILD_DIR)/final/final.,odb def v spef)

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/route/route.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(STAGE_SCRIPTS) $(FINISH_SCRIPTS) $(FUNC_SDC) $(BUILD_DIR)/route/route.odb $(BLOCK_VIEWS)

$(FINAL_FILES) &: $(BUILD_DIR)/final/inputs.sha256
	$(call run,$(call layout,$(firstword $(FINISH_SCRIPTS)),$(BUILD_DIR)/final/finish.log),$(BUILD_DIR)/final/finish.log)

$(BUILD_DIR)/final/final.png: $(BUILD_DIR)/final/final.def flow/route_image.tcl
	$(call run,IMAGE_DEF=$< IMAGE_PNG=$@ $(call picture,flow/route_image.tcl,$(BUILD_DIR)/final/image.log),$(BUILD_DIR)/final/image.log)

# GDS
# The routed DEF with the kit's cell and memory layouts; the memory names come from the level's settings.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES := $(shell sed -n 's/^set memories {\(.*\)}.*/\1/p' flow/$(DESIGN).tcl)
STREAM_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lef/$(memory).lef) $(BLOCK_LEFS)
STREAM_LAYOUTS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/gds/$(memory).gds) \
	$(foreach block,$(BLOCK_LEVEL),build/$(block)/final/final.gds)
STREAM_TECH := $(KIT_PLATFORM)/sg13g2.lyt
STREAM_MAP := $(KIT_PLATFORM)/sg13g2.map

$(BUILD_DIR)/final/gds.sha256: $(BUILD_DIR)/final/final.def FORCE
	@$(STAMP) $@ flow/gds.py tools/tools.mk $(BUILD_DIR)/final/final.def $(STREAM_LEFS) $(STREAM_LAYOUTS) \
		$(STREAM_TECH) $(STREAM_MAP)

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/gds.sha256
	$(call run,$(call stream,$(BUILD_DIR)/final/final.def,$@,$(BUILD_DIR)/final/gds.log),$(BUILD_DIR)/final/gds.log)

# HAND-OFF VIEWS
# Layout, timing and parasitic views of the routed block, one session per corner.
$(BUILD_DIR)/views/inputs.sha256: $(BUILD_DIR)/final/final.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/timing.tcl flow/views.tcl scripts/scale_spef.py $(FUNC_SDC) $(BUILD_DIR)/final/final.odb \
		$(BUILD_DIR)/final/final.spef

$(BUILD_DIR)/views/$(LEVEL).lef: $(BUILD_DIR)/views/inputs.sha256
	$(call run,CORNER=slow $(call layout,flow/views.tcl,$(BUILD_DIR)/views/slow.log),$(BUILD_DIR)/views/slow.log)
	$(call run,CORNER=typ $(call layout,flow/views.tcl,$(BUILD_DIR)/views/typ.log),$(BUILD_DIR)/views/typ.log)
	$(call run,CORNER=fast $(call layout,flow/views.tcl,$(BUILD_DIR)/views/fast.log),$(BUILD_DIR)/views/fast.log)

# SIGN-OFF
# Both levels from synthesis to GDS and their hand-off views, then one whole sign-off run at a time, then the
# project's own checks. Every part runs even after a failure, and the summary names what failed.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff
SIGNOFF_LEVELS := pcr_slice pcr_top pcr_slice_square pcr_top_square

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@: > $(SIGNOFF_DIR)/summary.txt
	@$(MAKE) --no-print-directory NUM=$(SIGNOFF_CORES) views-slice gds-slice gds-top final-top views-top \
		views-slice-square gds-slice-square gds-top-square final-top-square views-top-square \
		|| { echo "layout: FAILED" >> $(SIGNOFF_DIR)/summary.txt; cat $(SIGNOFF_DIR)/summary.txt; exit 1; }
	@for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$$level.log 2>&1; \
		echo "$$level: $$(tail -n 1 $(SIGNOFF_DIR)/$$level.log)" >> $(SIGNOFF_DIR)/summary.txt; \
	done
	@for pair in pcr_slice:pcr_top pcr_slice_square:pcr_top_square; do \
		slice=$${pair%%:*}; top=$${pair#*:}; \
		for check in $(CHECK_TARGETS); do \
			if $(MAKE) --no-print-directory SLICE_LEVEL=$$slice TOP_LEVEL=$$top $$check > $(SIGNOFF_DIR)/$$top.$$check.log 2>&1; \
			then echo "$$top $$check: PASS" >> $(SIGNOFF_DIR)/summary.txt; \
			else echo "$$top $$check: FAIL ($$(grep -E '^(FAIL|NOT RUN)' $(SIGNOFF_DIR)/$$top.$$check.log | head -n 1))" >> $(SIGNOFF_DIR)/summary.txt; fi; \
		done; \
	done
	@cat $(SIGNOFF_DIR)/summary.txt
	@! grep -qv -e ': SIGNOFF PASS' -e ': PASS$$' $(SIGNOFF_DIR)/summary.txt

versions:
	$(tool_versions)

# TEST CASES
# The generator writes the cases of each core period again in a folder of its own. Every file it writes must
# equal the committed one, and every committed file must have been written.
CASES_DIR := build/cases
CASE_SETS := 8.333:120mhz:tests/cases 7.5:133mhz:tests/cases/133mhz
.PHONY: cases
cases:
	@rm -rf $(CASES_DIR)
	@mkdir -p $(CASES_DIR)
	@for set in $(CASE_SETS); do \
		period=$${set%%:*}; rest=$${set#*:}; name=$${rest%%:*}; committed=$${rest#*:}; \
		echo "python3 -B model/gen_cases.py --period-ns $$period --out $(CASES_DIR)/$$name"; \
		python3 -B model/gen_cases.py --period-ns $$period --out $(CASES_DIR)/$$name > $(CASES_DIR)/$$name.log \
			|| { echo "FAIL cases: the generator stopped at $$period ns, see $(CASES_DIR)/$$name.log"; exit 1; }; \
		count=0; \
		for file in $(CASES_DIR)/$$name/*.hex; do \
			test -f $$file || continue; \
			count=$$((count + 1)); \
			cmp -s $$file $$committed/$$(basename $$file) || { echo "FAIL cases: $$committed/$$(basename $$file) differs"; exit 1; }; \
		done; \
		test $$count -gt 0 || { echo "FAIL cases: the generator wrote no case at $$period ns"; exit 1; }; \
		for file in $$committed/*.hex; do \
			test -f $(CASES_DIR)/$$name/$$(basename $$file) || { echo "FAIL cases: $$file was not written"; exit 1; }; \
		done; \
		echo "cases: $$count files at $$period ns equal those in $$committed"; \
	done

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:

include ci.mk
include checks.mk
include pictures.mk
include reports.mk
