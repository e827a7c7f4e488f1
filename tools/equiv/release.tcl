# Equivalence proof of a release's RTL against the current RTL

package require json

# Read the options
set release ""
set file_list rtl/files.f
set run_dir build/equiv_release
set macro fakeram_256x64
set rename {}
set threads 3
set wall_seconds 600
set patch ""
set expect equivalent
foreach {option value} $argv {
    switch -- $option {
        -release { set release $value }
        -files { set file_list $value }
        -out { set run_dir $value }
        -macro { set macro $value }
        -rename { set rename $value }
        -threads { set threads $value }
        -wall { set wall_seconds $value }
        -patch { set patch $value }
        -expect { set expect $value }
        default { error "equiv-release: unknown option $option" }
    }
}
if {$expect ni {equivalent different}} {
    error "equiv-release: -expect takes equivalent or different, not $expect"
}
if {[llength $rename] % 2} {
    error "equiv-release: -rename takes pairs of old and new name parts"
}
set started [clock milliseconds]
set tools_dir [file dirname [file normalize [info script]]]

# Resolve the release commit
if {$release eq "" || [catch {exec git rev-parse --verify --quiet $release^{commit}} commit]} {
    puts "equiv-release: FAIL, no commit '$release' in this repository"
    exit 1
}
if {![file isfile $file_list]} {
    puts "equiv-release: FAIL, $file_list is missing"
    exit 1
}

# The checker refuses paths through a symbolic link and inputs in its own folder, so each proof runs in
# a resolved folder of its own and reads copies one folder below it.
set run_dir [file normalize $run_dir]
file delete -force $run_dir
foreach folder {release current gates release_proof/in release_proof/out current_proof/in current_proof/out} {
    file mkdir $run_dir/$folder
}
puts "equiv-release: release $release ($commit) against the RTL of $file_list, in $run_dir"

# Read a source list, without comments and blank lines
proc read_list {path} {
    set sources {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
            lappend sources $line
        }
    }
    close $channel
    return $sources
}

# Take the release's RTL out of git
if {[catch {exec git archive --format=tar $commit rtl | tar -x -C $run_dir/release} message]} {
    puts "equiv-release: FAIL, the RTL of $release was not taken out of git: $message"
    exit 1
}
if {![file isfile $run_dir/release/rtl/files.f]} {
    puts "equiv-release: FAIL, $release has no rtl/files.f"
    exit 1
}
set release_sources [read_list $run_dir/release/rtl/files.f]
puts "equiv-release: [llength $release_sources] sources of $release taken out of git"

# Copy the current RTL, and apply a deliberate test bug to the copy
set current_sources [read_list $file_list]
foreach source $current_sources {
    file mkdir [file dirname $run_dir/current/$source]
    file copy $source $run_dir/current/$source
}
if {$patch ne ""} {
    puts "equiv-release: applying [file tail $patch] to the copy of the current RTL"
    if {[catch {exec patch -p1 -f -s -d $run_dir/current -i [file normalize $patch] >@ stdout 2>@ stderr} message]} {
        puts "equiv-release: FAIL, [file tail $patch] does not apply: $message"
        exit 1
    }
}

# List the slow-corner libraries, the SRAM's last
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set libraries [slow_libraries $macro]

# Write the reference of one RTL tree, and stop on findings that leave it incomplete
proc write_reference {name tree sources out_file} {
    global libraries
    set options [list --top sac -o $out_file --findings $out_file.findings]
    foreach library $libraries {
        lappend options --lib $library
    }
    set here [pwd]
    cd $tree
    set status [catch {exec gatesyn ref {*}$options {*}$sources 2>@ stderr} message]
    cd $here
    if {$status} {
        puts "equiv-release: FAIL, the reference of the $name RTL was not written: $message"
        exit 1
    }
    set channel [open $out_file.findings r]
    set findings [split [string trim [read $channel]] \n]
    close $channel
    foreach finding $findings {
        if {[lindex $finding 0] in {stop undriven z latch}} {
            puts "equiv-release: FAIL, finding in the $name reference: $finding"
            exit 1
        }
    }
    puts "equiv-release: reference of the $name RTL written"
}
write_reference release $run_dir/release $release_sources $run_dir/release_proof/in/release.v
write_reference current $run_dir/current $current_sources $run_dir/current_proof/in/current.v

