#!/usr/bin/env tclsh
# Approved cell list

proc usage {} {
    puts stderr "usage: tclsh scripts/cell_list.tcl ?-corner SS|TT|FF? ?-out DIR? ?-macro NAME?"
    exit 2
}

set corner SS
set out_dir build/cells
set sram_macro fakeram_256x64
foreach {option value} $argv {
    switch -- $option {
        -corner { set corner $value }
        -out { set out_dir $value }
        -macro { set sram_macro $value }
        default { usage }
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell_list: FLOW_HOME is not set"
    exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]

# Read one Liberty file into cell -> sequential flag
proc read_liberty_cells {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set cells [dict create]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set cells $cell 0
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            # ICG cells describe their latch by a statetable, so they count as latches here
            dict set cells $cell 1
        }
    }
    close $channel
    return $cells
}

# Collect the logic cells of every threshold
# The multi-bit flop files marked FAKE have no layout and the SRAM flavour is no threshold of
# the standard rows, so neither belongs to the library read here.
set library [dict create]
set file_count 0
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set matches [lsort [glob -nocomplain -directory $lib_dir \
            asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]]
        if {[llength $matches] == 0} {
            puts stderr "cell_list: no $family $vt Liberty at corner $corner in $lib_dir"
            exit 1
        }
        foreach path $matches {
            incr file_count
            dict for {cell sequential} [read_liberty_cells $path] {
                if {![dict exists $library $cell] || $sequential} {
                    dict set library $cell $sequential
                }
            }
        }
    }
}
puts "cell_list: read [dict size $library] cells from $file_count Liberty files at corner $corner"

# Split a cell name into function, drive, drive suffix and threshold
proc parse_name {cell} {
    if {[regexp {^([A-Z0-9]+)x([0-9]*)(p[0-9]+)?([A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $cell -> base whole fraction suffix vt]} {
        return [list $base $whole $fraction $suffix $vt]
    }
    return {}
}

# Apply the yield rules
set rules {fractional wide_gate complex_aoi slvt_sequential}
array set descriptions {
    fractional      "fractional drive (xp33, xp5, x1p5, x2p67 and the like)"
    wide_gate       "NAND, NOR, AND, OR of four or five inputs"
    complex_aoi     "AOI, OAI with a group over two inputs or over four in all"
    slvt_sequential "SLVT flop, latch or clock gate"
}
foreach rule $rules {
    set barred($rule) {}
}
set approved {}
set dont_use {}
foreach cell [lsort [dict keys $library]] {
    set parts [parse_name $cell]
    if {$parts eq ""} {
        puts stderr "cell_list: cannot parse the cell name $cell"
        exit 1
    }
    lassign $parts base whole fraction suffix vt
    set hits {}

    if {$fraction ne ""} {
        lappend hits fractional
    }

    if {[regexp {^(NAND|NOR|AND|OR)([0-9])$} $base -> gate inputs] && $inputs >= 4} {
        lappend hits wide_gate
    }

    # Take every digit of an inverting AND-OR name as one group (AOI221, A2O1A1O1I)
    if {[regexp {^(AOI|OAI)[0-9]+$} $base] || [regexp {^([AO][0-9])+I$} $base]} {
        set groups [regexp -all -inline {[0-9]} $base]
        set total 0
        set widest 0
        foreach group $groups {
            incr total $group
            if {$group > $widest} {
                set widest $group
            }
        }
        if {$widest > 2 || $total > 4} {
            lappend hits complex_aoi
        }
    }

    if {$vt eq "SL" && [dict get $library $cell]} {
        lappend hits slvt_sequential
    }

    foreach rule $hits {
        lappend barred($rule) $cell
    }
    if {[llength $hits] == 0} {
        lappend approved $cell
    } else {
        lappend dont_use $cell
    }
}

# Check the cells that the design instantiates by name
foreach needed {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L} {
    if {[lsearch -exact $approved $needed] < 0} {
        puts stderr "cell_list: $needed is not approved, but the clock-gate wrapper needs it"
        exit 1
    }
}

# Add the physical cells from the cell LEFs
# Fill, decap and tap cells have no Liberty and no drive, so the name rules do not apply to
# them (FILLERxp5 is half a site wide, not a fractional drive). They are approved as they stand.
set physical {}
foreach tag {R L SL} {
    set lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    if {![file readable $lef]} {
        puts stderr "cell_list: cannot read $lef"
        exit 1
    }
    set channel [open $lef r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro] && ![dict exists $library $macro]} {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $macro]} {
                lappend physical $macro
            }
        }
    }
    close $channel
}
set physical [lsort -unique $physical]

# Add the SRAM macro of the pending queue
# It is the only macro of the product, so other fakeram sizes stay off the list.
if {![file readable [file join $lib_dir $sram_macro.lib]]} {
    puts stderr "cell_list: cannot read [file join $lib_dir $sram_macro.lib]"
    exit 1
}

# Write both lists
file mkdir $out_dir
set channel [open [file join $out_dir approved.txt] w]
puts $channel [join [concat $approved $physical [list $sram_macro]] \n]
close $channel
set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $dont_use \n]
close $channel

# Report the counts
foreach rule $rules {
    puts [format "cell_list: %-16s %4d cells  %s" $rule [llength $barred($rule)] $descriptions($rule)]
}
puts [format "cell_list: %-16s %4d cells  (a cell can fall under several rules)" barred [llength $dont_use]]
puts [format "cell_list: %-16s %4d cells  from Liberty" approved [llength $approved]]
puts [format "cell_list: %-16s %4d cells  fill, decap and tap from LEF" physical [llength $physical]]
puts [format "cell_list: %-16s %4d macro  %s" macro 1 $sram_macro]
puts "cell_list: wrote [file join $out_dir approved.txt] and [file join $out_dir dont_use.txt]"
