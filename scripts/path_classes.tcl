# Setup endpoints of a routed layout under a slack bound at the slow corner, sorted into classes
#
# Reads PATHS_DB (a final database) with PATHS_SPEF, or a global route's database with PATHS_SPEF=global,
# which routes it again on the flow's settings for wire estimates, the slow corner's libraries and the functional
# constraints at the core clock period that SAC_CLK_PERIOD gives, with scan_en held at 0 as sign-off's
# functional mode holds it. Every endpoint whose worst setup slack lies below PATHS_BOUND (ps) is put
# into a class: the unit its worst path starts in, the unit it ends in, and the kind of end (SRAM
# address, SRAM data or enable, clock gate enable, flop, output port). Writes PATHS_OUT: one row a
# class with its count, worst slack and one example, then every endpoint.
#
# It stops with an error where no path is timed or where an endpoint fits no class.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {PATHS_DB PATHS_SPEF PATHS_BOUND PATHS_OUT SAC_CLK_PERIOD} {
  if {![info exists ::env($name)]} {
    error "path classes: $name is not set"
  }
}
set bound $::env(PATHS_BOUND)

# The functional constraints as sign-off reads them: clocks propagated and scan_en held at 0
read_platform
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
set ::env(SAC_SCAN_EN_FREE) 0
read_sdc $::env(FUNC_SDC)
source $rc_script
if {$::env(PATHS_SPEF) eq "global"} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  source_hook setup
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -congestion_iterations $route_congestion_iterations
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PATHS_SPEF)
}

# Unit of a pin or port: the instance path's first level with its indices made general, or the port's group
proc unit_of {name is_port} {
  if {$is_port} {
    if {[regexp {^(hn|ms|apb|scan)_} $name -> prefix]} {
      return "port ${prefix}_*"
    }
    return "port $name"
  }
  set first [lindex [split $name .] 0]
  if {[string match {g_bank*} $first]} {
    return "bank"
  }
  if {[string match {u_*} $first]} {
    return [string range $first 2 end]
  }
  # Cells that repair or the tree added at the top take the unit of no module
  return "top"
}

proc end_kind {pin_name is_port} {
  if {$is_port} {
    return "output port"
  }
  set pin [lindex [split $pin_name /] end]
  set inst [get_cells -of_objects [get_pins $pin_name]]
  set cell [get_property $inst ref_name]
  if {$cell eq $::sram_master} {
    if {[string match addr_in* $pin]} {
      return "SRAM address"
    }
    return "SRAM data or enable"
  }
  if {[string match ICG* $cell]} {
    return "clock gate enable"
  }
  if {[string match *DFF* $cell] || [string match SDF* $cell]} {
    return "flop"
  }
  error "path classes: endpoint $pin_name on $cell fits no class"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$bound - 0.0001}] -sort_by_slack]
set timed [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $timed] == 0} {
  error "path classes: no setup path is timed"
}

# Cells on a path by threshold voltage, and the distance (um, along x and y) from its start to its end
proc path_makeup {path} {
  set block [ord::get_db_block]
  set counts [dict create R 0 L 0 SL 0]
  set seen {}
  set places {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "path classes: no instance $inst_name in the database"
    }
    set box [$inst getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$inst_name in $seen} {
      continue
    }
    lappend seen $inst_name
    if {[regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && [dict exists $counts $flavour]} {
      dict incr counts $flavour
    }
  }
  set distance 0.0
  if {[llength $places] > 1} {
    lassign [lindex $places 0] x0 y0
    lassign [lindex $places end] x1 y1
    set distance [expr {[ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  }
  return [format "%d cells (R %d, L %d, SL %d), %.0f um" [llength $seen] [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] $distance]
}

set classes [dict create]
set rows {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start direction] ne "" && [string first / $start_name] < 0}]
  set end_port [expr {[string first / $end_name] < 0}]
  set slack [get_property $path slack]
  set key [list [unit_of $start_name $start_port] [unit_of $end_name $end_port] [end_kind $end_name $end_port]]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack "$start_name -> $end_name" $path]
  }
  lassign [dict get $classes $key] count worst example worst_path
  incr count
  if {$slack < $worst} {
    set worst $slack
    set example "$start_name -> $end_name"
    set worst_path $path
  }
  dict set classes $key [list $count $worst $example $worst_path]
  lappend rows [format "%8.1f  %s -> %s" $slack $start_name $end_name]
}

set out [open $::env(PATHS_OUT) w]
puts $out "Setup endpoints under $bound ps at the slow corner, clk at $::env(SAC_CLK_PERIOD) ps"
puts $out "Layout: $::env(PATHS_DB)"
puts $out "Endpoints: [llength $paths]"
puts $out ""
puts $out [format "%-14s %-14s %-20s %6s %8s  %s" "from unit" "to unit" "end" count worst "worst path"]
set sorted [lsort -real -index 1 [lmap key [dict keys $classes] {list $key [lindex [dict get $classes $key] 1]}]]
foreach entry $sorted {
  set key [lindex $entry 0]
  lassign $key from to kind
  lassign [dict get $classes $key] count worst example worst_path
  puts $out [format "%-14s %-14s %-20s %6d %8.1f  %s" $from $to $kind $count $worst [path_makeup $worst_path]]
  puts $out [format "%-59s %s" "" $example]
}
puts $out ""
puts $out "Every endpoint, worst first"
foreach row $rows {
  puts $out $row
}
close $out
puts "path classes: [llength $paths] endpoints under $bound ps in [dict size $classes] classes, in $::env(PATHS_OUT)"
