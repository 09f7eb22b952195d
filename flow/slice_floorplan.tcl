set site_width 0.48
set row_height 3.78
set banks [instances_of $bank_master $bank_pattern]
if {[llength $banks] != 4} {
  error "expected four banks of $bank_master, found [llength $banks]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

# OUTLINE
# The core holds the synthesized cells and the banks at the target utilization, in the plan's proportions.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_target / $aspect)}] $site_width]
# Rows round up, so the utilization lands at or just below its target.
set core_height [expr {round(ceil($core_target / $core_width / $row_height - 1e-6) * $row_height * 1000) / 1000.0}]
if {$core_width < $bank_width + 2 * $macro_halo + 100} {
  error "core of $core_width um leaves no logic column beside the banks"
}
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin 0.42]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# BANKS
# Two facing pairs along the west edge, each pair around the band that registers its read data.
# The east column and the bands carry the queue, scheduler, compare and result logic.
set pair_band [expr {2 * ($macro_halo + $bank_reach)}]
set pair_height [expr {2 * $bank_height + $pair_band}]
set free_height [expr {$core_height - 2 * $pair_height}]
if {$free_height < 2 * $macro_halo} {
  error "core of $core_height um is too low for two bank pairs"
}
set south_band [snap [expr {$south_share * $free_height}] $row_height]
set pair_band [snap $pair_band $row_height]
set middle_band [snap [expr {$free_height - $south_band}] $row_height]
set lower_pair [expr {$margin_y + $south_band}]
set upper_pair [expr {$lower_pair + 2 * $bank_height + $pair_band + $middle_band}]
set bank_rows [list \
  $lower_pair \
  [expr {$lower_pair + $bank_height + $pair_band}] \
  $upper_pair \
  [expr {$upper_pair + $bank_height + $pair_band}]]

foreach bank $banks y $bank_rows orientation $bank_orientations {
  place_macro -macro_name [$bank getName] -location [list $margin_x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}

# PINS
# Every port faces the top's spine on the south edge, along the whole edge or only along the logic column east
# of the banks. The clock pin then stands at the column's west end, the end nearer the top's clock root.
if {[info exists pins_along_logic] && $pins_along_logic} {
  set pin_west [snap [expr {$margin_x + $bank_width + $macro_halo}] $site_width]
  set pin_span [format "%.2f-%.2f" [expr {$pin_west + 44}] [expr {$die_width - $margin_x}]]
  place_pin -pin_name core_clk -layer [lindex $pin_layers 1 0] -location [list [expr {$pin_west + 2 * $site_width}] 0] \
    -force_to_die_boundary
  # The pins whose paths reach the regional gates' enable registers beside the top's clock root, next to the clock.
  set west_span [format "%.2f-%.2f" [expr {$pin_west + 4}] [expr {$pin_west + 40}]]
  set west_names {}
  set other_names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $west_end_pins} {
      lappend west_names $name
    } elseif {$name ne "core_clk"} {
      lappend other_names $name
    }
  }
  set_io_pin_constraint -pin_names $west_names -region [lindex $pin_sides 0]:$west_span
  set_io_pin_constraint -pin_names $other_names -region [lindex $pin_sides 0]:$pin_span
} else {
  set_io_pin_constraint -direction input -region [lindex $pin_sides 0]:*
  set_io_pin_constraint -direction output -region [lindex $pin_sides 0]:*
}
