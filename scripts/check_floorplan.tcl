# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

# Rounding the outline to whole rows and sites moves utilization by under 0.2 points, so half a point
# catches a netlist whose area moved by about 1% before it is laid out on the frozen outline
set utilization_tolerance 0.005
set placed_stage $::env(CHECK_STAGE)

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

read_platform
read_db $pnr_dir/$placed_stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan, from its DEF, every plain flop at its scan flop's area
set def [open $pnr_dir/1_floorplan.def]
set in_components 0
set cell_area 0.0
foreach line [split [read $def] "\n"] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set scan [scan_master_for $master]
    if {$scan ne ""} {
      set master $scan
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $def
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
check utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% at the floorplan, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
check aspect [expr {abs($aspect - $core_aspect) < 0.01}] [format "core %.3f x %.3f um, %.3f:1" \
  [microns [$core dx]] [microns [$core dy]] $aspect]

# Outline: the frozen figures of the settings, and the die goals of the product's limits
set core_ok [expr {[$core dx] == [dbu $core_width] && [$core dy] == [dbu $core_height]
  && [$core xMin] == [dbu $core_margin] && [$core yMin] == [dbu $core_margin]}]
check "frozen outline" $core_ok [format "core %.3f x %.3f um at %.3f %.3f, frozen %.3f x %.3f um at %.3f" \
  [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]] \
  $core_width $core_height $core_margin]
set limits_name [dict get {base sac.limits.toml w128 sac_w128.limits.toml} $variant]
set limits [open [file join [file dirname $flow_dir] signoff $limits_name]]
set limits_text [read $limits]
close $limits

# Goal of the limits as its min and max, or nothing where the limits have no such goal
proc limit_goal {figure} {
  global limits_text limits_name
  if {![regexp "figure\\s*=\\s*\"$figure\"(\[^\\\[\]*)" $limits_text -> body]} {
    return {}
  }
  if {![regexp {^\s*\nmin\s*=\s*([0-9.]+)\s*\nmax\s*=\s*([0-9.]+)} $body -> low high]} {
    error "floorplan check: the $figure goal in $limits_name has no min and max"
  }
  return [list $low $high]
}

set area_goal [limit_goal die_area_um2]
if {$area_goal eq ""} {
  error "floorplan check: no die_area_um2 goal with min and max in the limits"
}
lassign $area_goal area_min area_max
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
check "die area" [expr {$die_area >= $area_min && $die_area <= $area_max}] \
  [format "%.3f x %.3f um, %.1f um2, goal %s to %s um2" [microns [$die dx]] [microns [$die dy]] $die_area \
  $area_min $area_max]

# Check the die's width and height where the limits give them, which the derivative's limits must
foreach {label figure size} [list width die_width_um [$die dx] height die_height_um [$die dy]] {
  set goal [limit_goal $figure]
  if {$goal eq ""} {
    if {$variant ne "base"} {
      error "floorplan check: no $figure goal in $limits_name"
    }
    continue
  }
  lassign $goal low high
  check "die $label" [expr {[microns $size] >= $low && [microns $size] <= $high}] \
    [format "%.3f um, goal %s to %s um" [microns $size] $low $high]
}

# Macros: every one an SRAM of the product, each bank's share of them
set expected_banks [expr {$variant eq "base" ? [llength [concat {*}[dict values $bank_rows]]] : [llength $sram_faces]}]
set expected_macros [expr {$expected_banks * $srams_per_bank}]
set macros 0
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[[$inst getMaster] getName] eq $sram_master} {
      incr srams
    }
  }
}
check macros [expr {$macros == $expected_macros && $srams == $expected_macros}] \
  "$srams $sram_master of $expected_macros in $expected_banks banks, [expr {$macros - $srams}] other macros"

# SRAMs by bank
set banks [srams_by_bank]
set m4_tracks [track_positions M4]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

