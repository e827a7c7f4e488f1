# Slow-corner libraries of the proofs

# List the slow-corner libraries that synthesis maps to, the SRAM's last
proc slow_libraries {macro} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        }
    }
    lappend libraries $lib_dir/$macro.lib
    return $libraries
}