# Compare the register names of both references
proc register_names {reference} {
    set names {}
    set in_register 0
    set channel [open $reference r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\\\$a?dff\s} $line]} {
            set in_register 1
        } elseif {$in_register && [regexp {^\s*\.Q\((.*)\)\s*$} $line -> name]} {
            lappend names [string trim $name]
            set in_register 0
        }
    }
    close $channel
    return [lsort $names]
}
set release_registers [register_names $run_dir/release_proof/in/release.v]
set current_registers [register_names $run_dir/current_proof/in/current.v]
set renamed_registers 0
foreach name $release_registers {
    if {$name ni $current_registers} {
        incr renamed_registers
    }
}
puts "equiv-release: [llength $release_registers] register words in the release, [llength $current_registers]\
    in the current RTL, $renamed_registers of the release's under names that the current RTL lacks"

# Cut the current RTL into generic gates, the candidate of both proofs
set gates $run_dir/gates/current.gates.v
set here [pwd]
cd $run_dir/current
set status [catch {exec gatesyn $tools_dir/lower.tcl -out $gates -macro $macro -threads $threads \
    -sources $current_sources > $run_dir/gates/lower.log 2>@1} message]
cd $here
if {$status || ![file isfile $gates]} {
    puts "equiv-release: FAIL, the current RTL was not cut into gates, log in $run_dir/gates/lower.log"
    exit 1
}
set channel [open $gates r]
set gate_text [read $channel]
close $channel
puts "equiv-release: current RTL in gates, [regexp -all -line {^\s*\\\$_DFF} $gate_text] register bits"
foreach proof {release current} {
    file copy $gates $run_dir/${proof}_proof/in/current.gates.v
}

# List the SRAM instances of a design as name and line index
proc sram_lines {lines} {
    global macro
    set found {}
    set index 0
    foreach line $lines {
        if {[regexp "^\\s*$macro\\s+\\\\(\\S+)\\s+\\($" $line -> name]} {
            lappend found $name $index
        }
        incr index
    }
    return $found
}

