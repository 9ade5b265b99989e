# Long-reach macro placement, keep-outs and pins

# Take the helper procs of the block's floorplan script
# Only its proc commands are run, so the block's own placement stays out.
set channel [open [file join $::env(FLOW_DIR) floorplan.tcl]]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc\s} $command]} {
    eval $command
  }
  set command ""
}
close $channel
foreach name {snap snap_up to_dbu block_um place_group bus} {
  if {[info procs $name] eq ""} {
    utl::error FLW 110 "the block's floorplan script no longer defines $name"
  }
}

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
set buffers {}
set coefficients {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::env(BUFFER_RAM) && [regexp {g_buf\\?\[(\d+)\\?\]} $name -> index]} {
    dict set buffers $index $inst
  } elseif {$master eq $::env(COEF_RAM) && [regexp {g_lane\\?\[(\d+)\\?\]} $name -> index]} {
    dict set coefficients $index $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 111 "unexpected macro $name ($master)"
  }
}
if {[dict size $buffers] != 8 || [dict size $coefficients] != 2} {
  utl::error FLW 112 "found [dict size $buffers] buffer and [dict size $coefficients] coefficient macros, expected 8 and 2"
}

set buffer_master [[dict get $buffers 0] getMaster]
set coef_master [[dict get $coefficients 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

# Derive the bands from the core
# The coefficient memories stand in the east strip, so the outer channels
# hold only the pin logic of two buffers each. The middle channel serves four
# buffers and also draws the unpacker and write distribution, which settle
# between the write stages, so it takes what the outer channels leave. At
# 1 : 2 : 1 the final revision overflowed 12,438 global-route edges and
# missed setup by 0.39 ns.
# The north channel keeps a quarter, not a fifth like the south one, because
# at a fifth a Metal5 pair of the channel grid fell in the upper back-to-back
# gap, and its via to TopMetal1 at the column gap broke the minimum cut rule.
set gap 30.0
set west_strip 420.0
set channels [expr {$core_height - 4 * $buffer_height - 2 * $gap}]
set south_channel [expr {$channels / 5.0}]
set north_channel [expr {$channels / 4.0}]
set middle_channel [expr {$channels - $south_channel - $north_channel}]

set row4_y [snap [expr {$core_y0 + $south_channel}] $core_y0 3.78]
set row3_y [snap_up [expr {$row4_y + $buffer_height + $gap}] $core_y0 0.42]
set row2_y [snap [expr {$row3_y + $buffer_height + $middle_channel}] $core_y0 3.78]
set row1_y [snap_up [expr {$row2_y + $buffer_height + $gap}] $core_y0 0.42]
set row_y [list $row1_y $row2_y $row3_y $row4_y]
set row_orient {MX R0 MX R0}

set west_x [snap [expr {$core_x0 + $west_strip}] $core_x0 0.48]
set east_x [snap_up [expr {$west_x + $buffer_width + $gap}] $core_x0 0.48]
set columns_x1 [expr {$east_x + $buffer_width}]

puts [format "core %.2f x %.2f um, channels %.2f %.2f %.2f um, east strip %.2f um" \
  [expr {$core_x1 - $core_x0}] $core_height [expr {$row4_y - $core_y0}] \
  [expr {$row2_y - $row3_y - $buffer_height}] [expr {$core_y1 - $row1_y - $buffer_height}] \
  [expr {$core_x1 - $columns_x1}]]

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

# Place the coefficient memories at the north and south edges of the east strip
# Each lane sits between its memory and the middle of the strip, so both
# memories face inward.
set coef_x [snap [expr {($columns_x1 + $core_x1 - $coef_width) / 2}] $core_x0 0.48]

set coef_north [dict get $coefficients 0]
$coef_north setOrient R0
$coef_north setLocation [to_dbu $coef_x $dbu] [to_dbu [expr {$core_y1 - $coef_height}] $dbu]
$coef_north setPlacementStatus FIRM

set coef_south [dict get $coefficients 1]
$coef_south setOrient MX
$coef_south setLocation [to_dbu $coef_x $dbu] [to_dbu $core_y0 $dbu]
$coef_south setPlacementStatus FIRM
puts [format "coefficient memories at x %.2f, pins facing the middle of the east strip" $coef_x]

# Keep cells a few microns off every macro edge
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_dbu [expr {int($halo * $dbu)}]
foreach inst [concat [dict values $buffers] [dict values $coefficients]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Block the back-to-back gaps and the column gap
block_um $block $west_x [expr {$row4_y + $buffer_height}] $columns_x1 $row3_y $dbu
block_um $block $west_x [expr {$row2_y + $buffer_height}] $columns_x1 $row1_y $dbu
block_um $block [expr {$west_x + $buffer_width}] $row4_y $east_x [expr {$row1_y + $buffer_height}] $dbu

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

# Frame strobe on the south edge of the east strip, west of the coefficient memory
set strobe_x [snap [expr {($columns_x1 + $coef_x) / 2}] $core_x0 0.48]
place_group {frm_strobe} south $strobe_x $strobe_x $die_x1 $die_y1

# Check that every pin was placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 113 "pin [$bterm getName] has no place"
  }
}
