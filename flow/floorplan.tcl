# Macro placement, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

# Find the macros by master
# Instance names keep the escaped brackets of the netlist (g_buf\[3\]).
set buffers {}
set coefficients {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::env(BUFFER_RAM)} {
    if {![regexp {g_buf\\?\[(\d+)\\?\]} $name -> index]} {
      utl::error FLW 1 "buffer macro $name has no g_buf index"
    }
    dict set buffers $index $inst
  } elseif {$master eq $::env(COEF_RAM)} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> index]} {
      utl::error FLW 2 "coefficient macro $name has no g_lane index"
    }
    dict set coefficients $index $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 3 "unexpected macro $name ($master)"
  }
}
if {[dict size $buffers] != 8 || [dict size $coefficients] != 2} {
  utl::error FLW 4 "found [dict size $buffers] buffer and [dict size $coefficients] coefficient macros, expected 8 and 2"
}

set buffer_master [[dict get $buffers 0] getMaster]
set coef_master [[dict get $coefficients 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

# Snap macro corners to the site columns and to the cell rows or tracks
# Off-grid corners put the macro pins off the manufacturing grid, and the grid
# generator then drops every via onto them. The upper row of each back-to-back
# pair is rounded up to the next track, so that its gap stays at least 30 um.
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

proc to_dbu {value dbu} {
  return [expr {int(round($value * $dbu))}]
}

# Derive the bands from the core
# Two 30 um back-to-back gaps and four buffer rows leave the channels, which
# share the rest 170 : 270 : 170 (south, middle, north) as drawn for a
# 1550 um core. The west strip keeps 420 um for the link logic.
set gap 30.0
set west_strip 420.0
set channels [expr {$core_height - 4 * $buffer_height - 2 * $gap}]
set south_channel [expr {$channels * 170.0 / 610.0}]
set middle_channel [expr {$channels * 270.0 / 610.0}]

set row4_y [snap [expr {$core_y0 + $south_channel}] $core_y0 3.78]
set row3_y [snap_up [expr {$row4_y + $buffer_height + $gap}] $core_y0 0.42]
set row2_y [snap [expr {$row3_y + $buffer_height + $middle_channel}] $core_y0 3.78]
set row1_y [snap_up [expr {$row2_y + $buffer_height + $gap}] $core_y0 0.42]
set row_y [list $row1_y $row2_y $row3_y $row4_y]
set row_orient {MX R0 MX R0}

set west_x [snap [expr {$core_x0 + $west_strip}] $core_x0 0.48]
set east_x [snap_up [expr {$west_x + $buffer_width + $gap}] $core_x0 0.48]
set columns_x1 [expr {$east_x + $buffer_width}]

puts [format "core %.2f x %.2f um, channels %.2f %.2f %.2f um" \
  [expr {$core_x1 - $core_x0}] $core_height $south_channel $middle_channel \
  [expr {$core_y1 - $row1_y - $buffer_height}]]

# Place the buffers: row k/2 from the north, column k mod 2 from the west
dict for {index inst} $buffers {
  set row [expr {$index / 2}]
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  set y [lindex $row_y $row]
  $inst setOrient [lindex $row_orient $row]
  $inst setLocation [to_dbu $x $dbu] [to_dbu $y $dbu]
  $inst setPlacementStatus FIRM
  puts [format "%-40s row %d %-2s at %.2f %.2f" [$inst getName] [expr {$row + 1}] [lindex $row_orient $row] $x $y]
}

# Place the coefficient memories over and under the east column
set coef_north [dict get $coefficients 0]
$coef_north setOrient R0
$coef_north setLocation [to_dbu $east_x $dbu] [to_dbu [expr {$core_y1 - $coef_height}] $dbu]
$coef_north setPlacementStatus FIRM

set coef_south [dict get $coefficients 1]
$coef_south setOrient MX
$coef_south setLocation [to_dbu $east_x $dbu] [to_dbu $core_y0 $dbu]
$coef_south setPlacementStatus FIRM

# Keep cells a few microns off every macro edge
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_dbu [expr {int($halo * $dbu)}]
foreach inst [concat [dict values $buffers] [dict values $coefficients]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Block the back-to-back gaps and the column gap
# These carry the clock trunks and their buffers, so logic stays out.
proc block_um {block x0 y0 x1 y1 dbu} {
  odb::dbBlockage_create $block [to_dbu $x0 $dbu] [to_dbu $y0 $dbu] [to_dbu $x1 $dbu] [to_dbu $y1 $dbu]
  puts [format "placement blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
block_um $block $west_x [expr {$row4_y + $buffer_height}] $columns_x1 $row3_y $dbu
block_um $block $west_x [expr {$row2_y + $buffer_height}] $columns_x1 $row1_y $dbu
block_um $block [expr {$west_x + $buffer_width}] $row4_y $east_x [expr {$row1_y + $buffer_height}] $dbu

# Pins
# West and east pins lie on Metal3, north and south pins on Metal2. Each
# group is spread evenly between two positions along its edge.
proc place_group {names edge from to die_x1 die_y1} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set layer [expr {$edge eq "west" || $edge eq "east" ? "Metal3" : "Metal2"}]
  set position $from
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Link clock, reset and data on the west edge, clock at the north end
place_group {lnk_clk} west [expr {$core_y1 - 20}] [expr {$core_y1 - 20}] $die_x1 $die_y1
place_group {lnk_rst_n} west [expr {$core_y1 - 40}] [expr {$core_y1 - 40}] $die_x1 $die_y1
place_group [concat [bus lnk_data 0 63] [bus lnk_kflag 0 7]] west \
  [expr {$core_y0 + 0.30 * $core_height}] [expr {$core_y0 + 0.90 * $core_height}] $die_x1 $die_y1

# Link-side scan chains on the west edge, south of the data
set link_scan {}
foreach bit {0 1 2 3 4 5 6} {
  lappend link_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_group $link_scan west [expr {$core_y0 + 0.08 * $core_height}] [expr {$core_y0 + 0.25 * $core_height}] $die_x1 $die_y1

# Uplink framer on the north edge over the west strip
place_group [concat [bus ulk_rd_data 0 31] {ulk_rd_valid ulk_rd_ready ulk_hf_strobe ulk_lof}] north \
  [expr {$core_x0 + 40}] [expr {$west_x - 40}] $die_x1 $die_y1

# Samples on the east edge around the middle
set samples [concat {smp_valid smp_sof} [bus smp_slot 0 1] [bus smp_i0 0 15] [bus smp_q0 0 15] \
  [bus smp_i1 0 15] [bus smp_q1 0 15]]
set middle [expr {($core_y0 + $core_y1) / 2}]
place_group $samples east [expr {$middle - 200}] [expr {$middle + 200}] $die_x1 $die_y1

# Local clock and reset on the south edge at the west end
place_group {loc_clk} south [expr {$core_x0 + 20}] [expr {$core_x0 + 20}] $die_x1 $die_y1
place_group {loc_rst_n} south [expr {$core_x0 + 40}] [expr {$core_x0 + 40}] $die_x1 $die_y1

# Test controls and local-side scan chains on the south edge under the west column
set local_scan {scan_en scan_mode}
foreach bit {7 8 9 10 11 12 13 14 15} {
  lappend local_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_group $local_scan south [expr {$west_x + 100}] [expr {$west_x + $buffer_width - 100}] $die_x1 $die_y1

# Frame strobe on the south edge under the east strip, clear of the coefficient memory
set strobe_x [expr {($east_x + $coef_width + $core_x1) / 2}]
place_group {frm_strobe} south $strobe_x $strobe_x $die_x1 $die_y1

# Check that every pin was placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 5 "pin [$bterm getName] has no place"
  }
}
