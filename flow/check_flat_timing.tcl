source flow/setup.tcl
set report_file $::env(CHECK_REPORT)
set mode $::env(CHECK_MODE)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set scenes {slow fast}

# DESIGN
# The top and every slice copy as one design, each copy with its own routed parasitics.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
define_corners {*}$scenes
foreach corner_name $scenes {
  lassign [dict get $corner_names $corner_name] cell_view memory_view
  read_liberty -corner $corner_name $platform/lib/$cell_view.lib
  foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner_name $sram_views/lib/${memory}_$memory_view.lib
  }
}
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_views/lef/$memory.lef
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier pcr_top

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef_dir [file dirname $report_file]/spef
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_scaled_spef $::env(CHECK_TOP_SPEF) $spef_dir
}
read_scaled_spef $::env(CHECK_SLICE_SPEF) $spef_dir $slices
report_parasitic_annotation > [file rootname $report_file].annotation

# SLACK
# Paths between registers, macros and slice registers included, are judged. Paths from and to ports are listed
# apart, because flat the port budgets count from the mean arrival over all registers, slice registers included,
# which is not the reference that the top's own sign-off uses.
set out [open $report_file w]
set registers [all_registers]
foreach corner_name $scenes {
  foreach {side delay} {setup max hold min} {
    foreach {paths selection} [list internal [list -from $registers -to $registers] all {}] {
      with_output_to_variable text \
        [list report_checks -path_delay $delay -scenes $corner_name {*}$selection -format slack_only -digits 3]
      set groups 0
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
          puts $out [format "%s %s %s %s %s %.3f" $mode $corner_name $side $paths $group $slack]
          incr groups
        }
      }
      if {$groups == 0} {
        error "no $side slack of $paths paths at $corner_name in mode $mode"
      }
    }
    report_checks -path_delay $delay -scenes $corner_name -from $registers -to $registers -group_path_count 5 \
      -sort_by_slack -digits 3 -fields {slew cap fanout} > [file rootname $report_file].$corner_name.$side.rpt
  }
}
close $out
puts "flat timing: $mode written to $report_file"
