# Abstract check

source [file join [file dirname [info script]] .. flow settings.tcl]

set abstract $::env(ABSTRACT_LEF)
set out_dir $::env(VIEW_CHECK_DIR)
file mkdir $out_dir
set report [open $out_dir/abstract.rpt w]

set passed 0
set failed 0
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS  $name: $detail"
  } else {
    incr failed
    say "FAIL  $name: $detail"
  }
}

# Read the abstract over the technology alone
read_lef $tech_lef
read_lef $abstract
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL" || $master eq ""} {
  error "abstract check: $abstract has no macro $top_module"
}
set units [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global units
  return [expr {round($microns * $units)}]
}
proc microns {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}
say "abstract check: $abstract"

# Check that the abstract is a block whose origin is the die's lower left corner, as the track grid assumes
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
check outline [expr {[$master getType] eq "BLOCK" && $origin_x == 0 && $origin_y == 0 && $width > 0 && $height > 0}] \
  [format "CLASS %s, %.3f x %.3f um, origin %.3f %.3f" [$master getType] [microns $width] [microns $height] \
  [microns $origin_x] [microns $origin_y]]

# Collect the pins and their shapes
set signal_pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "abstract check: a shape of pin [$mterm getName] has no layer"
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    check "pin [$mterm getName]" 0 "no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] [list [$mterm getSigType] $shapes]
  } else {
    dict set signal_pins [$mterm getName] $shapes
  }
}

# Pins of the abstract named in a list, each bus in bit order
proc pins_in_order {names} {
  global signal_pins
  set found {}
  foreach name $names {
    set bits {}
    foreach pin [dict keys $signal_pins] {
      if {$pin eq $name} {
        lappend bits [list 0 $pin]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $pin -> base index] && $base eq $name} {
        lappend bits [list $index $pin]
      }
    }
    if {[llength $bits] == 0} {
      check "pin $name" 0 "in the settings but not in the abstract"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Check one group of pins in edge order: its edge, its alternating layers and its direction along the edge
proc check_pin_group {label edge layers names step} {
  global signal_pins width height placed
  set pins [pins_in_order $names]
  set misses {}
  set previous ""
  set index 0
  foreach pin $pins {
    dict set placed $pin 1
    set layer [lindex $layers [expr {$index % 2}]]
    set shapes [dict get $signal_pins $pin]
    set position ""
    foreach shape $shapes {
      lassign $shape shape_layer left bottom right top
      set on_edge [dict get [list west [expr {$left == 0}] east [expr {$right == $width}] \
        south [expr {$bottom == 0}]] $edge]
      if {$shape_layer ne $layer || !$on_edge} {
        lappend misses "$pin on $shape_layer at [microns $left] [microns $bottom] [microns $right] [microns $top]"
      }
      set position [expr {$edge eq "south" ? ($left + $right) / 2 : ($bottom + $top) / 2}]
    }
    if {$previous ne "" && ($position - $previous) * $step <= 0} {
      lappend misses "$pin out of order at [microns $position] um"
    }
    set previous $position
    incr index
  }
  set detail "[llength $pins] pins on the $edge edge on [join $layers { and }] in turn"
  if {[llength $misses] > 0} {
    set detail "$detail, misses ([llength $misses]): [join [lrange $misses 0 9] {; }]"
  }
  check "$label pins" [expr {[llength $pins] > 0 && [llength $misses] == 0}] $detail
}

# Check the west and east pins, north to south
set placed [dict create]
foreach {edge layers names} $pin_edges {
  check_pin_group $edge $edge $layers $names -1
}

# Check the south pins: APB eastward from the west corner, clocks and resets westward, scan eastward
foreach {label names step} [list "south APB" $south_west_pins 1 "south clock and reset" $south_middle_pins -1 \
    "south scan" $south_east_pins 1] {
  check_pin_group $label south $south_pin_layers $names $step
}

# Check that the settings place every signal pin of the abstract
set unplaced {}
foreach pin [dict keys $signal_pins] {
  if {![dict exists $placed $pin]} {
    lappend unplaced $pin
  }
}
set detail "[dict size $signal_pins] signal pins, [llength $unplaced] not in the settings' pin lists"
if {[llength $unplaced] > 0} {
  set detail "$detail: [join [lrange $unplaced 0 9] { }]"
}
check "pin list" [expr {[llength $unplaced] == 0}] $detail

# Check the supply pins: full-height M9 straps of the grid's width and pitch over the whole die. The
# other shapes are stubs where inner straps meet the die edge, and must stay at that edge.
lassign $m9_straps strap_width - strap_pitch
set edge_depth [dbu 0.1]
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name]} {
    check "supply $name" 0 "no $use pin"
    continue
  }
  lassign [dict get $supply_pins $name] sig_type shapes
  set straps {}
  set stubs [dict create]
  set misses {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$layer eq "M9" && $bottom == 0 && $top == $height} {
      if {$right - $left != [dbu $strap_width]} {
        lappend misses "M9 strap [microns [expr {$right - $left}]] um wide at x = [microns $left]"
      }
      lappend straps $left
      continue
    }
    set depths {}
    if {$left == 0} {
      lappend depths $right
    }
    if {$bottom == 0} {
      lappend depths $top
    }
    if {$right == $width} {
      lappend depths [expr {$width - $left}]
    }
    if {$top == $height} {
      lappend depths [expr {$height - $bottom}]
    }
    if {[llength $depths] == 0} {
      lappend misses "$layer shape inside the die at [microns $left] [microns $bottom]"
    } elseif {[tcl::mathfunc::min {*}$depths] > $edge_depth} {
      lappend misses "$layer shape reaching [microns [tcl::mathfunc::min {*}$depths]] um into the die at [microns $left] [microns $bottom]"
    }
    dict incr stubs $layer
  }
  set straps [lsort -integer $straps]
  set gaps [lsort -unique [lmap a [lrange $straps 0 end-1] b [lrange $straps 1 end] {expr {$b - $a}}]]
  set least [expr {int([microns $width] / $strap_pitch)}]
  if {$gaps ne "" && $gaps ne [dbu $strap_pitch]} {
    lappend misses "strap pitch [join [lmap gap $gaps {microns $gap}] {, }] um"
  }
  if {[llength $straps] < $least} {
    lappend misses "[llength $straps] M9 straps, fewer than $least"
  }
  set detail [format "%s, %d full-height M9 straps of %.2f um every %.2f um" $sig_type [llength $straps] \
    $strap_width $strap_pitch]
  if {[dict size $stubs] > 0} {
    set detail "$detail, edge stubs [join [lmap {layer count} $stubs {string cat $layer : $count}] { }]"
  }
  if {[llength $misses] > 0} {
    set detail "$detail, misses: [join [lrange $misses 0 9] {; }]"
  }
  check "supply $name" [expr {$sig_type eq $use && [llength $misses] == 0}] $detail
}
foreach name [dict keys $supply_pins] {
  if {$name ni {VDD VSS}} {
    check "supply $name" 0 "a supply pin that the grid does not have"
  }
}

