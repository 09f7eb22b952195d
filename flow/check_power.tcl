source flow/setup.tcl
set report_file $::env(CHECK_REPORT)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# DESIGN
# The top and the slice netlists are linked into one design, so every slice copy gets its own activity.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/[lindex [dict get $corner_names $corner] 0].lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_views/lef/$memory.lef
  read_liberty $sram_views/lib/${memory}_[lindex [dict get $corner_names $corner] 1].lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier pcr_top

read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A placed top has none, so its wires count with pin loads alone and the figure is an estimate.
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_spef $::env(CHECK_TOP_SPEF)
}
foreach slice $slices {
  read_spef -path $slice $::env(CHECK_SLICE_SPEF)
}

# ACTIVITY
# The window is given in ns and the dump counts in its own time unit.
set dump [open $::env(CHECK_VCD)]
set header ""
while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header "$line "
}
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale unit]} {
  error "no timescale in $::env(CHECK_VCD)"
}
set steps_per_ns [expr {1.0 / ($scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]
set begin [expr {round($::env(CHECK_BEGIN_NS) * $steps_per_ns)}]
set end [expr {round($::env(CHECK_END_NS) * $steps_per_ns)}]
read_vcd -scope $::env(CHECK_SCOPE) -begin_time $begin -end_time $end $::env(CHECK_VCD)

# POWER
# Standard-cell power is the total less the memories.
report_power -digits 6 > $report_file
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
report_power -instances $memories -digits 6 > [file rootname $report_file].memories
report_power -highest_power_instances 20 -digits 6 > [file rootname $report_file].highest
report_activity_annotation > [file rootname $report_file].annotation

# POWER BY INSTANCE
# Every leaf cell, for the grouping by unit and by regional gate.
set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
report_power -instances $leaves -digits 9 > [file rootname $report_file].instances
puts "power: [llength $memories] memories, window $::env(CHECK_BEGIN_NS) to $::env(CHECK_END_NS) ns"
