# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The speed grade of the constraints' core clock period; with VIEW_SDC_ONLY=1 the session writes only
# that grade's constraints
set grade [dict get {1000 1ghz 1111 900mhz} $::env(SAC_CLK_PERIOD)]
set sdc_only [expr {[info exists ::env(VIEW_SDC_ONLY)] && $::env(VIEW_SDC_ONLY) eq "1"}]

# Read this corner alone, so that no other corner's delays reach its model
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $pnr_dir/final.odb
source_hook views

# Copy the functional constraints without their input drivers, because the model would count
# the driving cell into every arc and the top level adds its own. The copy still reads the period from
# SAC_CLK_PERIOD.
set source [open $::env(FUNC_SDC)]
set no_drivers $view_dir/sac_func_no_drivers[expr {$sdc_only ? "_$grade" : ""}].sdc
set constraints [open $no_drivers w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $constraints $line
}
close $source
close $constraints
if {$dropped == 0} {
  error "no set_driving_cell line found in $::env(FUNC_SDC)"
}
puts "views: $dropped driver lines left out of the constraints"

# Time the routed block as sign-off does, scan_en held at 0 and clocks propagated
set ::clock_tree_built 1
read_sdc $no_drivers
if {$sdc_only} {
  write_sdc $view_dir/sac_$grade.sdc
  puts "views: wrote the $grade constraints to $view_dir"
  file delete $no_drivers
  exit 0
}
source $rc_script
read_spef $pnr_dir/final.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner, which serves both grades, and the grade's constraints once
write_timing_model -library_name sac_$corner -cell_name $top_module $view_dir/sac_$corner.lib
puts "views: wrote the $corner corner to $view_dir"
if {$corner eq "slow"} {
  write_sdc $view_dir/sac_$grade.sdc
}