if {$variant eq "base"} {
  # SRAM rows, orientations and channels
  set orients {south {MY R0} north {R180 MX}}
  set previous_east ""
  foreach {row bank_list} $bank_rows {
    set previous_east ""
    foreach bank $bank_list {
      lassign [dict get $banks $bank] left right
      set left_box [$left getBBox]
      set right_box [$right getBBox]
      check "bank $bank orientation" [expr {[list [$left getOrient] [$right getOrient]] eq [dict get $orients $row]}] \
        "[$left getOrient] [$right getOrient] in the $row row"
      set channel [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
      check "bank $bank channel" [expr {$channel >= $channel_width - 0.1}] [format "%.2f um wide" $channel]
      foreach inst [list $left $right] {
        set box [$inst getBBox]
        if {$row eq "south"} {
          set gap [microns [expr {[$box yMin] - [$core yMin]}]]
        } else {
          set gap [microns [expr {[$core yMax] - [$box yMax]}]]
        }
        check "bank $bank flush" [expr {$gap >= 0 && $gap < [microns $track_pitch]}] \
          [format "%s %.3f um from the %s core edge" [$inst getName] $gap $row]
      }
      if {$previous_east ne ""} {
        check "bank $bank back" [expr {[$left_box xMin] == $previous_east}] "abuts the bank to its west"
      }
      set previous_east [$right_box xMax]
    }
  }
} else {
  # One SRAM a bank, flush with the north edge and west to east in bank order. MX keeps the pins on the
  # west side and R180 turns them east, each with address, enables and clock at the south end.
  set orients {west MX east R180}
  set previous_east ""
  set in_order 1
  set positions {}
  set bank 0
  foreach face $sram_faces {
    set inst [lindex [dict get $banks $bank] 0]
    set box [$inst getBBox]
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
      error "floorplan check: SRAM [$inst getName] has no clk pin"
    }
    set clock_box [$clock_pin getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set side [expr {$clock_x - [$box xMin] < [$box xMax] - $clock_x ? "west" : "east"}]
    set end [expr {$clock_y - [$box yMin] < [$box yMax] - $clock_y ? "south" : "north"}]
    check "bank $bank orientation" \
      [expr {[$inst getOrient] eq [dict get $orients $face] && $side eq $face && $end eq "south"}] \
      "[$inst getOrient], clock pin on the $side side at the $end end, facing $face in the settings"
    set gap [microns [expr {[$core yMax] - [$box yMax]}]]
    check "bank $bank flush" [expr {$gap >= 0 && $gap < [microns $track_pitch]}] \
      [format "%s %.3f um from the north core edge" [$inst getName] $gap]
    if {$previous_east ne "" && [$box xMin] < $previous_east} {
      set in_order 0
    }
    set previous_east [$box xMax]
    lappend positions [format %.3f [microns [$box xMin]]]
    incr bank
  }
  check "bank order" $in_order "banks 0 to [expr {$bank - 1}] from west to east at x = [join $positions {, }] um"

  # Pairs: back to back in floorplan A, facing each other across the channel in floorplan B
  for {set west_bank 0} {$west_bank < [llength $sram_faces]} {incr west_bank 2} {
    set east_bank [expr {$west_bank + 1}]
    set west_box [[lindex [dict get $banks $west_bank] 0] getBBox]
    set east_box [[lindex [dict get $banks $east_bank] 0] getBBox]
    set channel [expr {[$east_box xMin] - [$west_box xMax]}]
    set faces [lrange $sram_faces $west_bank $east_bank]
    if {$w128_floorplan eq "A"} {
      set ok [expr {$channel == 0 && $faces eq {west east}}]
      set detail [format "back to back in floorplan A, %.3f um apart, facing %s" [microns $channel] [join $faces " and "]]
    } else {
      set ok [expr {$channel >= [dbu $pair_channel] && $faces eq {east west}}]
      set detail [format "facing %s across a %.3f um channel in floorplan B, at least %.1f um" \
        [join $faces " and "] [microns $channel] $pair_channel]
    }
    check "banks $west_bank and $east_bank" $ok $detail
  }

  # Free band: no macro reaches down into it anywhere across the core
  set lowest [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    }
  }
  set band [expr {$lowest - [$core yMin]}]
  check "free band" [expr {$band >= [dbu $free_band]}] \
    [format "%.3f um under the lowest macro across the core, at least %.1f um" [microns $band] $free_band]
}

# Keep-outs: no row and no cell within the keep-out of an SRAM
set keepout [dbu $macro_keepout]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      incr intruders
    }
  }
}
check "SRAM keep-out" [expr {$intruders == 0}] "$intruders rows or cells within $macro_keepout um of an SRAM"