# Take the reserved layer's pitch from the technology and its first track from the platform's
# track script, which the floorplan used, because the technology LEF gives no offset
set layer [$tech findLayer $reserved_layer]
set pitch [$layer getPitch]
set channel [open $track_script]
set tracks_text [read $channel]
close $channel
if {![regexp "make_tracks\\s+$reserved_layer\\s+-x_offset\\s+(\\S+)\\s+-x_pitch\\s+(\\S+)" $tracks_text -> offset script_pitch]} {
  error "abstract check: no $reserved_layer tracks in $track_script"
}
check "$reserved_layer track grid" [expr {[$layer getDirection] eq "VERTICAL" && [dbu $script_pitch] == $pitch}] \
  [format "%s, pitch %.3f um in the technology, %.3f um from x = %.3f um in the track script" \
  [$layer getDirection] [microns $pitch] $script_pitch $offset]
set offset [dbu $offset]

# Collect every shape of the reserved layer, obstructions and pins alike
set shapes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name pin} $supply_pins {
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq $reserved_layer} {
      lappend shapes [list "$name supply pin" {*}[lrange $shape 1 end]]
    }
  }
}
dict for {name pin_shapes} $signal_pins {
  foreach shape $pin_shapes {
    if {[lindex $shape 0] eq $reserved_layer} {
      lappend shapes [list "$name pin" {*}[lrange $shape 1 end]]
    }
  }
}

# Check that the block's wire-wide shapes sit on that grid, which confirms the grid. The supply
# straps of the layer lie between tracks on purpose, and are known by the pin stubs at their ends.
set strap_columns [dict create]
foreach shape $shapes {
  lassign $shape owner left bottom right top
  if {[string match "* supply pin" $owner]} {
    dict set strap_columns "$left $right" 1
  }
}
set wire [$layer getWidth]
set on_grid 0
set straps 0
set off_grid {}
foreach shape $shapes {
  lassign $shape owner left bottom right top
  if {$right - $left != $wire} {
    continue
  }
  if {(($left + $right) / 2 - $offset) % $pitch == 0} {
    incr on_grid
  } elseif {[dict exists $strap_columns "$left $right"]} {
    incr straps
  } else {
    lappend off_grid " $owner at x = [microns $left]"
  }
}
check "$reserved_layer shapes on the grid" [expr {$on_grid > 0 && [llength $off_grid] == 0}] \
  "[llength $shapes] shapes, $on_grid wire-wide on tracks, $straps of supply straps between tracks,\
  [llength $off_grid] others off the tracks[join [lrange $off_grid 0 9] {, }]"

# Check every reserved track: no shape may come within half a wire and the spacing that its own
# width needs, so that a wire of the layer's width fits on the track over the whole height
set last [expr {($width - $wire / 2 - $offset) / $pitch}]
set reserved [expr {$last / $reserved_every + 1}]
set blocked [dict create]
foreach shape $shapes {
  lassign $shape owner left bottom right top
  set clearance [expr {$wire / 2 + [$layer getSpacing [expr {min($right - $left, $top - $bottom)}] [expr {$top - $bottom}]]}]
  set first [expr {max(0, int(floor(double($left - $clearance - $offset) / $pitch)) + 1)}]
  set final [expr {min($last, int(ceil(double($right + $clearance - $offset) / $pitch)) - 1)}]
  for {set index $first} {$index <= $final} {incr index} {
    if {$index % $reserved_every == 0} {
      dict lappend blocked $index "$owner [microns $left]-[microns $right]"
    }
  }
}
set detail [format "1 in %d tracks from x = %.3f um: %d tracks, %d blocked" $reserved_every [microns $offset] \
  $reserved [dict size $blocked]]
if {[dict size $blocked] > 0} {
  set details [lmap index [lrange [lsort -integer [dict keys $blocked]] 0 9] {
    string cat "track $index at x = [microns [expr {$offset + $index * $pitch}]] by " [join [dict get $blocked $index] ", "]
  }]
  set detail "$detail: [join $details {; }]"
}
check "reserved $reserved_layer tracks" [expr {$reserved > 0 && [dict size $blocked] == 0}] $detail

say "abstract check: $passed passed, $failed failed"
close $report
if {$failed > 0} {
  puts "abstract check: FAIL"
  exit 1
}
puts "abstract check: PASS"
