# Hold from scan_en to the registers of each clock, in shift mode at the fast corner
#
# Reads the routed database with its SPEF, the fast corner's libraries alone and the shift-mode
# constraints (SHIFT_SDC), as sign-off's shift mode times them. For each clock it reports the worst hold
# slack of the paths that start at scan_en and end at that clock's registers. It fails where a clock's
# registers have no timed hold path from scan_en, which is how a missing input delay for that clock
# shows, and where any such slack is negative. Writes HOLD_OUT.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {PNR_DIR SHIFT_SDC HOLD_OUT SAC_CLK_PERIOD} {
  if {![info exists ::env($name)]} {
    error "scan enable hold: $name is not set"
  }
}

foreach lib $fast_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $::env(PNR_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $rc_script
read_spef $::env(PNR_DIR)/final.spef

set out [open $::env(HOLD_OUT) w]
puts $out "Hold from scan_en at the fast corner, shift mode ($::env(SHIFT_SDC)), $::env(PNR_DIR)/final.odb"
set failed {}
foreach clock {clk pclk} {
  # Every register clocked by this clock, each of which loads scan_en
  set ends [all_registers -clock $clock -edge_triggered]
  set pins [get_pins -quiet -of_objects $ends -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set timed [llength $paths]
  if {$timed == 0} {
    puts $out [format "%-5s no hold path is timed from scan_en" $clock]
    lappend failed "$clock: no hold path from scan_en is timed"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts $out [format "%-5s %6d endpoints timed, worst hold slack %.1f ps at %s" $clock $timed $slack \
    [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0} {
    lappend failed [format "%s: hold slack %.1f ps" $clock $slack]
  }
}
close $out
if {[llength $failed] > 0} {
  puts "scan enable hold: FAIL [join $failed {; }]"
  exit 1
}
puts "scan enable hold: passed, figures in $::env(HOLD_OUT)"
