# Timing repair

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place
source_hook repair

# Repair setup at the slow corner, then legalize what moved
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 7_repair

# Report timing with scan_en free, as repaired, and held at 0, as sign-off times func
set summary [open $pnr_dir/reports/repair.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
proc slack_summary {} {
  return [format "WNS %s ps, TNS %s ps" [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1]]
}
note $summary "constraints: $::env(FUNC_SDC) at the slow corner"
note $summary "scan_en free: [slack_summary]"
set_case_analysis 0 [get_ports scan_en]
note $summary "scan_en at 0: [slack_summary]"
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format summary \
  > $pnr_dir/reports/worst_paths.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $pnr_dir/reports/setup_paths.txt

# Report the drain path, from the registered release bits to the SRAM addresses
set block [ord::get_db_block]
set srams [concat {*}[dict values [srams_by_bank]]]
set address_pins {}
foreach inst $srams {
  lappend address_pins {*}[get_pins "[$inst getName]/addr_in*"]
}
set release_registers [get_cells $drain_start_pattern]
if {[llength $release_registers] == 0} {
  error "no register matches the drain path's start $drain_start_pattern"
}
report_checks -path_delay max -from $release_registers -to $address_pins -fields {slew cap fanout} \
  -digits 1 > $pnr_dir/reports/drain_path.txt
set drain_path [lindex [find_timing_paths -from $release_registers -to $address_pins] 0]
note $summary [format "drain path: worst slack %.1f ps, %s to %s" [get_property $drain_path slack] \
  [get_full_name [get_property $drain_path startpoint]] [get_full_name [get_property $drain_path endpoint]]]

# Report the cell density in the band between the SRAM rows
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set left [$die xMax]
set right [$die xMin]
set bottom [$die yMin]
set top [$die yMax]
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  if {[$box yMax] < $middle} {
    set bottom [expr {max($bottom, [$box yMax])}]
  } else {
    set top [expr {min($top, [$box yMin])}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  if {$width > 0 && $height > 0} {
    set cell_area [expr {$cell_area + double($width) * $height}]
  }
}
set band_area [expr {double($right - $left) * ($top - $bottom)}]
note $summary [format "band [expr {$variant eq "base" ? "between the SRAM rows" : "under the SRAMs"}]: %.1f x %.1f um, %.1f%% filled with cells" \
  [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]] [expr {100 * $cell_area / $band_area}]]
report_design_area

# Count threshold voltages and cells outside the approved list
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr masters [$master getName]
  }
}
set counts [dict create R 0 L 0 SL 0]
set barred 0
dict for {name count} $masters {
  regexp {_([A-Z]+)$} $name -> flavour
  dict incr counts $flavour $count
  foreach pattern $barred_cells {
    if {[string match $pattern $name]} {
      incr barred $count
      break
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
note $summary [format "cells: %d placed, %.1f%% SLVT, %d outside the approved list" $cells \
  [expr {100.0 * [dict get $counts SL] / $cells}] $barred]

# Estimate congestion by a global route that may overflow
global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/reports/congestion.rpt
close $summary
