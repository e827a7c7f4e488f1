# Placement guides by unit

# Guide sizes (um): depth of each bank's box into the band and its reach beyond the channel, width of the
# west lane for the ingress, policy and verdict, and height of the APB corner
set guide_mouth_depth 12.0
set guide_mouth_margin 8.0
set guide_ingress_width 24.0
set guide_apb_height 20.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout [dbu $macro_keepout]

# Find each bank's channel, the span of the SRAM rows and the band between them
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_west [$core xMax]
set row_east [$core xMin]
set band_bottom [$core yMin]
set band_top [$core yMax]
set channels [dict create]
dict for {bank pair} [srams_by_bank] {
  set outlines {}
  foreach inst $pair {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lsort -integer -index 0 $outlines] west east
  lassign $west x1 y1 x2 y2
  set x3 [lindex $east 0]
  set row_west [expr {min($row_west, $x1)}]
  set row_east [expr {max($row_east, [lindex $east 2])}]
  if {$y1 > $middle} {
    set band_top [expr {min($band_top, $y1)}]
    set side north
  } else {
    set band_bottom [expr {max($band_bottom, $y2)}]
    set side south
  }
  dict set channels $bank [list $x2 $y1 $x3 $y2 $side]
}
puts [format "guides: SRAM rows from x %.1f to %.1f um, band from y %.1f to %.1f um" [microns $row_west] \
  [microns $row_east] [microns $band_bottom] [microns $band_top]]

# Bounding box of the ports whose names match a pattern
proc port_span {pattern} {
  set span {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$span eq ""} {
      set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $span x1 y1 x2 y2
    set span [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  if {$span eq ""} {
    error "guides: no port matches $pattern"
  }
  return $span
}

# Put the movable cells under some name prefixes into a region of the given boxes
# Global placement treats a region of any type as a fence both ways: its cells stay inside, and no other
# cell enters it. The guides therefore cover every unit, and are released for a second, free placement.
proc guide_unit {name prefixes boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} {
      error "guides: box $box of $name is empty"
    }
    odb::dbBox_create $region {*}$box
    set box_area [expr {$box_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    # Names keep the netlist's escapes, as in g_bank\[0\]
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        break
      }
    }
  }
  if {$cells == 0} {
    error "guides: no movable cell of $name under $prefixes"
  }
  puts [format "guides: %-16s %6d cells, %7.1f um2 in %7.1f um2 of %d boxes, %.0f%% full" $name $cells \
    $cell_area $box_area [llength $boxes] [expr {100 * $cell_area / $box_area}]]
}

# Guide each bank into its channel and the band just outside its mouth
set mouth_depth [dbu $guide_mouth_depth]
set mouth_margin [dbu $guide_mouth_margin]
dict for {bank channel} $channels {
  lassign $channel x1 y1 x2 y2 side
  if {$side eq "north"} {
    set mouth [list [expr {$x1 - $mouth_margin}] [expr {$band_top - $mouth_depth}] [expr {$x2 + $mouth_margin}] $band_top]
  } else {
    set mouth [list [expr {$x1 - $mouth_margin}] $band_bottom [expr {$x2 + $mouth_margin}] [expr {$band_bottom + $mouth_depth}]]
  }
  guide_unit bank_$bank [list "g_bank\[$bank\]."] \
    [list [list [expr {$x1 + $keepout}] $y1 [expr {$x2 - $keepout}] $y2] $mouth]
}

# Guide the tracker and the drain arbiter into the band from the first mouth east, column by column, so
# that the tracker stays within reach of the ingress stall and of the mesh-stop responses
set mouths_west $row_east
set edges [list $row_east]
dict for {bank channel} $channels {
  lassign $channel x1 y1 x2
  set mouths_west [expr {min($mouths_west, $x1 - $mouth_margin)}]
  lappend edges [expr {$x1 - $mouth_margin}] [expr {$x2 + $mouth_margin}]
}
set edges [lsort -integer -unique $edges]
set band_boxes {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set bottom $band_bottom
  set top $band_top
  dict for {bank channel} $channels {
    lassign $channel x1 y1 x2 y2 side
    if {$x1 - $mouth_margin <= $left && $right <= $x2 + $mouth_margin} {
      if {$side eq "north"} {
        set top [expr {$band_top - $mouth_depth}]
      } else {
        set bottom [expr {$band_bottom + $mouth_depth}]
      }
    }
  }
  lappend band_boxes [list $left $bottom $right $top]
}
guide_unit band {u_tracker. u_drain_arbiter.} $band_boxes

# Guide the west units: the ingress along the edge as far south as the snoop-notice pins reach, the policy
# stage and the verdict south of it, the APB registers in the corner above their pins, and the occupancy
# table between all of these and the band, whose west end it also takes
set west_x1 [$core xMin]
set west_x2 [expr {$row_west - $keepout}]
set lane_x2 [expr {$west_x1 + [dbu $guide_ingress_width]}]
set ingress_south [lindex [port_span hn_snp_*] 1]
set apb_north [expr {[$core yMin] + [dbu $guide_apb_height]}]
guide_unit ingress {u_ingress.} [list [list $west_x1 $ingress_south $lane_x2 [$core yMax]]]
guide_unit policy {u_policy. u_verdict.} [list [list $west_x1 $apb_north $lane_x2 $ingress_south]]
guide_unit apb {u_apb_regs.} [list [list $west_x1 [$core yMin] $west_x2 $apb_north]]
guide_unit occupancy {u_occupancy.} [list [list $lane_x2 $apb_north $west_x2 [$core yMax]] \
  [list $row_west $band_bottom $mouths_west $band_top]]

# Guide the mesh output east of the SRAM rows
guide_unit mesh_out {u_mesh_out.} [list [list [expr {$row_east + $keepout}] [$core yMin] [$core xMax] [$core yMax]]]

# Drop the guides, so that a second placement can move every cell freely from the guided start
proc release_place_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "guides: released"
}
