# RELEASE 1.1 ECO
# The change is a patch to a copy of the frozen sources. Its synthesis is compared with the routed top of release
# 1.0, and the layout stage edits that routed database. Release 1.0's own stages are not touched.
ECO_DIR := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_FROZEN := signoff/pcr_top.r1_1.frozen.toml
ECO_SOURCES := rtl tb model
ECO_SRC := $(ECO_DIR)/src
ECO_RTL = $(ECO_SRC)/rtl/pcr_pkg.sv $(filter-out $(ECO_SRC)/rtl/pcr_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
FROZEN_TOP := build/pcr_top
SLICE_VIEW_FILES := build/pcr_slice/views/pcr_slice.lef \
	$(foreach corner,slow typ fast,build/pcr_slice/views/pcr_slice_$(corner).lib)
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	build/pcr_slice/views/pcr_slice_slow.lib
ECO_ENV := LEVEL=pcr_top BUILD_DIR=$(ECO_DIR) BLOCKS=pcr_slice BLOCK_LIBS=build/pcr_slice/views/pcr_slice_slow.lib \
	QUEUE_DEPTH= FUNC_SDC=constraints/pcr_top.func.sdc

.PHONY: eco eco-source eco-synth eco-plan eco-final eco-gds eco-views

eco: eco-final eco-gds eco-views
eco-source: $(ECO_SRC)/patched.sha256
eco-synth: $(ECO_DIR)/synth/synth.v
eco-plan: $(ECO_DIR)/plan/plan.tcl
eco-final: $(ECO_DIR)/final/final.def
eco-gds: $(ECO_DIR)/final/final.gds
eco-views: $(ECO_DIR)/views/pcr_top.lef

# PATCHED COPY
$(ECO_DIR)/src.sha256: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f | sort)

$(ECO_SRC)/patched.sha256: $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > patched.sha256

