# Equivalence proof of a netlist against the RTL

package require json

# Read the options
set netlist build/synth/sac.v
set stages build/synth/stages
set run_dir build/equiv
set file_list rtl/files.f
set scan 0
set threads 3
set macro fakeram_256x64
set wall_seconds 1200
set tracker_depth ""
set patch ""
set expect equivalent
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist $value }
        -stages { set stages $value }
        -out { set run_dir $value }
        -files { set file_list $value }
        -scan { set scan $value }
        -threads { set threads $value }
        -macro { set macro $value }
        -wall { set wall_seconds $value }
        -depth { set tracker_depth $value }
        -patch { set patch $value }
        -expect { set expect $value }
        default { error "equiv: unknown option $option" }
    }
}
if {$expect ni {equivalent different}} {
    error "equiv: -expect takes equivalent or different, not $expect"
}
foreach input [list $netlist $file_list] {
    if {![file isfile $input]} {
        puts "equiv: FAIL, $input is missing"
        exit 1
    }
}
if {$stages ne "" && ![file isdirectory $stages]} {
    puts "equiv: FAIL, the synthesis stages $stages are missing"
    exit 1
}

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# resolved run folder and reads copies one folder below it.
set project [pwd]
set run_dir [file normalize $run_dir]
file delete -force $run_dir
file mkdir $run_dir/in $run_dir/out
puts "equiv: proving $netlist in $run_dir"

# Read the source list
set sources {}
set channel [open $file_list r]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel

# Apply a deliberate test bug to a copy of the sources. Each source keeps its path under the folder
# above the file list's own (the repository for rtl/files.f, the source copy for an ECO's list), so
# that the patch names it as rtl/NAME or rtl/base/NAME.
if {$patch ne ""} {
    set copy $run_dir/patched
    set tree [file dirname [file dirname [file normalize $file_list]]]
    set copies {}
    foreach source $sources {
        set path [file normalize $source]
        if {[string first $tree/ $path] != 0} {
            puts "equiv: FAIL, $source of $file_list lies outside $tree"
            exit 1
        }
        set relative [string range $path [string length $tree/] end]
        file mkdir [file dirname $copy/$relative]
        file copy $source $copy/$relative
        lappend copies $copy/$relative
    }
    puts "equiv: applying [file tail $patch] to a copy of the RTL"
    # Force the patch, because without -f it asks on the terminal for a file that the copy lacks.
    if {[catch {exec patch -p1 -s -f -d $copy -i [file normalize $patch] >@ stdout 2>@ stderr} message]} {
        puts "equiv: FAIL, [file tail $patch] does not apply: $message"
        exit 1
    }

    # Name the sources that the patch changed, and stop if it changed none
    set changed {}
    foreach source $sources copied $copies {
        if {[catch {exec cmp -s $source $copied}]} {
            lappend changed $source
        }
    }
    if {[llength $changed] == 0} {
        puts "equiv: FAIL, [file tail $patch] changes no source of $file_list"
        exit 1
    }
    puts "equiv: [file tail $patch] changed [join $changed {, }]"
    set sources $copies
}

# List the slow-corner libraries, the SRAM's last
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set libraries [slow_libraries $macro]

# Write the reference from the RTL
set reference_options [list --top sac -o $run_dir/in/ref.v --findings $run_dir/in/ref.findings]
foreach library $libraries {
    lappend reference_options --lib $library
}
if {$tracker_depth ne ""} {
    lappend reference_options -G TRACKER_DEPTH=$tracker_depth
}
if {$scan} {
    lappend reference_options --remove-port scan_out
}
puts "equiv: writing the reference"
if {[catch {exec gatesyn ref {*}$reference_options {*}$sources 2>@ stderr} message]} {
    puts "equiv: FAIL, the reference was not written: $message"
    exit 1
}

# Stop on findings that leave the reference incomplete
set channel [open $run_dir/in/ref.findings r]
set findings [split [string trim [read $channel]] \n]
close $channel
set unknown 0
foreach finding $findings {
    set kind [lindex $finding 0]
    if {$kind in {stop undriven z latch}} {
        puts "equiv: FAIL, reference finding: $finding"
        exit 1
    }
    if {$kind eq "x"} {
        incr unknown
    }
}
puts "equiv: reference written, $unknown unknown values that the netlist must match for either value"

# Copy the netlist, without its scan outputs once the chains are stitched
set channel [open $netlist r]
set text [read $channel]
close $channel
if {$scan} {
    if {![regexp {module sac\s*\(([^;]*)\);} $text header ports]} {
        puts "equiv: FAIL, no module sac in $netlist"
        exit 1
    }
    set kept [lsearch -all -inline -not -exact [lmap port [split $ports ,] {string trim $port}] scan_out]
    set header "module sac ([join $kept ",\n    "]);"
    regsub {module sac\s*\([^;]*\);} $text [string map {\\ \\\\ & \\&} $header] text
    if {[regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text] != 1} {
        puts "equiv: FAIL, $netlist declares no output scan_out"
        exit 1
    }
    puts "equiv: scan_out removed from the copy of the netlist"
}
set channel [open $run_dir/in/sac.v w]
puts -nonewline $channel $text
close $channel

# Copy the synthesis stages that guide the search
set hints {}
if {$stages ne ""} {
    file copy $stages $run_dir/in/stages
    set hints {['in/stages']}
}

# Write the job
set quoted_libraries [join [lmap library $libraries {format '%s' $library}] {, }]
set job [open $run_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/sac.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: 'sac'"
puts $job "verilog_design2_top: 'sac'"
puts $job "liberty_files: \[$quoted_libraries\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job {clock: ['clk', 'pclk']}
# Turn the pulse rule off, because it gives no answer for a design with two clocks. Glitches on clocks
# and resets and the clock-domain crossings then go unchecked here and are left to the crossing check.
puts $job "control_rule: off"
if {$scan} {
    puts $job {constants: {scan_en: 0}}
    puts $job {ignored_cells: ['TAPCELL_*', 'FILLER*', 'DECAP*']}
}
if {$hints ne ""} {
    puts $job "hints: $hints"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: out/report.json"
puts $job "log_file: out/eqcheck.log"
close $job

# Run the proof
cd $run_dir
puts "equiv: running the equivalence checker, at most $wall_seconds s"
set start [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
cd $project

# Report the verdict
set verdict "no report"
if {[file isfile $run_dir/out/report.json]} {
    set channel [open $run_dir/out/report.json r]
    set report [json::json2dict [read $channel]]
    close $channel
    set verdict [dict get $report verdict]
}
puts [format "equiv: %s, exit %d, %.0f s" $verdict $code $seconds]
if {$expect eq "equivalent" && $code == 0} {
    puts "equiv: PASS, $netlist equals the RTL"
    exit 0
}
if {$expect eq "different" && $code == 1} {
    puts "equiv: PASS, the deliberate bug of [file tail $patch] was found"
    exit 0
}
puts "equiv: FAIL, expected $expect"
exit 1
