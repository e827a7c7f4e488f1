# Layout setup for every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir/reports

proc read_platform {} {
  global tech_lef cell_lefs sram_lef slow_libs sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty $sram_lib
}

# Read the functional constraints, wire values and the approved cell list
proc read_constraints {} {
  global rc_script barred_cells

  # Leave the scan enable free, so that repair also sees the shift paths
  set ::env(SAC_SCAN_EN_FREE) 1
  # Build the layout at the faster grade's core clock period, whatever the caller's environment says
  set ::env(SAC_CLK_PERIOD) $::layout_clock_period
  read_sdc $::env(FUNC_SDC)
  source $rc_script

  set patterns {}
  set list_file [open $::env(DONT_USE_LIST)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $list_file
  if {[llength $patterns] == 0} {
    error "the approved cell list $::env(DONT_USE_LIST) names no cell to leave out"
  }
  set_dont_use $patterns
  set barred_cells $patterns
  puts "cell list: [llength $patterns] patterns left out"
  source_hook setup
}

proc load_stage {name} {
  global pnr_dir signal_layers
  read_platform
  read_db $pnr_dir/$name.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
  puts "saved $pnr_dir/$name.odb"
}

# Source the layout tool's own commands for a stage, where the tool has any
proc source_hook {stage} {
  global flow_dir
  set hook [file join [file dirname $flow_dir] tools pnr_$stage.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Track positions of a layer across its preferred direction, in database units
proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM instances by bank, each bank's in name order
proc srams_by_bank {} {
  global sram_master srams_per_bank
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    if {![regexp {bank\D{0,3}(\d+)} [$inst getName] -> bank]} {
      error "SRAM [$inst getName] has no bank index in its name"
    }
    dict lappend banks $bank $inst
  }
  foreach bank [dict keys $banks] {
    set srams [lsort -command compare_inst_names [dict get $banks $bank]]
    if {[llength $srams] != $srams_per_bank} {
      error "bank $bank has [llength $srams] SRAMs, not $srams_per_bank"
    }
    dict set banks $bank $srams
  }
  return $banks
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Scan flop that replaces a plain flop of the same threshold voltage, or nothing
proc scan_master_for {master} {
  global scan_swap
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base flavour]} {
    return ""
  }
  if {![dict exists $scan_swap $base]} {
    return ""
  }
  set scan [[ord::get_db] findMaster [dict get $scan_swap $base]$flavour]
  if {$scan eq "NULL" || $scan eq ""} {
    error "no scan flop [dict get $scan_swap $base]$flavour for [$master getName]"
  }
  return $scan
}

# Registers and macros by the clock port that reaches their clock pin
proc clock_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm clk]
    }
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    dict set domains [$inst getName] [clock_port_of $clock_pin]
  }
  return $domains
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First stages of synchronizers: by their RTL name, and every register whose data cone
# reaches a register of another clock
proc synchronizer_first_stages {domains} {
  global sync_first_stage_pattern cone_domains
  set block [ord::get_db_block]
  set cone_domains [dict create]
  set stages {}
  dict for {name port} $domains {
    set inst [$block findInst $name]
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set foreign 0
    foreach source [data_cone_domains [$data getNet] $domains] {
      if {$source ne $port} {
        set foreign 1
      }
    }
    if {$foreign || [string match $sync_first_stage_pattern $name]} {
      lappend stages $name
    }
  }
  return $stages
}

# Clock ports of the registers in a net's combinational fan-in, memoized over nets
proc data_cone_domains {net domains} {
  global cone_domains
  set key [$net getName]
  if {[dict exists $cone_domains $key]} {
    return [dict get $cone_domains $key]
  }
  dict set cone_domains $key {}
  set driver [net_driver $net]
  set sources {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[dict exists $domains [$inst getName]]} {
      set sources [list [dict get $domains [$inst getName]]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[data_cone_domains [$input getNet] $domains]
        }
      }
      set sources [lsort -unique $sources]
    }
  }
  dict set cone_domains $key $sources
  return $sources
}

# Ports named in a list, each bus in bit order
proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {[llength $bits] == 0} {
      error "no port named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}
