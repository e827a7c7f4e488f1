# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_platform
read_db $pnr_dir/2_pdn.odb
source_hook scan_swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each plain flop by its scan flop under the same name, with the scan enable joined
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master_for $master]
  if {$scan eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Report what stays a plain flop
puts "scan swap: $swapped flops replaced"
dict for {master count} $kept {
  puts "scan swap: $count $master kept"
}

save_stage 3_scan_swap
