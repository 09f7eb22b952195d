# LAYOUT UNDER CHECK
# The first chip's levels by default; SLICE_LEVEL=pcr_slice_square TOP_LEVEL=pcr_top_square checks the derivative.
SLICE_LEVEL ?= pcr_slice
TOP_LEVEL ?= pcr_top
CHECK_DIR ?= $(if $(filter pcr_top,$(TOP_LEVEL)),build/checks,build/checks_square)
CHECK_SLICE_DIR ?= build/$(SLICE_LEVEL)
CHECK_TOP_DIR ?= build/$(TOP_LEVEL)
CHECK_RTL_DIR ?= rtl
CHECK_TB_DIR ?= tb

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODEL_FILES := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: check-alarm-count power-groups check-scan check-xprop check-clocks check-utilization check-power trunk-report check-flat-timing \
	check-abstract check-edge-metal check-rtl-equivalence checks manifest

CHECK_TARGETS := check-alarm-count check-scan check-xprop check-clocks check-utilization check-power trunk-report check-flat-timing \
	check-rtl-equivalence \
	check-abstract check-edge-metal

checks: $(CHECK_TARGETS)

# NETLISTS
# Each level is checked on its routed netlist where one exists, else on a netlist written from its placed database.
# The checks read what the flow left in build/ and never start a flow step themselves.
stage_of = $(if $(wildcard $(1)/final/final.v),final,place)
SLICE_STAGE := $(call stage_of,$(CHECK_SLICE_DIR))
TOP_STAGE := $(call stage_of,$(CHECK_TOP_DIR))
netlist_of = $(if $(filter final,$(3)),$(2)/final/final.v,$(CHECK_DIR)/$(1)/place.v)

SLICE_NETLIST ?= $(call netlist_of,pcr_slice,$(CHECK_SLICE_DIR),$(SLICE_STAGE))
TOP_NETLIST ?= $(call netlist_of,pcr_top,$(CHECK_TOP_DIR),$(TOP_STAGE))

# Fails the named check when a file it reads is missing.
define need
@for file in $(2); do test -f $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

define placed_netlist
@if [ "$(3)" = place ]; then \
	test -f $(2)/place/place.odb || { echo "FAIL: $(2)/place/place.odb is missing"; exit 1; }; \
	mkdir -p $(CHECK_DIR)/$(1); \
	if [ ! -f $(CHECK_DIR)/$(1)/place.v ] || [ $(2)/place/place.odb -nt $(CHECK_DIR)/$(1)/place.v ]; then \
		LEVEL=$(1) BUILD_DIR=$(2) CHECK_DB=$(2)/place/place.odb CHECK_NETLIST=$(CHECK_DIR)/$(1)/place.v \
		$(call check_layout,flow/write_netlist.tcl,$(CHECK_DIR)/$(1)/place_netlist.log) \
		|| { tail -n 20 $(CHECK_DIR)/$(1)/place_netlist.log; echo "FAIL: no netlist of $(1)"; exit 1; }; \
	fi; \
fi
endef

define netlists
$(call placed_netlist,pcr_slice,$(CHECK_SLICE_DIR),$(SLICE_STAGE))
$(call placed_netlist,pcr_top,$(CHECK_TOP_DIR),$(TOP_STAGE))
$(call need,$(1),$(SLICE_NETLIST) $(TOP_NETLIST))
endef

# SCAN SHIFT
# A chain record other than the flow's (SCAN_CHAINS_SLICE, SCAN_CHAINS_TOP) is judged against the same netlist.
SCAN_CHAINS_SLICE ?= $(CHECK_SLICE_DIR)/place/scan_chains.txt
SCAN_CHAINS_TOP ?= $(CHECK_TOP_DIR)/place/scan_chains.txt

define scan_level
@mkdir -p $(CHECK_DIR)/scan_$(1)
@printf '%s\n' $(KIT_MODEL_FILES) $(3) $(CHECK_TB_DIR)/scan_shift_tb.sv > $(CHECK_DIR)/scan_$(1)/files.f
python3 scripts/check_scan.py prepare --level $(1) --chains $(2) --slice-chains $(SCAN_CHAINS_SLICE) \
	--dir $(CHECK_DIR)/scan_$(1)
