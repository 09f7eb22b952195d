# PICTURES OF THE ROUTED TOP
# Units, core clock trunk and global-route congestion, drawn from the top's final DEF.
PICTURE_DIR ?= build/$(LEVEL)/pictures
PICTURE_THREADS ?= 2
PICTURE_NAMES := units trunk congestion
PICTURES := $(foreach name,$(PICTURE_NAMES),$(PICTURE_DIR)/$(LEVEL)_$(name).png)

.PHONY: pictures pictures-square

ifeq ($(DESIGN),pcr_top)
pictures: $(PICTURES)

$(PICTURES): NUM = $(PICTURE_THREADS)
$(PICTURE_DIR)/$(LEVEL)_units.png: PICTURE_WIDTH = 2300
$(PICTURE_DIR)/$(LEVEL)_trunk.png: PICTURE_WIDTH = 3200
$(PICTURE_DIR)/$(LEVEL)_congestion.png: PICTURE_WIDTH = 2000

$(PICTURE_DIR)/$(LEVEL)_%.png: $(BUILD_DIR)/final/final.def flow/picture_%.tcl flow/setup.tcl flow/top_clock.tcl
	$(call run,PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
		$(call picture,flow/picture_$*.tcl,$(PICTURE_DIR)/$*.log),$(PICTURE_DIR)/$*.log)
else
pictures:
	$(MAKE) LEVEL=pcr_top pictures
endif

pictures-square:
	$(MAKE) LEVEL=pcr_top_square pictures
