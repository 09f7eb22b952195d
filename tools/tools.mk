# Synthesis: gatesyn
define synthesize
gatesyn tools/synth.tcl > $(1) 2>&1
endef

# Layout: laypnr, which runs the OpenROAD scripts in flow/
# Repair on extracted routes is a step of laypnr's own, so it stays here and routing sources it.
export ROUTED_REPAIR := tools/routed_repair.tcl

define layout
laypnr -no_splash -exit -threads $(NUM) $(1) > $(2) 2>&1
endef

# Pictures: OpenROAD, since laypnr draws none
define picture
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(NUM) $(1) > $(2) 2>&1
endef

# GDS merge: KLayout, with flow/gds.py
define stream
klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(1) -rd gds_file=$(2) \
	-rd "lef_files=$(STREAM_LEFS)" -rd "cell_gds_files=$(STREAM_LAYOUTS)" \
	-rd tech_file=$(STREAM_TECH) -rd map_file=$(STREAM_MAP) > $(3) 2>&1
endef

define tool_versions
gatesyn --version; laypnr -version; openroad -version; klayout -v
endef

# Equivalence reference: gatesyn, the RTL as word-level cells with the scan outputs taken off
define equivalence_reference
gatesyn ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out --findings $(3).findings -o $(3) $(4) > $(5) 2>&1
endef

# The same with every port kept, against a synthesized netlist that has them all
define equivalence_reference_all_ports
gatesyn ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --findings $(3).findings -o $(3) $(4) > $(5) 2>&1
endef

# Equivalence proof: eqcheck, run inside its own folder from a job file of tools/equiv
define equivalence_proof
cd $(1) && timeout 1200 eqcheck --config $(2) > $(3) 2>&1
endef

# Own checks: the simulator in four states, netlists with the kit's cell models and no timing
define simulate
timeout 1800 poppy sim --threads 4 --seed 1 --top $(1) -f $(2) $(3) > $(4) 2>&1
endef

define simulate_netlist
timeout 1800 poppy sim --threads 4 --seed 1 -nospecify --top $(1) -f $(2) $(3) > $(4) 2>&1
endef

define simulate_netlist_activity
timeout 1800 poppy sim --threads 4 --seed 1 -nospecify --top $(1) -f $(2) $(3) -vcd $(4) > $(5) 2>&1
endef

# Own checks: the router's database, timer and power analysis on 4 threads
define check_layout
timeout 1800 laypnr -no_splash -exit -threads 4 $(1) > $(2) 2>&1
endef
