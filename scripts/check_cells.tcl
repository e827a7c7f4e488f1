#!/usr/bin/env tclsh
# Cell-list check of a netlist or DEF

proc usage {} {
    puts stderr "usage: tclsh scripts/check_cells.tcl ?-approved FILE? ?-top MODULE? NETLIST.v|DESIGN.def"
    exit 1
}

proc fail {message} {
    puts "check_cells: FAIL $message"
    exit 1
}

set approved_file build/cells/approved.txt
set top ""
set design ""
set slvt_limit_pct 32.0
while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    switch -- $word {
        -approved { set argv [lassign $argv approved_file] }
        -top { set argv [lassign $argv top] }
        default {
            if {$design ne "" || [string match -* $word]} {
                usage
            }
            set design $word
        }
    }
}
if {$design eq ""} {
    usage
}
foreach path [list $approved_file $design] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Read the approved list
set channel [open $approved_file r]
set approved [dict create]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set approved $name 1
    }
}
close $channel
if {[dict size $approved] == 0} {
    fail "the approved list $approved_file is empty"
}

# Read the design: a DEF is read as a stream, a netlist whole
set channel [open $design r]
if {[string match *.gz $design]} {
    zlib push gunzip $channel
}
set is_def [regexp {\.def(\.gz)?$} $design]
if {!$is_def} {
    set text [read $channel]
    close $channel
}

# Count the components of a DEF, line by line, since a routed DEF is too large for one pattern match
proc count_def {channel} {
    set declared ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            break
        }
    }
    if {$declared eq ""} {
        fail "no COMPONENTS section in the DEF"
    }
    set counts [dict create]
    set found 0
    set ended 0
    while {[gets $channel line] >= 0} {
        if {[string match "END COMPONENTS*" $line]} {
            set ended 1
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance cell]} {
            dict incr counts $cell
            incr found
        }
    }
    if {!$ended} {
        fail "the DEF's COMPONENTS section has no end"
    }
    if {$found != $declared} {
        fail "the DEF declares $declared components, but $found were read"
    }
    return $counts
}

# Count leaf cells of a Verilog netlist, through its hierarchy
proc count_verilog {text top} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    set keywords {input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam
        defparam genvar specify endspecify timescale}
    set modules [dict create]
    set module ""
    foreach statement [split [string map {endmodule ";endmodule;"} $text] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> module]} {
            dict set modules $module [dict create]
            set cell_counts($module) [dict create]
            continue
        }
        if {$statement eq "endmodule"} {
            set module ""
            continue
        }
        if {$module eq ""} {
            continue
        }
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {[lsearch -exact $keywords $first] >= 0 || [string index $first 0] eq "`"} {
            continue
        }
        if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> cell]} {
            dict incr cell_counts($module) $cell
        }
    }
    foreach name [array names cell_counts] {
        dict set modules $name $cell_counts($name)
    }
    if {[dict size $modules] == 0} {
        fail "no module found in the netlist"
    }

    # Take as top the one module that no other instantiates
    if {$top eq ""} {
        set children [dict create]
        dict for {name cells} $modules {
            dict for {cell count} $cells {
                if {[dict exists $modules $cell]} {
                    dict set children $cell 1
                }
            }
        }
        set tops {}
        foreach name [dict keys $modules] {
            if {![dict exists $children $name]} {
                lappend tops $name
            }
        }
        if {[llength $tops] != 1} {
            fail "cannot tell the top module among: $tops (give -top)"
        }
        set top [lindex $tops 0]
    } elseif {![dict exists $modules $top]} {
        fail "module $top is not in the netlist"
    }
    puts "check_cells: top module $top, [dict size $modules] modules in the netlist"
    return [flatten $modules $top]
}

# Expand one module into leaf cell counts
proc flatten {modules module} {
    set counts [dict create]
    dict for {cell count} [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            dict for {leaf leaf_count} [flatten $modules $cell] {
                dict incr counts $leaf [expr {$count * $leaf_count}]
            }
        } else {
            dict incr counts $cell $count
        }
    }
    return $counts
}

# Count instances by cell
if {$is_def} {
    puts "check_cells: reading $design as DEF"
    set counts [count_def $channel]
    close $channel
} else {
    puts "check_cells: reading $design as a Verilog netlist"
    set counts [count_verilog $text $top]
    unset text
}

# Sort instances into approved, outside, SLVT and physical
set total 0
set slvt 0
set physical 0
set macros 0
set outside {}
set outside_count 0
foreach cell [lsort [dict keys $counts]] {
    set count [dict get $counts $cell]
    incr total $count
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical $count
    } elseif {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt $count
    }
    if {[string match fakeram* $cell]} {
        incr macros $count
    }
    if {![dict exists $approved $cell]} {
        lappend outside $cell $count
        incr outside_count $count
    }
}
if {$total == 0} {
    fail "no instance found in $design"
}

# Report the cell list result
puts "check_cells: $total instances, of which $physical fill, decap and tap cells and $macros SRAM macros (all counted)"
if {$outside_count > 0} {
    puts "check_cells: $outside_count instances of [expr {[llength $outside] / 2}] cells outside the approved list:"
    foreach {cell count} $outside {
        puts [format "check_cells:   %-28s %6d" $cell $count]
    }
} else {
    puts "check_cells: every instance is of an approved cell"
}

# Report the SLVT share of logic instances against its limit, leaving out the fill, decap and tap cells
# and the SRAMs, which would dilute it
set logic [expr {$total - $physical - $macros}]
if {$logic == 0} {
    fail "no logic instance found in $design"
}
set share [expr {100.0 * $slvt / $logic}]
puts [format "check_cells: SLVT share %.2f%% (%d of %d logic instances, limit %.0f%%)" $share $slvt $logic $slvt_limit_pct]

if {$outside_count > 0} {
    fail "$outside_count instances outside the approved list"
}
if {$share > $slvt_limit_pct} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit_pct]
}
puts "check_cells: PASS"
