# Global-route usage around the SRAMs

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {USAGE_DB USAGE_OUT} {
  if {![info exists ::env($name)]} {
    error "route usage: $name is not set"
  }
}

read_platform
read_db $::env(USAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "route usage: $::env(USAGE_DB) has no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# Regions: each SRAM's footprint, and the strip of one base channel width along its pin edge
# A pin edge is the west side in R0 and MX, and the east side in MY and R180.
set strip [dbu $channel_width]
set regions {}
dict for {bank srams} [srams_by_bank] {
  foreach inst $srams {
    set box [$inst getBBox]
    set name "bank $bank [lindex [split [$inst getName] .] end-1]"
    lappend regions "$name over" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] in {R0 MX}} {
      lappend regions "$name pins" [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      lappend regions "$name pins" [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    }
  }
}

# Index of the grid cell that holds a coordinate
proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Count the vertical guides of each layer in every grid cell
set layers {M3 M5 M7}
set usage [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set x [cell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y_first [cell_index $grid_y [$box yMin]]
    set y_last [cell_index $grid_y [expr {[$box yMax] - 1}]]
    # A guide of one grid cell is a pin access or a via, which takes no track across the cell
    if {$y_last == $y_first} {
      continue
    }
    for {set y $y_first} {$y <= $y_last} {incr y} {
      dict incr usage "$layer $x $y"
    }
  }
}
if {$guides == 0} {
  error "route usage: no route guides on [join $layers {, }] in $::env(USAGE_DB)"
}

# Free tracks of a layer in a region: tracks inside it, less those under an obstruction or a supply strap
proc free_tracks {layer_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # An SRAM's obstruction of a layer is taken over its whole footprint
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set free 0
  set total 0
  foreach x [track_positions $layer_name] {
    if {$x < $x1 || $x >= $x2} {
      continue
    }
    incr total
    set length [expr {$y2 - $y1}]
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x && $bx2 > $x && $by1 < $y2 && $by2 > $y1} {
        set length [expr {$length - (min($by2, $y2) - max($by1, $y1))}]
      }
    }
    if {$length > ($y2 - $y1) / 2} {
      incr free
    }
  }
  return [list $free $total]
}

# Report each region: free tracks, guides per grid row on average and at the worst row, and usage
set out [open $::env(USAGE_OUT) w]
puts $out "Global-route guides on the vertical layers around the SRAMs"
puts $out "Layout: $::env(USAGE_DB)"
puts $out ""
puts $out [format "%-28s %-5s %6s %6s %8s %8s %7s %7s" region layer tracks free "mean" "worst" "mean %" "worst %"]
set summary [dict create]
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set column_first [cell_index $grid_x $x1]
  set column_last [cell_index $grid_x [expr {$x2 - 1}]]
  set row_first [cell_index $grid_y $y1]
  set row_last [cell_index $grid_y [expr {$y2 - 1}]]
  foreach layer $layers {
    lassign [free_tracks $layer $x1 $y1 $x2 $y2] free total
    set sum 0
    set worst 0
    for {set y $row_first} {$y <= $row_last} {incr y} {
      set row 0
      for {set x $column_first} {$x <= $column_last} {incr x} {
        if {[dict exists $usage "$layer $x $y"]} {
          incr row [dict get $usage "$layer $x $y"]
        }
      }
      incr sum $row
      set worst [expr {max($worst, $row)}]
    }
    set mean [expr {double($sum) / ($row_last - $row_first + 1)}]
    if {$free == 0} {
      puts $out [format "%-28s %-5s %6d %6d %8.1f %8d %7s %7s" $name $layer $total $free $mean $worst blocked blocked]
      continue
    }
    set mean_pct [expr {100.0 * $mean / $free}]
    set worst_pct [expr {100.0 * $worst / $free}]
    puts $out [format "%-28s %-5s %6d %6d %8.1f %8d %6.1f%% %6.1f%%" $name $layer $total $free $mean $worst \
      $mean_pct $worst_pct]
    set key "[lindex $name end] $layer"
    if {![dict exists $summary $key] || [dict get $summary $key] < $worst_pct} {
      dict set summary $key $worst_pct
    }
  }
}
puts $out ""
dict for {key value} $summary {
  puts $out [format "worst %-10s %6.1f%%" $key $value]
}
close $out
puts "route usage: [llength $regions] regions, $guides guides on [join $layers {, }], in $::env(USAGE_OUT)"
