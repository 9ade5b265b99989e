# Reset assertion against the mark of ECO 4

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Time the clear arcs, so that the reset's fall reaches through the flops
set sta_preset_clear_arcs_enabled 1

# Read the libraries, the layout and its parasitics
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_[lindex $suffix 1].lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_case_analysis 0 [get_ports scan_mode]

# Time from the reset synchronizer's output to the last pin of a chain
set source [get_pins -of_objects [get_cells u_lnk_rst.stages\[1\]*] -filter "direction == output"]
proc reach {pins delay} {
  set through {}
  foreach pin $pins {
    lappend through -through [get_pins $pin]
  }
  set paths [find_timing_paths -from $::source {*}$through -path_delay $delay -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "reset race: no path through [join $pins {, }]"
    exit 2
  }
  set start ""
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_property $point pin]]
    if {$start eq "" && $name eq [get_full_name $::source]} {
      set start [get_property $point arrival]
    }
    if {$name eq [lindex $pins end]} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  puts "reset race: no arrival at [lindex $pins end]"
  exit 2
}

# Compare the reset term's latest arrival with each competitor's earliest
set hold [reach [split $::env(HOLD) ,] max]
puts [format "reset race: %s corner, reset term holds D at %.3f ns" $corner $hold]
set worst ""
foreach {label pin} $::env(RIVALS) {
  set rival [reach [list $pin] min]
  set margin [expr {$rival - $hold}]
  puts [format "reset race: %-10s earliest %.3f ns, margin %.3f ns" $label $rival $margin]
  if {$worst eq "" || $margin < $worst} {
    set worst $margin
  }
}
puts [format "FIGURE reset_race_margin_ns_%s %.3f" $corner $worst]
if {$worst <= 0} {
  puts "reset race: the reset term arrives too late"
  exit 1
}
