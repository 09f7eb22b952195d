set level $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM)

# LIBRARIES
# Standard cells first, since the first Liberty file sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_views/lib/${memory}_slow_1p08V_125C.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}

# Without the technology LEF the wire load model of the library is used, which doubles the cell count.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# LOCAL CLOCK GATES
# Every register enable becomes a scan-enabled latch gate of at most eight registers, the cell's fanout limit.
# The test enable comes out tied low, and the scan swap connects it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# REGISTERS
# Keep every register of the RTL, constant and duplicate ones too, so the netlist pairs with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options [list -top $level -include rtl]
foreach block $::env(BLOCKS) {
  lappend options -blackbox $block
}
if {$::env(QUEUE_DEPTH) ne ""} {
  lappend options -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design $level
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -effort medium

# RESULTS
write_verilog -noattr $out_dir/synth.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
