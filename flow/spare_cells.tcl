# Spare cell clusters

# Place one cluster of spare gates in each tile of the core that holds logic, on free sites
# nearest the logic cell closest to the tile's centre. Every spare input is tied low through the
# cluster's own tie cell and every output is left open. The cells are fixed and dont_touch, so that
# repair, the clock tree and the post-route ECO neither remove, resize nor move them.
proc place_spare_clusters {} {
  global spare_tile spare_max_distance spare_cells
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the rows and the spans that placed cells take in each
  set rows {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    lappend rows [list [lindex $origin 1] [lindex $origin 0] [$row getSpacing] [$row getSiteCount] \
      [$row getOrient] [$site getHeight]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [lindex $rows 0 5]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  # Find the tiles that hold logic, each with the logic cell nearest its centre
  set core [$block getCoreArea]
  set tile [dbu $spare_tile]
  set columns [expr {int(ceil(double([$core dx]) / $tile))}]
  set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
  set logic {}
  set nearest [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend logic [list $x $y]
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile)}]
    set tile_row [expr {min($tile_rows - 1, ($y - [$core yMin]) / $tile)}]
    set centre_x [expr {[$core xMin] + $column * $tile + $tile / 2}]
    set centre_y [expr {[$core yMin] + $tile_row * $tile + $tile / 2}]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set key [list $tile_row $column]
    if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
      dict set nearest $key [list $distance $x $y]
    }
  }

  # Place a cluster in each tile, then one more at the logic cell farthest from any cluster until
  # every logic cell is within the distance
  set clusters {}
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $nearest]]] {
    lassign [dict get $nearest $key] -> target_x target_y
    lappend clusters [spare_cluster $block $db [llength $clusters] $target_x $target_y $rows taken]
  }
  set tiled [llength $clusters]
  set nearest_distance [lmap point $logic {expr {1 << 40}}]
  set added $clusters
  while 1 {
    lassign [farthest_logic_cell $logic nearest_distance $added] worst x y
    if {[microns $worst] <= $spare_max_distance} {
      break
    }
    set centre [spare_cluster $block $db [llength $clusters] $x $y $rows taken]
    set reach [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {[microns $reach] > $spare_max_distance} {
      error [format "spare cells: the nearest free span to the logic cell at (%.1f, %.1f) um is %.1f um away" \
        [microns $x] [microns $y] [microns $reach]]
    }
    set added [list $centre]
    lappend clusters $centre
  }
  global_connect
  set count [expr {[llength $clusters] * (1 + [tcl::mathop::+ {*}[dict values $spare_cells]])}]
  puts [format "spare cells: %d clusters (%d by tile, %d added), %d cells, worst distance from a logic cell to its cluster %.1f um (limit %.1f um)" \
    [llength $clusters] $tiled [expr {[llength $clusters] - $tiled}] $count [microns $worst] $spare_max_distance]
  return $clusters
}

# Create one cluster in the free row span nearest a point, its tie cell first, and return its centre
# The cluster stays in one piece, so that the gaps between logic cells are left to repair buffers.
proc spare_cluster {block db cluster target_x target_y rows taken_name} {
  global spare_cells spare_prefix spare_max_distance
  upvar $taken_name taken
  set masters [list TIELOx1_ASAP7_75t_L]
  foreach {master_name number} $spare_cells {
    lappend masters {*}[lrepeat $number $master_name]
  }
  set width 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no cell $master_name"
    }
    incr width [$master getWidth]
  }
  # Take one span for the whole cluster where it lies within half the distance, else the nearest
  # gap for each cell, as in the densest channels
  lassign [free_span $width $target_x $target_y $rows taken] x y orient
  set whole [expr {[microns [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]] <= $spare_max_distance / 2}]
  if {$whole} {
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }

  set tie_net [odb::dbNet_create $block ${spare_prefix}${cluster}_tie_lo]
  set members {}
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    set name [expr {[llength $members] == 0 ? "${spare_prefix}${cluster}_tie" : "${spare_prefix}${cluster}_[expr {[llength $members] - 1}]"}]
    if {!$whole} {
      lassign [free_span [$master getWidth] $target_x $target_y $rows taken] x y orient
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[[$iterm getMTerm] getName] eq "L"} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr sum_x $inst_x
    incr sum_y $inst_y
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Logic cell farthest from its nearest cluster, as {distance x y}, after new clusters
# The distance of every logic cell to its nearest cluster so far is kept in a list.
proc farthest_logic_cell {logic distances_name added} {
  upvar $distances_name distances
  set worst {-1 0 0}
  set updated {}
  foreach point $logic best $distances {
    lassign $point x y
    foreach centre $added {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend updated $best
    if {$best > [lindex $worst 0]} {
      set worst [list $best $x $y]
    }
  }
  set distances $updated
  return $worst
}

# Free span of a width in the rows, nearest a point, as {x y orient}
proc free_span {width target_x target_y rows taken_name} {
  upvar $taken_name taken
  set best ""
  set by_distance [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $target_y)}] $row}]]
  foreach entry $by_distance {
    lassign $entry dy row
    lassign $row y x0 step sites orient
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set row_end [expr {$x0 + $sites * $step}]
    set free_start $x0
    foreach span [concat $spans [list [list $row_end $row_end]]] {
      lassign $span start end
      set free_end [expr {min($start, $row_end)}]
      if {$free_end - $free_start >= $width} {
        # Take the site in this gap nearest the target
        set x [expr {max($free_start, min($target_x - $width / 2, $free_end - $width))}]
        set x [expr {$x0 + (($x - $x0 + $step - 1) / $step) * $step}]
        if {$x + $width <= $free_end} {
          set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orient]
          }
        }
      }
      set free_start [expr {max($free_start, $end)}]
    }
  }
  if {$best eq ""} {
    error "spare cells: no free span of [microns $width] um"
  }
  return [lrange $best 1 end]
}