# Pins: edge, layer and order
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach {edge layers names} $pin_edges {
  set ports [ports_in_order $names]
  set wrong {}
  set last_y ""
  set out_of_order 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
    if {$x != ($edge eq "west" ? $west_edge : $east_edge) || [lsearch -exact $layers $layer] < 0} {
      lappend wrong $port
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$last_y ne "" && $y >= $last_y} {
      incr out_of_order
    }
    set last_y $y
  }
  check "$edge pins" [expr {[llength $wrong] == 0 && $out_of_order == 0}] \
    "[llength $ports] pins on [join $layers /], [llength $wrong] off the edge or layer, $out_of_order out of order"
}
set spans {}
foreach group [list $south_west_pins $south_middle_pins $south_east_pins] {
  set wrong 0
  set low [$die xMax]
  set high [$die xMin]
  foreach port [ports_in_order $group] {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] != [$die yMin] || [lsearch -exact $south_pin_layers $layer] < 0} {
      incr wrong
    }
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  lappend spans $low $high
  check "south pins [lindex $group 0]" [expr {$wrong == 0}] \
    [format "%.1f to %.1f um on %s, %d off the edge or layer" [microns $low] [microns $high] \
    [join $south_pin_layers /] $wrong]
}
lassign $spans apb_low apb_high middle_low middle_high scan_low scan_high
if {$variant eq "base"} {
  set macro_west [$die xMax]
  set macro_east [$die xMin]
  dict for {bank pair} $banks {
    foreach inst $pair {
      set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
      set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
  }
  check "south pin order" [expr {$apb_high < $middle_low && $middle_high < $macro_west && $macro_east < $scan_low}] \
    "APB, then clocks and resets west of the SRAM row, then scan east of it"
} else {
  # The derivative keeps the base's group positions from the settings, each within half a pin step
  set tolerance [dbu [expr {$pin_step / 2}]]
  set middle_off [expr {abs($middle_high - [dbu $south_middle_end])}]
  set scan_off [expr {abs($scan_low - [dbu $south_east_start])}]
  check "south pin order" [expr {$apb_high < $middle_low && $middle_high < $scan_low && $middle_off <= $tolerance
    && $scan_off <= $tolerance}] \
    [format "APB to %.3f um, clocks and resets to %.3f um (%.3f in the settings), scan from %.3f um (%.3f in the settings)" \
    [microns $apb_high] [microns $middle_high] $south_middle_end [microns $scan_low] $south_east_start]
}

# Scan chains: walk each one from its input to its output
set domains [clock_domains]
set first_stages [synchronizer_first_stages $domains]
set chain_of [dict create]
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}
set chain 0
set chain_count 0
foreach {port count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $chain_of [$flop getName]]} {
        break
      }
      dict set chain_of [$flop getName] $chain
      if {[dict get $domains [$flop getName]] ne $port} {
        incr foreign
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    set closed [reaches_port $net "$scan_out_port\[$chain\]"]
    set ends_on_stage [expr {$last ne "" && [lsearch -exact $first_stages [$last getName]] >= 0}]
    check "chain $chain" [expr {$closed && $length > 0 && $foreign == 0 && !$ends_on_stage}] \
      "$length flops on $port, $foreign on another clock, [expr {$closed ? {reaches} : {misses}}] its scan output[expr {$ends_on_stage ? {, ends on a synchronizer first stage} : {}}]"
    incr chain
    incr chain_count
  }
}
set unchained 0
dict for {name port} $domains {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chain_of $name]} {
    incr unchained
  }
}
check "scan chains" [expr {$chain_count == 16 && $unchained == 0}] \
  "$chain_count chains, [dict size $chain_of] flops stitched, $unchained scan flops left out"

# Routing layers: the signal range ends at the limits' top layer, and M8 and M9 carry only supply
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} {
  error "floorplan check: no routing top layer in the limits"
}
lassign [split $signal_layers -] lowest highest
check "signal layers" [expr {$highest eq $top_layer}] "$signal_layers, top layer $top_layer"
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
          incr high_shapes
        }
      }
    }
  }
}
check "power-only layers" [expr {$high_shapes == 0}] "$high_shapes signal pins above $top_layer"

# M7 reservation: every third track obstructed over the whole die, and no supply strap on one
set layer [$tech findLayer $reserved_layer]
set reserved [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set tracks [track_positions $reserved_layer]
set missing 0
set extra 0
set index 0
foreach x $tracks {
  set found [dict exists $reserved $x]
  if {$index % $reserved_every == 0 && !$found} {
    incr missing
  } elseif {$index % $reserved_every != 0 && $found} {
    incr extra
  }
  incr index
}
set covered 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      foreach x [dict keys $reserved] {
        if {[$box xMin] < $x && [$box xMax] > $x} {
          incr covered
        }
      }
    }
  }
}
check "$reserved_layer reservation" [expr {$missing == 0 && $extra == 0 && $covered == 0}] \
  "[dict size $reserved] of [llength $tracks] tracks, $missing missing, $extra extra, $covered under a supply strap"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  error "floorplan check: $failed failed"
}
