# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_platform
read_verilog $::env(NETLIST)
link_design $top_module
source_hook floorplan

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Count cell area with every plain flop at its scan flop's area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan [scan_master_for $master]
  if {$scan ne ""} {
    set area [expr {[microns [$scan getWidth]] * [microns [$scan getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Report the starting utilization that this netlist gives on the frozen outline
set width $core_width
set height $core_height
if {abs($height / $row_height - round($height / $row_height)) > 1e-6
    || abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  error "outline $width x $height um is not a whole number of rows and sites"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "outline: %.3f x %.2f um (fixed), cells %.1f um2 (%d flops at scan area), macros %.1f um2, utilization %.2f%%" \
  $width $height $cell_area $flops $macro_area $utilization]

set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]] \
  -site $site_name
source $track_script

# Find the lowest signal pin of the SRAM, to put its pins on the M4 tracks
set banks [srams_by_bank]
set sram [lindex [dict get $banks 0] 0]
set macro_width [microns [[$sram getMaster] getWidth]]
set macro_height [microns [[$sram getMaster] getHeight]]
set pin_offset [[$sram getMaster] getHeight]
foreach mterm [[$sram getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_offset [expr {min($pin_offset, ([$box yMin] + [$box yMax]) / 2)}]
    }
  }
}
set m4_tracks [track_positions M4]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
set core [$block getCoreArea]
set height_dbu [[$sram getMaster] getHeight]
set south_y [expr {[$core yMin] + ($track_origin - [$core yMin] - $pin_offset) % $track_pitch}]
set north_base [expr {[$core yMax] - $height_dbu}]
set north_y [expr {$north_base - ($north_base + $height_dbu - $pin_offset - $track_origin) % $track_pitch}]

if {$variant eq "base"} {
  # Check that both SRAM rows fit with room between them
  set channel [expr {round($channel_width / $site_width) * $site_width}]
  set row_length [expr {4 * $macro_width + 2 * $channel}]
  if {$row_length >= $width || 2 * $macro_height >= $height} {
    error "outline $width x $height leaves no room around the SRAM rows"
  }

  # Place the SRAM rows flush with the core edges, pins on track and facing the channel
  set row_start [expr {$core_margin + round(($width - $row_length) / 2 / $site_width) * $site_width}]
  foreach {row orients y} [list south {MY R0} [microns $south_y] north {R180 MX} [microns $north_y]] {
    set x $row_start
    foreach bank [dict get $bank_rows $row] {
      foreach inst [dict get $banks $bank] orient $orients {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + $macro_width + ($orient eq [lindex $orients 0] ? $channel : 0)}]
      }
    }
  }
} else {
  # Check that the SRAMs fit in one row above the free band
  set open_width [expr {$width - 4 * $macro_width - 2 * $pair_channel}]
  if {$open_width <= 0 || $height - $macro_height < $free_band} {
    error "outline $width x $height leaves no room for the SRAM row and the band under it"
  }
  set open_area [expr {$open_width / 3}]

  # Place the SRAMs flush with the north edge, address, enables and clock at the south end, pins on track
  # MX keeps the pins on the west side and R180 turns them to the east side.
  set x [expr {$core_margin + $open_area}]
  foreach bank {0 1 2 3} face $sram_faces {
    if {$bank % 2 == 0} {
      set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
    }
    set orient [dict get {west MX east R180} $face]
    set inst [lindex [dict get $banks $bank] 0]
    place_macro -macro_name [$inst getName] -location [list $x [microns $north_y]] -orientation $orient -exact
    set x [expr {$x + $macro_width + ($bank % 2 == 0 ? $pair_channel : $open_area)}]
  }
}
foreach bank [lsort [dict keys $banks]] {
  foreach inst [dict get $banks $bank] {
    set box [$inst getBBox]
    puts [format "bank %s: %s %s at %.3f %.3f" $bank [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# Insert taps, cutting rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Place west and east pins spread over the edge in data-flow order
foreach {edge layers names} $pin_edges {
  set ports [ports_in_order $names]
  set step [expr {($die_height - 2 * $pin_corner_space) / ([llength $ports] - 1)}]
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  set index 0
  foreach port $ports {
    set y [expr {$die_height - $pin_corner_space - $index * $step}]
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] -location [list $x $y] \
      -force_to_die_boundary
    incr index
  }
  puts [format "%s edge: %d pins, %.3f um apart" $edge [llength $ports] $step]
}

# Place south pins: APB from the west corner, clocks and resets up to the base's SRAM row, scan after it
set groups [list \
  [ports_in_order $south_west_pins] $pin_corner_space 1 \
  [ports_in_order $south_middle_pins] $south_middle_end -1 \
  [ports_in_order $south_east_pins] $south_east_start 1]
set spans {}
foreach {ports start direction} $groups {
  set index 0
  foreach port $ports {
    set x [expr {$start + $direction * $index * $pin_step}]
    place_pin -pin_name $port -layer [lindex $south_pin_layers [expr {$index % 2}]] \
      -location [list $x 0] -force_to_die_boundary
    incr index
  }
  set end [expr {$start + $direction * ($index - 1) * $pin_step}]
  lappend spans [expr {min($start, $end)}] [expr {max($start, $end)}]
  puts [format "south edge: %d pins from %.2f to %.2f um" [llength $ports] $start $end]
}
# Check that the groups keep apart and clear of the east corner
lappend spans [expr {$die_width - $pin_corner_space}]
foreach {left right} [lrange $spans 1 end] {
  if {$left >= $right} {
    error "south pin groups overlap or run past the corner at $left um"
  }
}

# Reserve every third M7 track for the top level
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
set index 0
foreach x [track_positions $reserved_layer] {
  if {$index % $reserved_every == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "$reserved_layer: $reserved of $index tracks reserved"

save_stage 1_floorplan
