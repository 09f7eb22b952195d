.PHONY: paths paths-slice paths-top

# WORST PATHS
# The five worst setup and hold paths of the routed level in each mode and corner, one session each, timed as in
# the flow's final reports. They read what the flow left in build/ and start no flow step.
PATH_DIR ?= $(BUILD_DIR)/reports
PATH_PARTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(PATH_DIR)/paths.$(mode).$(corner).txt))

paths: $(PATH_DIR)/worst_paths.txt

paths-slice paths-top:
	$(MAKE) LEVEL=pcr_$(subst paths-,,$@) paths

$(PATH_DIR)/paths.%.txt: FORCE
	@for file in $(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/final.spef scripts/scale_spef.py $(BLOCK_VIEWS); do \
		test -f $$file || { echo "FAIL paths: $$file is missing"; exit 1; }; \
	done
	$(call run,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) PATHS_FILE=$@ \
		$(call layout,flow/worst_paths.tcl,$(PATH_DIR)/paths.$*.log),$(PATH_DIR)/paths.$*.log)

$(PATH_DIR)/worst_paths.txt: $(PATH_PARTS)
	{ echo "Worst paths of $(LEVEL), written by make paths-$(LEVEL:pcr_%=%) (flow/worst_paths.tcl) at commit $$(git rev-parse --short HEAD)."; \
	echo "Timed as sign-off times the routes: the nominal extraction with 12% more capacitance at the slow corner and 12% less at the fast one."; \
	cat $^; } > $@

# FAILING ENDPOINTS BY CLASS
# Every failing endpoint of the routed level in each mode and corner, grouped by the part of the design that it
# belongs to, with the worst path of each class and where its time goes. SIGNOFF_PARASITICS may name the
# parasitics folder of a sign-off run, whose own extraction is then read.
SIGNOFF_PARASITICS ?=
CLASSES_SLACK_MAX ?=
export CLASSES_SLACK_MAX
CLASSES_TITLE = $(if $(CLASSES_SLACK_MAX),Endpoints under $(CLASSES_SLACK_MAX) ns of slack,Failing endpoints)
SIGNOFF_CORNER_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C
CLASS_PARTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(PATH_DIR)/classes.$(mode).$(corner).txt))

.PHONY: classes classes-slice classes-top
classes: $(PATH_DIR)/endpoint_classes.txt

classes-slice classes-top:
	$(MAKE) LEVEL=pcr_$(subst classes-,,$@) classes

$(PATH_DIR)/classes.%.txt: FORCE
	@for file in $(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/final.spef scripts/scale_spef.py $(BLOCK_VIEWS); do \
		test -f $$file || { echo "FAIL classes: $$file is missing"; exit 1; }; \
	done
	$(call run,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) CLASSES_FILE=$@ \
		CLASSES_SPEF=$(if $(SIGNOFF_PARASITICS),$(SIGNOFF_PARASITICS)/$(patsubst $(subst .,,$(suffix $*)):%,%,$(filter $(subst .,,$(suffix $*)):%,$(SIGNOFF_CORNER_NAMES))).spef) \
		$(call layout,flow/speed_classes.tcl,$(PATH_DIR)/classes.$*.log),$(PATH_DIR)/classes.$*.log)

$(PATH_DIR)/endpoint_classes.txt: $(CLASS_PARTS)
	{ echo "$(CLASSES_TITLE) of $(LEVEL) by class, written by make LEVEL=$(LEVEL) classes$(if $(CLASSES_SLACK_MAX), CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX)) (flow/speed_classes.tcl) at commit $$(git rev-parse --short HEAD)."; \
	echo "$(if $(SIGNOFF_PARASITICS),Timed on the parasitics that a sign-off run extracted,Timed on the flow's extraction with 12% more capacitance at the slow corner and 12% less at the fast one, as sign-off scales its own)."; \
	cat $^; } > $@

# The same classes flat: the top and all four slice copies in one session, as in check-flat-timing.
FLAT_CLASS_DIR := build/pcr_top/reports/flat_classes

define flat_classes_mode
LEVEL=pcr_top BUILD_DIR=build/pcr_top CHECK_MODE=$(1) CHECK_SDC=constraints/pcr_top.$(1).sdc \
	CHECK_REPORT=$(FLAT_CLASS_DIR)/$(1).txt CHECK_SLICE_NETLIST=build/pcr_slice/final/final.v \
	CHECK_TOP_NETLIST=build/pcr_top/final/final.v CHECK_TOP_SPEF=build/pcr_top/final/final.spef \
	CHECK_SLICE_SPEF=build/pcr_slice/final/final.spef \
	$(call layout,flow/flat_classes.tcl,$(FLAT_CLASS_DIR)/$(1).log) \
	|| { tail -n 20 $(FLAT_CLASS_DIR)/$(1).log; echo "FAIL classes-flat: the $(1) mode did not run"; exit 1; }
endef

.PHONY: classes-flat
classes-flat:
	@mkdir -p $(FLAT_CLASS_DIR)
	$(call flat_classes_mode,func)
	$(call flat_classes_mode,shift)
	{ echo "Failing endpoints of the flat design by class, written by make classes-flat (flow/flat_classes.tcl) at commit $$(git rev-parse --short HEAD)."; \
	echo "Timed on the flow's extraction of each level with 12% more capacitance at the slow corner and 12% less at the fast one."; \
	cat $(FLAT_CLASS_DIR)/func.txt $(FLAT_CLASS_DIR)/shift.txt; } > $(FLAT_CLASS_DIR)/endpoint_classes.txt

# THE 120 MHZ CLOCK
# The layouts of the 7.5 ns grade timed with the core clock at 8.333 ns and its 0.25 ns setup uncertainty, every
# other constraint as it is (the crossings stay bounded at 7.5 ns), for the block's figures at 120 MHz.
GRADE_120_SDC := build/sdc_120mhz
export PATHS_SDC_DIR

.PHONY: paths-120mhz
paths-120mhz:
	@mkdir -p $(GRADE_120_SDC)
	@for file in constraints/*.sdc; do \
		sed -e 's/-name core -period 7.5 /-name core -period 8.333 /' \
			-e 's/-setup 0.225 \[get_clocks core\]/-setup 0.25 [get_clocks core]/' $$file > $(GRADE_120_SDC)/$$(basename $$file); \
	done
	@for level in pcr_slice pcr_top; do \
		grep -q -- "-name core -period 8.333 " $(GRADE_120_SDC)/$$level.func.sdc \
			&& grep -q -- "-setup 0.25 \[get_clocks core\]" $(GRADE_120_SDC)/$$level.func.sdc \
			|| { echo "FAIL paths-120mhz: the core clock of $$level was not set to 8.333 ns"; exit 1; }; \
	done
	$(MAKE) --no-print-directory LEVEL=pcr_slice PATH_DIR=build/pcr_slice/reports_120mhz PATHS_SDC_DIR=$(GRADE_120_SDC) paths
	$(MAKE) --no-print-directory LEVEL=pcr_top PATH_DIR=build/pcr_top/reports_120mhz PATHS_SDC_DIR=$(GRADE_120_SDC) paths
