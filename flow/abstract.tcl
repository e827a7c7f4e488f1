# Abstract of the routed block

source [file join [file dirname [info script]] common.tcl]

# Rectangles of one layer in the obstructions of a LEF abstract, in microns
proc obstruction_rects {lef_file layer_name} {
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "$lef_file has no obstructions"
  }
  set rects {}
  set layer ""
  foreach line [split [string range $text $start end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {$layer eq $layer_name && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> left bottom right top]} {
      lappend rects [list $left $bottom $right $top]
    }
  }
  return $rects
}

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_platform
read_db $pnr_dir/final.odb
source_hook abstract

# Take the M7 reservation out of this session, so that the abstract does not hand the
# reserved tracks to the top level as blockages
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbObstruction_destroy $obstruction
  }
}
puts "abstract: [llength $reserved] reserved $reserved_layer tracks"

# Write one abstract with every used layer blocked whole, and one with every shape exact
write_abstract_lef -bloat_occupied_layers $view_dir/sac_blocked.lef
write_abstract_lef -bloat_factor 0 $view_dir/sac_exact.lef

# Put the exact shapes of the reserved layer in place of its whole-die blockage
set exact [obstruction_rects $view_dir/sac_exact.lef $reserved_layer]
set source [open $view_dir/sac_blocked.lef]
set abstract [open $view_dir/sac.lef w]
set in_obstructions 0
set skipping 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skipping [expr {$name eq $reserved_layer}]
    if {$skipping} {
      puts $abstract $line
      foreach rect $exact {
        puts $abstract "     RECT  [join $rect { }] ;"
      }
      continue
    }
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set skipping 0
  }
  if {!$skipping} {
    puts $abstract $line
  }
}
close $source
close $abstract
file delete $view_dir/sac_blocked.lef $view_dir/sac_exact.lef

# Check that the abstract leaves every reserved track free
set spacing [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set units [$block getDbUnitsPerMicron]
set blocked 0
foreach rect [obstruction_rects $view_dir/sac.lef $reserved_layer] {
  lassign $rect left bottom right top
  foreach x $reserved {
    if {round($left * $units) < $x + $spacing && round($right * $units) > $x - $spacing} {
      incr blocked
    }
  }
}
if {$blocked > 0} {
  error "abstract: $blocked obstructions of sac.lef lie on reserved $reserved_layer tracks"
}
puts "abstract: sac.lef keeps [llength $reserved] reserved $reserved_layer tracks free, [llength $exact] $reserved_layer shapes"