@rm -f $(CHECK_DIR)/scan_$(1)/scan_out.txt
$(call simulate_netlist,scan_shift_tb,$(CHECK_DIR)/scan_$(1)/files.f,$(4) \
	+pattern=$(CHECK_DIR)/scan_$(1)/pattern.txt +output=$(CHECK_DIR)/scan_$(1)/scan_out.txt \
	+cycles=$$(cat $(CHECK_DIR)/scan_$(1)/cycles),$(CHECK_DIR)/scan_$(1)/sim.log) \
	|| { tail -n 20 $(CHECK_DIR)/scan_$(1)/sim.log; echo "FAIL scan $(1): the simulation stopped"; exit 1; }
python3 scripts/check_scan.py judge --level $(1) --chains $(2) --slice-chains $(SCAN_CHAINS_SLICE) \
	--dir $(CHECK_DIR)/scan_$(1) --netlist "$(3)" | tee $(CHECK_DIR)/scan_$(1)/verdict.txt; \
	exit $${PIPESTATUS[0]}
endef

check-scan: SHELL := /bin/bash
check-scan:
	$(call netlists,check-scan)
	$(call need,check-scan,$(SCAN_CHAINS_SLICE) $(SCAN_CHAINS_TOP))
	$(call scan_level,pcr_slice,$(SCAN_CHAINS_SLICE),$(SLICE_NETLIST),)
	$(call scan_level,pcr_top,$(SCAN_CHAINS_TOP),$(SLICE_NETLIST) $(TOP_NETLIST),+define+TOP_LEVEL)
	@echo "PASS check-scan: every chain of both levels shifts at its recorded length"

