# Synthesis of sac

# Read the options
set out_dir build/synth
set file_list rtl/files.f
set cells_dir build/cells
set sdc constraints/sac_func.sdc
set threads 6
set macro fakeram_256x64
set tracker_depth ""
foreach {option value} $argv {
    switch -- $option {
        -out { set out_dir $value }
        -files { set file_list $value }
        -cells { set cells_dir $value }
        -sdc { set sdc $value }
        -threads { set threads $value }
        -macro { set macro $value }
        -depth { set tracker_depth $value }
        default { error "synth: unknown option $option" }
    }
}
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner of all three thresholds, and the SRAM last because the first file sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $lib_dir/$macro.lib
puts "synth: reading [llength $libraries] Liberty files"
read_liberty $libraries

# Read the wires of the process
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/$macro.lef

# Bar the cells outside the approved list
set channel [open $cells_dir/dont_use.txt r]
set barred [split [string trim [read $channel]] \n]
close $channel
if {[llength $barred] == 0} {
    error "synth: $cells_dir/dont_use.txt is empty"
}
set_dont_use $barred

# Bar flops that have no scan twin, the scan flops that layout swaps in, and latches
# DFFHQx4 has a Q output but SDFH has only QN, so no flop of the netlist could take its place.
set_dont_use {DFFHQx4_* SDF* DHL* DLL*}
puts "synth: [llength $barred] cells outside the approved list are barred, with DFFHQx4, scan flops and latches"

# Keep registers as written, with their stored polarity, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, so that each cell counts to its unit
set_keep_hierarchy -all

# Read the RTL from the file list
set sources {}
set channel [open $file_list r]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel
if {$tracker_depth ne ""} {
    puts "synth: TRACKER_DEPTH = $tracker_depth"
    read_rtl -top sac -parameter TRACKER_DEPTH=$tracker_depth $sources
} else {
    read_rtl -top sac $sources
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist
# The proof of unknown values covers neither kept modules nor clock gates, so high effort would build
# once more under the plain rule. Ask for that rule at once. The area goal gave 224 fewer cells than
# the balanced one at the frozen RTL, and a worst slack 14 ps better by synthesis's own estimate.
synthesize -effort high -goal area -unknowns keep -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_check_types > $out_dir/check_types.rpt

# Count cells by unit, from the first level of each cell's name
set units [dict create]
set slvt 0
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set parts [split [string trimleft $name \\] ./]
    regsub {\[[0-9]+\]$} [lindex $parts 0] "" first
    if {[string match g_* $first] && [string match u_* [lindex $parts 1]]} {
        dict incr units $first.[lindex $parts 1]
    } elseif {[string match u_* $first] && [llength $parts] > 1} {
        dict incr units $first
    } else {
        dict incr units top
    }
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    incr total
}
set channel [open $out_dir/units.rpt w]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-28s %7d" $unit [dict get $units $unit]]
}
puts $channel [format "%-28s %7d" total $total]
puts $channel [format "%-28s %7d  %.2f%%" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $channel
puts "synth: $total cells, [format %.2f [expr {100.0 * $slvt / $total}]]% SLVT, by unit in $out_dir/units.rpt"

# Write the netlist, flat, with each cell named after its unit
write_netlist -flat -paths $out_dir/sac.v
write_register_record -flat $out_dir/registers.tsv
puts "synth: wrote $out_dir/sac.v"
