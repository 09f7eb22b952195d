.PHONY: paths paths-slice paths-top

# WORST PATHS
# The five worst setup and hold paths of the routed level in each mode and corner, one session each, timed as in
# the flow's final reports. They read what the flow left in build/ and start no flow step.
PATH_DIR := $(BUILD_DIR)/reports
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