# UNKNOWN OUTPUTS AFTER RESET
# The RTL and the top's netlist, with each slice simulated from its own netlist.
XPROP_RTL ?= $(CHECK_RTL_DIR)/pcr_pkg.sv \
	$(filter-out $(CHECK_RTL_DIR)/pcr_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

define xprop_run
@mkdir -p $(CHECK_DIR)/xprop_$(1)
@printf '%s\n' $(KIT_MODEL_FILES) $(2) $(CHECK_TB_DIR)/reset_xprop_tb.sv > $(CHECK_DIR)/xprop_$(1)/files.f
$(call $(3),reset_xprop_tb,$(CHECK_DIR)/xprop_$(1)/files.f,$(4),$(CHECK_DIR)/xprop_$(1)/sim.log) \
	|| { grep "^reset_xprop_tb:" $(CHECK_DIR)/xprop_$(1)/sim.log; tail -n 5 $(CHECK_DIR)/xprop_$(1)/sim.log; \
	echo "FAIL check-xprop: $(1)"; exit 1; }
@grep "^reset_xprop_tb:" $(CHECK_DIR)/xprop_$(1)/sim.log
@grep -q "reset_xprop_tb: PASS" $(CHECK_DIR)/xprop_$(1)/sim.log || { echo "FAIL check-xprop: $(1) gave no verdict"; exit 1; }
endef

check-xprop:
	$(call netlists,check-xprop)
	$(call xprop_run,rtl,$(XPROP_RTL),simulate,+judge_scan_out)
	$(call xprop_run,netlist,$(SLICE_NETLIST) $(TOP_NETLIST),simulate_netlist,)
	@echo "PASS check-xprop: no control output unknown after reset, RTL and netlist ($(SLICE_NETLIST) $(TOP_NETLIST))"

# ALARM COUNT
# ALARMS counted on the register block alone, across the carry into its upper half and the wrap at 2^32, which no
# run of the top-level testbench reaches. ALARM_RTL can name a copy of the register block.
ALARM_DIR := $(CHECK_DIR)/alarm_count
ALARM_RTL ?= rtl/pcr_regs.sv

check-alarm-count:
	@mkdir -p $(ALARM_DIR)
	@printf '%s\n' rtl/pcr_pkg.sv rtl/pcr_sync.sv rtl/pcr_regs_counter.sv $(ALARM_RTL) tb/alarm_count_tb.sv \
		> $(ALARM_DIR)/files.f
	@$(call simulate,alarm_count_tb,$(ALARM_DIR)/files.f,,$(ALARM_DIR)/sim.log); \
	status=$$?; \
	tail -n 2 $(ALARM_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^ALARM COUNT PASS" $(ALARM_DIR)/sim.log; then \
		echo "FAIL check-alarm-count: see $(ALARM_DIR)/sim.log"; exit 1; \
	fi; \
	echo "PASS check-alarm-count: ALARMS counts past 65,535 and wraps at 2^32"

# CLOCK STRUCTURE AND LATENCY
# CLOCK_FAULT names a script that edits each database in memory before it is checked.
CLOCK_FAULT ?=

define clocks_level
@mkdir -p $(CHECK_DIR)/clocks
$(call need,check-clocks,$(2)/$(3)/$(3).odb)
@LEVEL=$(1) BUILD_DIR=$(2) FUNC_SDC=constraints/$(patsubst %_square,%,$(1)).func.sdc CHECK_STAGE=$(3) \
	CHECK_DB=$(2)/$(3)/$(3).odb CHECK_REPORT=$(CHECK_DIR)/clocks/$(1).rpt CHECK_FAULT=$(CLOCK_FAULT) \
	$(call check_layout,flow/check_clocks.tcl,$(CHECK_DIR)/clocks/$(1).log); \
	status=$$?; \
	test -s $(CHECK_DIR)/clocks/$(1).rpt && cat $(CHECK_DIR)/clocks/$(1).rpt || tail -n 20 $(CHECK_DIR)/clocks/$(1).log; \
	test $$status -eq 0 || { echo "FAIL check-clocks: $(1) ($(3)), see $(CHECK_DIR)/clocks/$(1).rpt"; exit 1; }
endef

check-clocks:
	@rm -f $(CHECK_DIR)/clocks/*.rpt
	$(call clocks_level,$(SLICE_LEVEL),$(CHECK_SLICE_DIR),$(SLICE_STAGE))
	$(call clocks_level,$(TOP_LEVEL),$(CHECK_TOP_DIR),$(TOP_STAGE))
	@if [ "$(TOP_STAGE)" != final ]; then \
		echo "OPEN check-clocks: structure passes at both levels; top insertion and skew not measured until the top is routed"; \
		exit 1; \
	fi
	@echo "PASS check-clocks: one regional gate per core sink, insertion and skew within the limits"

# UTILIZATION
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
UTILIZATION_DEF_SLICE ?= $(CHECK_SLICE_DIR)/floorplan/floorplan.def
UTILIZATION_DEF_TOP ?= $(CHECK_TOP_DIR)/floorplan/floorplan.def
UTILIZATION_FLOORPLAN_SLICE ?= $(CHECK_SLICE_DIR)/floorplan/floorplan.settings
UTILIZATION_FLOORPLAN_TOP ?= $(CHECK_TOP_DIR)/floorplan/floorplan.settings

check-utilization:
	@status=0; \
	python3 scripts/check_utilization.py pcr_slice --def $(UTILIZATION_DEF_SLICE) \
		--floorplan $(UTILIZATION_FLOORPLAN_SLICE) --lef $(PLATFORM_LEF) \
		$(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --memories RM_IHPSG13_1P_512x64_c2_bm_bist || status=1; \
	python3 scripts/check_utilization.py pcr_top --def $(UTILIZATION_DEF_TOP) \
		--floorplan $(UTILIZATION_FLOORPLAN_TOP) --lef $(PLATFORM_LEF) \
		$(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --memories RM_IHPSG13_2P_512x32_c2_bm_bist || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL check-utilization: a level is over its starting utilization"; exit 1; fi; \
	echo "PASS check-utilization: both levels within their starting utilization"

# IDLE OVER FULL POWER
# The bench's workload run at the grade's core period on the netlists, the simulator's own dump of every net, and
# the router's power analysis once for each window that the run reports. Full load is bounded by POWER_LOAD_LIMIT. Without a routed top the top's wires carry no parasitics.
# The netlists and parasitics are copied first, so that a layout rebuilt meanwhile cannot mix into the figure.
POWER_DIR := $(CHECK_DIR)/power
POWER_TEST ?= +test=133mhz/workload +period_ns=7.5
POWER_LOAD_LIMIT ?= 58.3
SLICE_SPEF ?= $(CHECK_SLICE_DIR)/final/final.spef
TOP_SPEF ?= $(if $(filter final,$(TOP_STAGE)),$(CHECK_TOP_DIR)/final/final.spef)
POWER_ESTIMATE := $(if $(TOP_SPEF),,placed top netlist without parasitics)

define power_window
LEVEL=$(TOP_LEVEL) BUILD_DIR=$(CHECK_TOP_DIR) CORNER=typ FUNC_SDC=constraints/pcr_top.func.sdc \
	CHECK_REPORT=$(POWER_DIR)/$(1).rpt CHECK_SLICE_NETLIST=$(POWER_DIR)/pcr_slice.v \
	CHECK_TOP_NETLIST=$(POWER_DIR)/pcr_top.v CHECK_TOP_SPEF=$(if $(TOP_SPEF),$(POWER_DIR)/pcr_top.spef) \
	CHECK_SLICE_SPEF=$(POWER_DIR)/pcr_slice.spef CHECK_VCD=$(POWER_DIR)/workload.vcd \
	CHECK_SCOPE=pcr_tb/dut CHECK_BEGIN_NS=$(2) CHECK_END_NS=$(3) \
	$(call check_layout,flow/check_power.tcl,$(POWER_DIR)/$(1).log) \
	|| { tail -n 20 $(POWER_DIR)/$(1).log; echo "FAIL check-power: no power for the $(1) window"; exit 1; }
endef

check-power: SHELL := /bin/bash
check-power:
	$(call netlists,check-power)
	$(call need,check-power,$(SLICE_SPEF) $(TOP_SPEF))
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.rpt $(POWER_DIR)/*.memories $(POWER_DIR)/workload.vcd
	cp $(SLICE_NETLIST) $(POWER_DIR)/pcr_slice.v
	cp $(TOP_NETLIST) $(POWER_DIR)/pcr_top.v
	cp $(SLICE_SPEF) $(POWER_DIR)/pcr_slice.spef
	$(if $(TOP_SPEF),cp $(TOP_SPEF) $(POWER_DIR)/pcr_top.spef)
	@printf '%s\n' $(KIT_MODEL_FILES) $(POWER_DIR)/pcr_slice.v $(POWER_DIR)/pcr_top.v \
		$(CHECK_TB_DIR)/pcr_bank_fault.sv $(CHECK_TB_DIR)/pcr_tb.sv > $(POWER_DIR)/files.f
	$(call simulate_netlist_activity,pcr_tb,$(POWER_DIR)/files.f,$(POWER_TEST),$(POWER_DIR)/workload.vcd,$(POWER_DIR)/sim.log) \
		|| { grep -v warning $(POWER_DIR)/sim.log | tail -n 20; echo "FAIL check-power: the workload run failed"; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/sim.log || { echo "FAIL check-power: the workload run did not pass"; exit 1; }
	@windows=$$(python3 scripts/check_power.py windows --log $(POWER_DIR)/sim.log) || { echo "$$windows"; exit 1; }; \
	set -- $$windows; \
	echo "load window $$1 to $$2 ns, idle window $$3 to $$4 ns"; \
	( $(call power_window,load,$$1,$$2) ) & load=$$!; \
	( $(call power_window,idle,$$3,$$4) ) & idle=$$!; \
	wait $$load || exit 1; \
	wait $$idle || exit 1
	python3 scripts/check_power.py judge --load $(POWER_DIR)/load.rpt --idle $(POWER_DIR)/idle.rpt \
		--estimate "$(POWER_ESTIMATE)" $(if $(POWER_LOAD_LIMIT),--load-limit-mw $(POWER_LOAD_LIMIT)) \
		| tee $(POWER_DIR)/verdict.txt; exit $${PIPESTATUS[0]}
	@rm -f $(POWER_DIR)/workload.vcd

# POWER BY GROUP
# The power of the last check-power run split by level, kind, unit, regional gate and register group, with each
# group's clock and change duties and its local gate's open duty, from the same workload run simulated again.
# The testbench reads its cases from tests/, so it runs from the project's root.
power-groups: SHELL := /bin/bash
power-groups:
	$(call need,power-groups,$(POWER_DIR)/load.instances $(POWER_DIR)/idle.instances $(POWER_DIR)/files.f \
		$(POWER_DIR)/pcr_top.v $(POWER_DIR)/pcr_slice.v $(POWER_DIR)/sim.log)
	$(call simulate_netlist_activity,pcr_tb,$(POWER_DIR)/files.f,$(POWER_TEST),$(POWER_DIR)/groups.vcd,$(POWER_DIR)/groups_sim.log) \
		|| { grep -v warning $(POWER_DIR)/groups_sim.log | tail -n 20; echo "FAIL power-groups: the workload run failed"; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/groups_sim.log || { echo "FAIL power-groups: the workload run did not pass"; exit 1; }
	@windows=$$(python3 scripts/check_power.py windows --log $(POWER_DIR)/groups_sim.log) || { echo "$$windows"; exit 1; }; \
	set -- $$windows; \
	python3 scripts/power_groups.py --load $(POWER_DIR)/load.instances --idle $(POWER_DIR)/idle.instances \
		--top-netlist $(POWER_DIR)/pcr_top.v --slice-netlist $(POWER_DIR)/pcr_slice.v \
		--vcd $(POWER_DIR)/groups.vcd --scope pcr_tb/dut --window $$1 $$2 --output $(POWER_DIR)/groups.txt; \
	status=$$?; rm -f $(POWER_DIR)/groups.vcd; exit $$status
	@echo "power groups: $(POWER_DIR)/groups.txt"

# TRUNK REPORT
# The routed top's clock latency at every regional gate, slice clock port and SRAM clock pin at slow and fast,
# the enable timing of the regional gates, and the idle-over-full power figure of the last check-power run. The
# SRAMs inside the slices are timed flat, the top and all four slice copies in one session.
POWER_VERDICT ?= $(POWER_DIR)/verdict.txt
TRUNK_DIR := $(CHECK_DIR)/trunk
TRUNK_INPUTS := $(CHECK_TOP_DIR)/final/final.odb $(CHECK_TOP_DIR)/final/final.spef $(CHECK_TOP_DIR)/final/final.v \
	$(CHECK_SLICE_DIR)/final/final.v $(CHECK_SLICE_DIR)/final/final.spef \
	$(foreach corner,slow fast,$(CHECK_SLICE_DIR)/views/$(SLICE_LEVEL)_$(corner).lib $(CHECK_SLICE_DIR)/views/$(SLICE_LEVEL)_$(corner).clock)
TRUNK_SECTIONS := CORNER.slow CORNER.fast LIMITS SRAM.CLOCK.PINS ENABLE.TIMING POWER

define trunk_session
LEVEL=$(TOP_LEVEL) BUILD_DIR=$(CHECK_TOP_DIR) FUNC_SDC=constraints/pcr_top.func.sdc CHECK_REPORT=$(TRUNK_DIR)/$(2).txt \
	CHECK_FLAT=$(TRUNK_DIR)/flat.txt CHECK_SLICE_NETLIST=$(CHECK_SLICE_DIR)/final/final.v \
	CHECK_TOP_NETLIST=$(CHECK_TOP_DIR)/final/final.v CHECK_TOP_SPEF=$(CHECK_TOP_DIR)/final/final.spef \
	CHECK_SLICE_SPEF=$(CHECK_SLICE_DIR)/final/final.spef \
	$(call check_layout,$(1),$(TRUNK_DIR)/$(2).log) \
	|| { tail -n 20 $(TRUNK_DIR)/$(2).log; echo "FAIL trunk-report: $(1) did not finish"; exit 1; }
endef

# The power figure counts as this layout's only when check-power read the same netlists and parasitics.
define power_source
if cmp -s $(POWER_DIR)/pcr_top.spef $(CHECK_TOP_DIR)/final/final.spef && cmp -s $(POWER_DIR)/pcr_slice.spef \
	$(CHECK_SLICE_DIR)/final/final.spef && cmp -s $(POWER_DIR)/pcr_top.v $(CHECK_TOP_DIR)/final/final.v; \
then echo "the same netlists and parasitics"; else echo "other netlists or parasitics than this layout"; fi
endef

trunk-report:
	$(call need,trunk-report,$(TRUNK_INPUTS) $(POWER_VERDICT))
	@mkdir -p $(TRUNK_DIR)
	@rm -f $(TRUNK_DIR)/*.txt $(CHECK_DIR)/trunk_report.txt
	@$(call trunk_session,flow/trunk_flat.tcl,flat)
	@$(call trunk_session,flow/trunk_report.tcl,trunk)
	@{ echo "Trunk report of the routed top at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- \
		|| echo ' with uncommitted changes'), written by make trunk-report."; \
	echo "Layout $(CHECK_TOP_DIR)/final/final.odb, sha256 $$(sha256sum $(CHECK_TOP_DIR)/final/final.odb | cut -c 1-16)."; \
	echo; cat $(TRUNK_DIR)/trunk.txt; \
	echo "POWER"; echo "  check-power on $$($(power_source))"; sed 's/^/  /' $(POWER_VERDICT); } \
		> $(TRUNK_DIR)/report.txt
	@for section in $(TRUNK_SECTIONS); do \
		grep -q "^$$section" $(TRUNK_DIR)/report.txt || { echo "FAIL trunk-report: no section $$section"; exit 1; }; \
	done
	@grep -qE "^  load " $(TRUNK_DIR)/report.txt && grep -qE "^  idle " $(TRUNK_DIR)/report.txt \
		|| { echo "FAIL trunk-report: a power window is missing"; exit 1; }
	@grep -qE "^  (PASS|FAIL) power" $(TRUNK_DIR)/report.txt || { echo "FAIL trunk-report: no power figure"; exit 1; }
	@mv $(TRUNK_DIR)/report.txt $(CHECK_DIR)/trunk_report.txt
	@echo "trunk report: $(CHECK_DIR)/trunk_report.txt"

# FLAT TIMING
# The top and all four slice copies in one timer session, each copy with its own parasitics, one session for each
# mode and corner. Port budgets count from the register that the top's sign-off run picked for each clock at that
# corner, read from that run's constraints as it applied them, so port paths are judged flat against the same
# reference. The run must have timed this very layout.
FLAT_DIR := $(CHECK_DIR)/flat_timing
SIGNOFF_TOP_RUN ?= build/signoff/$(TOP_LEVEL)
FLAT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
corner_folder = $(patsubst $(1):%,%,$(filter $(1):%,$(FLAT_CORNERS)))

define flat_session
sed -n 's/.*-clock \[get_clocks {\([a-z_]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\].*/\1 \2/p' \
	$(SIGNOFF_TOP_RUN)/timing/$(1)/$(call corner_folder,$(2))/effective.sdc | sort -u > $(FLAT_DIR)/$(1).$(2).references
python3 scripts/flat_sdc.py constraints/pcr_top.$(1).sdc $(FLAT_DIR)/$(1).$(2).references $(FLAT_DIR)/$(1).$(2).sdc \
	|| { echo "FAIL check-flat-timing: no flat constraints for $(1) at $(2)"; exit 1; }
LEVEL=$(TOP_LEVEL) BUILD_DIR=$(CHECK_TOP_DIR) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(FLAT_DIR)/$(1).$(2).sdc \
	CHECK_REPORT=$(FLAT_DIR)/$(1).$(2).rpt CHECK_SLICE_NETLIST=$(CHECK_SLICE_DIR)/final/final.v \
	CHECK_TOP_NETLIST=$(CHECK_TOP_DIR)/final/final.v CHECK_TOP_SPEF=$(CHECK_TOP_DIR)/final/final.spef \
	CHECK_SLICE_SPEF=$(CHECK_SLICE_DIR)/final/final.spef \
	$(call check_layout,flow/check_flat_timing.tcl,$(FLAT_DIR)/$(1).$(2).log) \
	|| { tail -n 20 $(FLAT_DIR)/$(1).$(2).log; echo "FAIL check-flat-timing: the $(1) mode at $(2) did not run"; exit 1; }
endef

check-flat-timing:
	@if [ "$(TOP_STAGE)" != final ] || [ "$(SLICE_STAGE)" != final ]; then \
		echo "NOT RUN check-flat-timing: it needs both levels routed (slice $(SLICE_STAGE), top $(TOP_STAGE))"; \
		exit 1; \
	fi
	$(call need,check-flat-timing,$(CHECK_TOP_DIR)/final/final.spef $(CHECK_SLICE_DIR)/final/final.spef)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.references $(FLAT_DIR)/*.sdc
	@cmp -s $(SIGNOFF_TOP_RUN)/layout/final.def $(CHECK_TOP_DIR)/final/final.def || { \
		echo "FAIL check-flat-timing: $(SIGNOFF_TOP_RUN) has not timed this layout; run the top's sign-off first (--only slack serves)"; \
		exit 1; }
	@$(call flat_session,func,slow)
	@$(call flat_session,func,fast)
	@$(call flat_session,shift,slow)
	@$(call flat_session,shift,fast)
	@cat $(FLAT_DIR)/*.references | sort -u | sed 's/^/reference /'
	@cat $(FLAT_DIR)/func.slow.rpt $(FLAT_DIR)/func.fast.rpt $(FLAT_DIR)/shift.slow.rpt $(FLAT_DIR)/shift.fast.rpt
	@awk '{ read++; if ($$6 < 0) { missed++; print "miss " $$0 } } END { \
		if (read == 0) { print "FAIL check-flat-timing: no slack read"; exit 1 } \
		if (missed) { print "FAIL check-flat-timing: " missed " of " read " path groups negative"; exit 1 } \
		print "PASS check-flat-timing: register and port paths meet setup and hold flat in both modes at slow and fast" }' \
		$(FLAT_DIR)/func.slow.rpt $(FLAT_DIR)/func.fast.rpt $(FLAT_DIR)/shift.slow.rpt $(FLAT_DIR)/shift.fast.rpt

# SLICE ABSTRACT
# The slice's LEF as the top reads it: signal pins on the south edge facing the spine, obstructions over its
# routing layers, supply straps on TopMetal1 for the top's grid, and the top's stage logs.
# The slice leaves scan_mode unread, so the router finds no gate behind that pin and warns about it.
ABSTRACT_LEF ?= $(CHECK_SLICE_DIR)/views/$(SLICE_LEVEL).lef
ABSTRACT_LOGS := $(foreach stage,floorplan place cts route,$(CHECK_TOP_DIR)/$(stage)/$(stage).log) \
	$(CHECK_TOP_DIR)/final/finish.log

check-abstract: SHELL := /bin/bash
check-abstract:
	$(call need,check-abstract,$(ABSTRACT_LEF) $(CHECK_SLICE_DIR)/views/$(SLICE_LEVEL).v $(CHECK_TOP_DIR)/final/final.def \
		$(ABSTRACT_LOGS))
	@mkdir -p $(CHECK_DIR)/abstract
	@python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --macro pcr_slice --netlist $(CHECK_SLICE_DIR)/views/$(SLICE_LEVEL).v \
		--top-def $(CHECK_TOP_DIR)/final/final.def --pin-edge south \
		--obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 --supply-layers TopMetal1 \
		--log $(ABSTRACT_LOGS) --allow-warning 'pcr_slice/scan_mode' \
		| tee $(CHECK_DIR)/abstract/verdict.txt; exit $${PIPESTATUS[0]}

# SLICE EDGE METAL
# The top's checks read the slice as a black box without its vias, so the slice's own wires and pins between its
# rows and its outline must meet each layer's minimum area without the metal of the vias on them.
EDGE_METAL_GDS ?= $(CHECK_SLICE_DIR)/final/final.gds

check-edge-metal: SHELL := /bin/bash
check-edge-metal:
	$(call need,check-edge-metal,$(EDGE_METAL_GDS) $(CHECK_SLICE_DIR)/final/final.def)
	@mkdir -p $(CHECK_DIR)/edge_metal
	@python3 scripts/check_edge_metal.py --gds $(EDGE_METAL_GDS) --def $(CHECK_SLICE_DIR)/final/final.def \
		--cell pcr_slice --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --layers Metal1 Metal2 Metal3 Metal4 Metal5 \
		| tee $(CHECK_DIR)/edge_metal/verdict.txt; exit $${PIPESTATUS[0]}

# RELEASE MANIFEST
# Size and SHA-256 of every hand-off file as built. A missing file fails it and leaves no manifest.
RELEASE_DIR := build/release

manifest:
	python3 scripts/manifest.py $(RELEASE_DIR)/manifest.txt

# RTL AGAINST AN EARLIER RELEASE
# The slice's RTL, synthesized in a folder of its own, proved equal to the RTL of the release named by its
# commit, from reset. With the flow's own proof of the placed netlist against this RTL, an RTL change that keeps
# every register is proved against the release.
RTL_RELEASE ?= 512657b
RTL_EQUIVALENCE_DIR := $(CHECK_DIR)/rtl_equivalence

check-rtl-equivalence:
	@rm -rf $(RTL_EQUIVALENCE_DIR)
	@mkdir -p $(RTL_EQUIVALENCE_DIR)/in $(RTL_EQUIVALENCE_DIR)/release/rtl $(RTL_EQUIVALENCE_DIR)/synth
	@for file in $(SLICE_RTL); do \
		git show $(RTL_RELEASE):$$file > $(RTL_EQUIVALENCE_DIR)/release/$$file \
			|| { echo "FAIL check-rtl-equivalence: $$file is not in $(RTL_RELEASE)"; exit 1; }; \
	done
	cp $(CELL_LIBERTY) $(BANK_LIBERTY) $(RTL_EQUIVALENCE_DIR)/in/
	LEVEL=pcr_slice DESIGN=pcr_slice SYNTH_DIR=$(RTL_EQUIVALENCE_DIR)/synth RTL_FILES="$(RTL_FILES)" NUM=4 \
		$(call synthesize,$(RTL_EQUIVALENCE_DIR)/synth/synth.log) \
	  || { tail -n 20 $(RTL_EQUIVALENCE_DIR)/synth/synth.log; echo "FAIL check-rtl-equivalence: synthesis stopped"; exit 1; }
	cp $(RTL_EQUIVALENCE_DIR)/synth/synth.v $(RTL_EQUIVALENCE_DIR)/in/netlist.v
	cd $(RTL_EQUIVALENCE_DIR)/release && $(call equivalence_reference_all_ports,pcr_slice,$(CELL_LIBERTY) $(BANK_LIBERTY),../in/release.v,$(SLICE_RTL),../release.log) \
	  || { tail -n 20 $(RTL_EQUIVALENCE_DIR)/release.log; echo "FAIL check-rtl-equivalence: no reference of $(RTL_RELEASE)"; exit 1; }
	cp tools/equiv/pcr_slice_rtl.yaml $(RTL_EQUIVALENCE_DIR)/job.yaml
	@folder=$$(cd $(RTL_EQUIVALENCE_DIR) && pwd -P); \
	$(call equivalence_proof,$$folder,job.yaml,proof.log); \
	status=$$?; \
	tail -n 1 $$folder/proof.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $$folder/proof.log; echo "FAIL check-rtl-equivalence: not proved against $(RTL_RELEASE) (exit $$status)"; exit 1; fi; \
	echo "PASS check-rtl-equivalence: the slice's synthesized RTL equals the RTL of $(RTL_RELEASE)"
