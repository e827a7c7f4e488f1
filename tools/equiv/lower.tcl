# RTL to generic gates for an RTL proof

# Read the options
set out_file ""
set macro fakeram_256x64
set threads 3
set sources {}
foreach {option value} $argv {
    switch -- $option {
        -out { set out_file $value }
        -macro { set macro $value }
        -threads { set threads $value }
        -sources { set sources $value }
        default { error "lower: unknown option $option" }
    }
}
if {$out_file eq "" || [llength $sources] == 0} {
    error "lower: -out and -sources are needed"
}
set_thread_count $threads

# Read the slow corner of all three thresholds, SRAM last
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set libraries [slow_libraries $macro]
read_liberty $libraries

# Keep every register bit of the text under its own name and polarity
# Without -block the bits that nothing reads are dropped, and without set_keep_registers the constant
# and equal bits too, so a strict proof would find no partner for them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block

# Write the design at the first stage in single-bit gates, before the optimisation of bits
read_rtl -top sac $sources
puts "lower: [llength $sources] sources to $out_file"
synthesize -provable -dump blast=$out_file -stop_after blast