# Rename the SRAM instances of a reference by the name map, then check that each pairs by name with
# one of the candidate. Boxes that no name pairs are paired by their order in the file, and a
# difference found under that pairing ends with no answer.
proc pair_srams {reference candidate_names map} {
    set channel [open $reference r]
    set lines [split [read $channel] \n]
    close $channel
    set names {}
    set renamed 0
    foreach {name index} [sram_lines $lines] {
        set new_name [string map $map $name]
        if {$new_name ne $name} {
            lset lines $index [string map [list "\\$name " "\\$new_name "] [lindex $lines $index]]
            incr renamed
        }
        lappend names $new_name
    }
    set channel [open $reference w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    if {[llength $names] == 0 || [lsort $names] ne [lsort -unique $candidate_names]
            || [llength $names] != [llength $candidate_names]} {
        puts "equiv-release: FAIL, the SRAMs of [file tail $reference] ([lsort $names]) do not pair by name with\
            those of the current RTL ([lsort $candidate_names])"
        exit 1
    }
    puts "equiv-release: [llength $names] SRAMs of [file tail $reference] pair by name, $renamed of them renamed"
}
set candidate_names [dict keys [sram_lines [split $gate_text \n]]]
pair_srams $run_dir/release_proof/in/release.v $candidate_names $rename
pair_srams $run_dir/current_proof/in/current.v $candidate_names {}

# Read one value of a report, or a default where the report lacks it
proc report_value {report default args} {
    if {[dict exists $report {*}$args]} {
        return [dict get $report {*}$args]
    }
    return $default
}

# Write the job of one proof and run it, register by register from the first cycle
proc prove {proof golden} {
    global run_dir libraries threads wall_seconds
    set folder $run_dir/${proof}_proof
    set quoted_libraries [join [lmap library $libraries {format '%s' $library}] {, }]
    set job [open $folder/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/$golden', 'in/$golden.boxes'\]"
    puts $job "  - \['in/current.gates.v', 'in/$golden.boxes'\]"
    puts $job "verilog_design1_top: 'sac'"
    puts $job "verilog_design2_top: 'sac'"
    puts $job "liberty_files: \[$quoted_libraries\]"
    puts $job "mode: strict"
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "fine_cells: both"
    puts $job {clock: ['clk', 'pclk']}
    # Turn the pulse rule off, because it gives no answer for a design with two clocks. Glitches on
    # clocks and resets then go unchecked, as in the proof of the netlist.
    puts $job "control_rule: off"
    puts $job "threads: $threads"
    puts $job "budget_wall_s: $wall_seconds"
    puts $job "report_json: out/report.json"
    puts $job "log_file: out/eqcheck.log"
    close $job

    # Stop the checker a minute after its own budget, which then counts as no answer
    set here [pwd]
    cd $folder
    puts "equiv-release: proving the $proof RTL against the current RTL in gates, at most $wall_seconds s"
    set start [clock milliseconds]
    set status [catch {exec timeout [expr {$wall_seconds + 60}] eqcheck --config job.yaml > out/run.txt 2>@1} \
        message options]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    cd $here
    if {![catch {exec grep -m 1 -o {Verdict: .*} $folder/out/run.txt} line]} {
        puts "equiv-release: $line"
    }
    set code 0
    if {$status} {
        set code 5
        if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
            set code [lindex [dict get $options -errorcode] 2]
        }
    }

    # Read the verdict and the counts from the report, which must agree with the exit status
    set verdict "no report"
    set strictness ""
    set paired n/a
    set stores 0
    set pins 0
    set difference ""
    if {[file isfile $folder/out/report.json]} {
        set channel [open $folder/out/report.json r]
        set report [json::json2dict [read $channel]]
        close $channel
        set verdict [report_value $report "no verdict" verdict]
        set strictness [report_value $report "" mode strictness]
        set stores [lindex [report_value $report 0 counted stores] 0]
        set pins [report_value $report 0 counted box_pins_compared]
        set paired [report_value $report n/a registers paired]
        set differences [report_value $report {} comparison differences]
        if {[llength $differences] > 0} {
            set difference [report_value [lindex $differences 0] "" golden]
        }
        if {[report_value $report "" exit_code] ne $code} {
            set verdict "$verdict, but the report gives exit [report_value $report none exit_code]"
            set code 5
        }
    } else {
        set code 5
    }
    puts [format "equiv-release: %s proof %s, exit %d, %s, %s of %d register bits and clock gates paired,\
        %d SRAM pins compared, %.0f s" $proof $verdict $code $strictness $paired $stores $pins $seconds]
    if {$difference ne ""} {
        puts "equiv-release: first difference at $difference"
    }
    if {$strictness ne "strict"} {
        set code 5
    }
    return $code
}

# Prove the current RTL equal to its gates, then the release's RTL equal to the same gates
set current_code [prove current current.v]
set release_code [prove release release.v]
set total [expr {([clock milliseconds] - $started) / 1000.0}]
if {$current_code != 0} {
    puts "equiv-release: FAIL, the gates were not proved equal to the current RTL"
    exit 1
}
if {$expect eq "equivalent" && $release_code == 0} {
    puts [format "equiv-release: PASS, the RTL of %s equals the current RTL, %.0f s in all" $release $total]
    exit 0
}
if {$expect eq "different" && $release_code == 1} {
    puts [format "equiv-release: PASS, the deliberate bug of %s was found, %.0f s in all" [file tail $patch] $total]
    exit 0
}
puts "equiv-release: FAIL, expected $expect"
exit 1