# SYNTHESIS
# The frozen synthesis script on the patched RTL.
$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/patched.sha256 $(SLICE_VIEW_FILES) FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(ECO_SRC)/patched.sha256 constraints/pcr_top.func.sdc \
		build/pcr_slice/views/pcr_slice_slow.lib

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/inputs.sha256
	$(call run,$(ECO_ENV) SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" \
		$(call synthesize,$(ECO_DIR)/synth/synth.log),$(ECO_DIR)/synth/synth.log)

# COMPARISON WITH THE ROUTED TOP
$(ECO_DIR)/plan/inputs.sha256: $(ECO_DIR)/synth/synth.v $(FROZEN_TOP)/final/final.v FORCE
	@$(STAMP) $@ scripts/eco_diff.py $(ECO_DIR)/synth/synth.v $(FROZEN_TOP)/final/final.v \
		$(FROZEN_TOP)/synth/synth.v $(ECO_LIBERTY)

$(ECO_DIR)/plan/plan.tcl: $(ECO_DIR)/plan/inputs.sha256
	@mkdir -p $(ECO_DIR)/plan/proofs
	python3 scripts/eco_diff.py --routed $(FROZEN_TOP)/final/final.v --old-synth $(FROZEN_TOP)/synth/synth.v \
		--synth $(ECO_DIR)/synth/synth.v --liberty $(ECO_LIBERTY) \
		--skip-ports 'scan_out*' --work $(ECO_DIR)/plan/proofs --plan $(ECO_DIR)/plan/plan.json \
		--report $(ECO_DIR)/plan/report.txt --tcl $@ --frozen $(ECO_DIR)/plan/frozen.toml \
		> $(ECO_DIR)/plan/plan.log 2>&1 || { tail -n 20 $(ECO_DIR)/plan/plan.log; exit 1; }
	@cmp -s $(ECO_DIR)/plan/frozen.toml $(ECO_FROZEN) || { rm -f $@; \
		echo "$(ECO_FROZEN) differs from the plan: review and copy $(ECO_DIR)/plan/frozen.toml"; exit 1; }

# LAYOUT STAGE
# The routed and filled top of release 1.0, edited, legalized, routed again where it changed and repaired.
ECO_FINAL_FILES := $(addprefix $(ECO_DIR)/final/final.,odb def v spef)

$(ECO_DIR)/final/inputs.sha256: $(ECO_DIR)/plan/plan.tcl $(FROZEN_TOP)/final/final.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/stage.tcl flow/timing.tcl flow/top_clock.tcl flow/setup.tcl flow/report.tcl \
		flow/pcr_top.tcl scripts/scale_spef.py tools/tools.mk constraints/pcr_top.func.sdc $(ECO_DIR)/plan/plan.tcl \
		$(FROZEN_TOP)/final/final.odb $(FROZEN_TOP)/place/scan_chains.txt $(SLICE_VIEW_FILES)

$(ECO_FINAL_FILES) &: $(ECO_DIR)/final/inputs.sha256
	$(call run,$(ECO_ENV) ECO_PLAN=$(ECO_DIR)/plan/plan.tcl ECO_START=$(FROZEN_TOP)/final/final.odb \
		ECO_SCAN_START=$(FROZEN_TOP)/place/scan_chains.txt \
		$(call layout,flow/eco.tcl,$(ECO_DIR)/final/eco.log),$(ECO_DIR)/final/eco.log)

# GDS
$(ECO_DIR)/final/gds.sha256: $(ECO_DIR)/final/final.def FORCE
	@$(MAKE) --no-print-directory LEVEL=pcr_top eco-stream-stamp

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/gds.sha256
	@$(MAKE) --no-print-directory LEVEL=pcr_top eco-stream

.PHONY: eco-stream-stamp eco-stream
eco-stream-stamp:
	@$(STAMP) $(ECO_DIR)/final/gds.sha256 flow/gds.py tools/tools.mk $(ECO_DIR)/final/final.def $(STREAM_LEFS) \
		$(STREAM_LAYOUTS) $(STREAM_TECH) $(STREAM_MAP)

eco-stream:
	$(call run,$(call stream,$(ECO_DIR)/final/final.def,$(ECO_DIR)/final/final.gds,$(ECO_DIR)/final/gds.log),$(ECO_DIR)/final/gds.log)

# HAND-OFF VIEWS
$(ECO_DIR)/views/inputs.sha256: $(ECO_DIR)/final/final.odb FORCE
	@$(STAMP) $@ flow/setup.tcl flow/pcr_top.tcl flow/timing.tcl flow/views.tcl tools/tools.mk \
		constraints/pcr_top.func.sdc $(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.spef

$(ECO_DIR)/views/pcr_top.lef: $(ECO_DIR)/views/inputs.sha256
	$(call run,$(ECO_ENV) VIEWS_TARGET=eco-views CORNER=slow $(call layout,flow/views.tcl,$(ECO_DIR)/views/slow.log),$(ECO_DIR)/views/slow.log)
	$(call run,$(ECO_ENV) VIEWS_TARGET=eco-views CORNER=typ $(call layout,flow/views.tcl,$(ECO_DIR)/views/typ.log),$(ECO_DIR)/views/typ.log)
	$(call run,$(ECO_ENV) VIEWS_TARGET=eco-views CORNER=fast $(call layout,flow/views.tcl,$(ECO_DIR)/views/fast.log),$(ECO_DIR)/views/fast.log)

# FROZEN INPUTS
# Release 1.0 is built by its own rules, which leave what is up to date as it is.
ifneq ($(LEVEL),pcr_top)
$(FROZEN_TOP)/final/final.odb $(FROZEN_TOP)/final/final.v $(FROZEN_TOP)/synth/synth.v \
$(FROZEN_TOP)/place/scan_chains.txt &: FORCE
	@$(MAKE) --no-print-directory NUM=$(NUM) final-top
endif
ifeq ($(LEVEL),pcr_slice)
$(wordlist 2,4,$(SLICE_VIEW_FILES)): build/pcr_slice/views/pcr_slice.lef
endif

# CASES AND MODEL
# The patched generator writes every case again, and each must equal the committed file: the release 1.0 cases
# unchanged and the release 1.1 ones (apb_alarm) as committed. Then the patched model's own tests.
.PHONY: eco-cases
eco-cases: $(ECO_SRC)/patched.sha256
	@rm -rf $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@count=0; for file in $(ECO_SRC)/tests/cases/*.hex; do \
		count=$$((count + 1)); \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "FAIL eco-cases: $$(basename $$file) differs"; exit 1; }; \
	done; \
	test $$count -gt 0 || { echo "FAIL eco-cases: the generator wrote no case"; exit 1; }; \
	echo "eco-cases: $$count cases equal the committed ones"
	python3 -m pytest -q $(ECO_SRC)/model

# PICTURE
$(ECO_DIR)/final/final.png: $(ECO_DIR)/final/final.def flow/route_image.tcl
	$(call run,$(ECO_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ $(call picture,flow/route_image.tcl,$(ECO_DIR)/final/image.log),$(ECO_DIR)/final/image.log)

eco: $(ECO_DIR)/final/final.png
