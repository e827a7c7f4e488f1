# Power grid

source [file join [file dirname [info script]] common.tcl]

read_platform
read_db $pnr_dir/1_floorplan.odb
source_hook pdn

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and cell straps
# The M5 straps end at the core edge. Where they reached the die edge, the abstract took their ends as supply
# pins, and those follow the SRAM places, which differ between the products that share the one slot.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_straps width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
foreach {layer straps} [list M6 $m6_straps M8 $m8_straps M9 $m9_straps] {
  lassign $straps width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_boundary
}

# Put M7 straps between reserved tracks, VDD and VSS in alternate periods half a pitch apart, so that each strap
# keeps the long-run spacing from the reserved tracks on both sides and the top level keeps every reserved one
set tracks [track_positions M7]
set track_width [[[ord::get_db_tech] findLayer M7] getWidth]
set period [expr {[lindex $tracks $reserved_every] - [lindex $tracks 0]}]
set m7_pitch [expr {$m7_period_step * $period}]
set spacing [expr {$m7_pitch / 2 - $track_width}]
add_pdn_stripe -grid core -layer M7 -width [microns $track_width] -spacing [microns $spacing] \
  -pitch [microns $m7_pitch] -offset $m7_strap_offset -extend_to_boundary

# Join the layers, with the cut pitches that the deck's via spacing needs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Strap every SRAM on M5 across its M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_grid_halo
lassign $sram_m5_straps width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that both supplies have every M7 strap, since a dropped strap leaves the mesh to a few vias
set m7_straps {}
foreach name {VDD VSS} {
  set count 0
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        incr count
      }
    }
  }
  dict set m7_straps $name $count
}
set core [[ord::get_db_block] getCoreArea]
set expected [expr {([$core xMax] - [$core xMin]) / $m7_pitch - 1}]
puts "power grid: M7 straps [dict get $m7_straps VDD] on VDD, [dict get $m7_straps VSS] on VSS, at least $expected each"
if {[dict get $m7_straps VDD] < $expected || [dict get $m7_straps VSS] < $expected} {
  error "power grid: a supply lost M7 straps"
}

# Check that each supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
