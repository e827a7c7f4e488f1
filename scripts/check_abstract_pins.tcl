# Abstract pin comparison

if {[llength $argv] != 2} {
  puts "usage: tclsh check_abstract_pins.tcl BASE_LEF ABSTRACT_LEF"
  puts "abstract pins: FAIL, two abstracts must be given"
  exit 1
}
lassign $argv base_lef derivative_lef

# Split a LEF file into statements, each a list of words, the terminating semicolon dropped. Block
# lines such as MACRO, PIN, PORT, OBS and END have no semicolon and stand alone.
proc lef_statements {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set statements {}
  set words {}
  foreach line [split $text "\n"] {
    regsub {#.*$} $line {} line
    regsub -all {;} $line { ; } line
    foreach word [regexp -all -inline {\S+} $line] {
      if {$word eq ";"} {
        lappend statements $words
        set words {}
      } else {
        lappend words $word
      }
    }
    if {[llength $words] > 0 && [lindex $words 0] in {MACRO PIN PORT OBS END PROPERTYDEFINITIONS UNITS}
        && ([lindex $words 0] ne "END" || [llength $words] <= 2)} {
      if {[lindex $words 0] in {PORT OBS PROPERTYDEFINITIONS UNITS} && [llength $words] != 1} {
        error "$path: cannot parse '$line'"
      }
      lappend statements $words
      set words {}
    }
  }
  if {[llength $words] > 0} {
    error "$path: statement without an end: [join $words]"
  }
  return $statements
}

# Round a coordinate to a tenth of a nanometre, so that 130.41 and 130.410 compare equal
proc coordinate {word path} {
  if {![string is double -strict $word]} {
    error "$path: '$word' is not a coordinate"
  }
  return [format %.4f $word]
}

# Show a coordinate without trailing zeros
proc trimmed {number} {
  return [regsub {\.?0+$} $number {}]
}

# Read the one macro of an abstract: its statements, and each pin's statements and shapes
proc read_abstract {path} {
  if {![file readable $path]} {
    error "$path does not exist or cannot be read"
  }
  set lef [lef_statements $path]
  set macro ""
  set macro_statements [dict create]
  set pins [dict create]
  set context top
  set units ""
  foreach words $lef {
    set keyword [lindex $words 0]
    switch $context {
      top {
        switch $keyword {
          VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {}
          UNITS {
            set context units
          }
          PROPERTYDEFINITIONS {
            set context properties
          }
          MACRO {
            if {$macro ne ""} {
              error "$path holds more than one macro ($macro and [lindex $words 1])"
            }
            set macro [lindex $words 1]
            set context macro
          }
          END {
            if {[lindex $words 1] ne "LIBRARY"} {
              error "$path: unexpected '[join $words]'"
            }
          }
          default {
            error "$path: cannot parse '[join $words]' outside a macro"
          }
        }
      }
      units {
        if {$keyword eq "END"} {
          set context top
        } elseif {$keyword eq "DATABASE"} {
          set units [lindex $words 2]
        }
      }
      properties {
        if {$keyword eq "END"} {
          set context top
        }
      }
      macro {
        switch $keyword {
          PIN {
            set pin [lindex $words 1]
            if {[dict exists $pins $pin]} {
              error "$path: pin $pin appears twice"
            }
            set pin_statements [dict create]
            set pin_shapes {}
            set context pin
          }
          OBS {
            set context obstruction
          }
          END {
            if {[lindex $words 1] ne $macro} {
              error "$path: '[join $words]' inside macro $macro"
            }
            set context top
          }
          default {
            dict lappend macro_statements $keyword [lrange $words 1 end]
          }
        }
      }
      obstruction {
        if {$keyword eq "END"} {
          set context macro
        }
      }
      pin {
        switch $keyword {
          PORT {
            set layer ""
            set context port
          }
          END {
            if {[lindex $words 1] ne $pin} {
              error "$path: '[join $words]' inside pin $pin"
            }
            dict set pins $pin [dict create statements $pin_statements shapes $pin_shapes]
            set context macro
          }
          default {
            dict lappend pin_statements $keyword [lrange $words 1 end]
          }
        }
      }
      port {
        switch $keyword {
          END {
            set context pin
          }
          LAYER {
            set layer [lindex $words 1]
          }
          RECT - POLYGON {
            set numbers [lrange $words 1 end]
            if {[lindex $numbers 0] eq "MASK"} {
              set numbers [lrange $numbers 2 end]
            }
            if {$layer eq "" || [llength $numbers] < 4 || [llength $numbers] % 2 != 0
                || ($keyword eq "RECT" && [llength $numbers] != 4)} {
              error "$path: cannot parse '[join $words]' in pin $pin"
            }
            lappend pin_shapes [list $layer $keyword {*}[lmap number $numbers {coordinate $number $path}]]
          }
          default {
            error "$path: cannot parse '[join $words]' in a port of pin $pin"
          }
        }
      }
    }
  }
  if {$macro eq ""} {
    error "$path holds no macro"
  }
  if {$context ne "top"} {
    error "$path ends inside a block"
  }
  if {![dict exists $macro_statements SIZE]} {
    error "$path: macro $macro has no SIZE"
  }
  set size [lindex [dict get $macro_statements SIZE] 0]
  if {[llength $size] != 3 || [lindex $size 1] ne "BY"} {
    error "$path: cannot parse SIZE [join $size]"
  }
  set width [trimmed [coordinate [lindex $size 0] $path]]
  set height [trimmed [coordinate [lindex $size 2] $path]]
  dict set macro_statements SIZE [list [list $width BY $height]]
  return [dict create name $macro units $units statements $macro_statements pins $pins width $width \
    height $height]
}

# Tell a supply pin from a signal pin by its USE
proc is_supply {pin} {
  set statements [dict get $pin statements]
  return [expr {[dict exists $statements USE] && [lindex [dict get $statements USE] 0 0] in {POWER GROUND}}]
}

# List the signal pins along each edge, north to south on the west and east edges and west to east
# on the south and north edges. A pin with shapes on two edges stands on both.
proc edge_order {abstract} {
  set width [dict get $abstract width]
  set height [dict get $abstract height]
  set edges [dict create west {} east {} south {} north {}]
  dict for {name pin} [dict get $abstract pins] {
    if {[is_supply $pin]} {
      continue
    }
    set seen {}
    foreach shape [dict get $pin shapes] {
      set xs {}
      set ys {}
      foreach {x y} [lrange $shape 2 end] {
        lappend xs $x
        lappend ys $y
      }
      set left [tcl::mathfunc::min {*}$xs]
      set right [tcl::mathfunc::max {*}$xs]
      set bottom [tcl::mathfunc::min {*}$ys]
      set top [tcl::mathfunc::max {*}$ys]
      set middle_x [expr {($left + $right) / 2}]
      set middle_y [expr {($bottom + $top) / 2}]
      foreach {edge touches key} [list west [expr {$left == 0}] [expr {-$middle_y}] \
          east [expr {$right == $width}] [expr {-$middle_y}] \
          south [expr {$bottom == 0}] $middle_x north [expr {$top == $height}] $middle_x] {
        if {$touches && $edge ni $seen} {
          lappend seen $edge
          dict lappend edges $edge [list $key $name]
        }
      }
    }
  }
  dict for {edge entries} $edges {
    dict set edges $edge [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
  }
  return $edges
}

# Print one difference and note its pin
set differences 0
set differing_pins {}
proc differ {pin line} {
  global differences differing_pins
  incr differences
  if {$pin ne "" && $pin ni $differing_pins} {
    lappend differing_pins $pin
  }
  puts "FAIL  $line"
}

# Show a statement's value, or that there is none
proc shown {value} {
  if {$value eq ""} {
    return "none"
  }
  return [join [lmap statement $value {join $statement}] "; "]
}

# Read both abstracts
if {[catch {
  set base [read_abstract $base_lef]
  puts "abstract pins: base $base_lef, macro [dict get $base name], [dict size [dict get $base pins]] pins"
  set derivative [read_abstract $derivative_lef]
  puts "abstract pins: derivative $derivative_lef, macro [dict get $derivative name],\
    [dict size [dict get $derivative pins]] pins"
} message]} {
  puts "abstract pins: FAIL, cannot read an abstract: $message"
  exit 1
}

# Compare the macros: name, database units, size and every other statement of the macro
if {[dict get $base name] ne [dict get $derivative name]} {
  differ "" "macro [dict get $base name] in the base, [dict get $derivative name] in the derivative"
}
if {[dict get $base units] ne [dict get $derivative units]} {
  differ "" "[dict get $base units] database units a micron in the base,\
    [dict get $derivative units] in the derivative"
}
set base_statements [dict get $base statements]
set derivative_statements [dict get $derivative statements]
foreach keyword [lsort -unique [concat [dict keys $base_statements] [dict keys $derivative_statements]]] {
  set base_value [expr {[dict exists $base_statements $keyword] ? [dict get $base_statements $keyword] : ""}]
  set derivative_value [expr {[dict exists $derivative_statements $keyword] ? [dict get $derivative_statements $keyword] : ""}]
  if {$base_value ne $derivative_value} {
    differ "" "macro $keyword [shown $base_value] in the base, [shown $derivative_value] in the derivative"
  }
}

# Compare the pins one by one: presence, statements (DIRECTION, USE and any other), layers and shapes
set base_pins [dict get $base pins]
set derivative_pins [dict get $derivative pins]
set names [lsort -dictionary -unique [concat [dict keys $base_pins] [dict keys $derivative_pins]]]
set supply_names {}
foreach name $names {
  if {![dict exists $derivative_pins $name]} {
    differ $name "pin $name only in the base"
    continue
  }
  if {![dict exists $base_pins $name]} {
    differ $name "pin $name only in the derivative"
    continue
  }
  set base_pin [dict get $base_pins $name]
  set derivative_pin [dict get $derivative_pins $name]
  if {[is_supply $base_pin]} {
    lappend supply_names $name
  }
  set base_statements [dict get $base_pin statements]
  set derivative_statements [dict get $derivative_pin statements]
  foreach keyword [lsort -unique [concat [dict keys $base_statements] [dict keys $derivative_statements]]] {
    set base_value [expr {[dict exists $base_statements $keyword] ? [dict get $base_statements $keyword] : ""}]
    set derivative_value [expr {[dict exists $derivative_statements $keyword] ? [dict get $derivative_statements $keyword] : ""}]
    if {$base_value ne $derivative_value} {
      differ $name "pin $name: $keyword [shown $base_value] in the base, [shown $derivative_value] in the derivative"
    }
  }
  set base_layers [lsort -unique [lmap shape [dict get $base_pin shapes] {lindex $shape 0}]]
  set derivative_layers [lsort -unique [lmap shape [dict get $derivative_pin shapes] {lindex $shape 0}]]
  if {$base_layers ne $derivative_layers} {
    differ $name "pin $name: layers [join $base_layers /] in the base, [join $derivative_layers /] in the derivative"
  }

  # Compare the shapes as sets that count repeats
  set counts [dict create]
  foreach shape [dict get $base_pin shapes] {
    dict incr counts $shape 1
  }
  foreach shape [dict get $derivative_pin shapes] {
    dict incr counts $shape -1
  }
  dict for {shape count} $counts {
    if {$count > 0} {
      differ $name "pin $name: shape [lrange $shape 0 1] [lmap number [lrange $shape 2 end] {trimmed $number}] only in the base"
    } elseif {$count < 0} {
      differ $name "pin $name: shape [lrange $shape 0 1] [lmap number [lrange $shape 2 end] {trimmed $number}] only in the derivative"
    }
  }
}

# Compare the order along each edge, among the pins that both abstracts have on that edge
set base_edges [edge_order $base]
set derivative_edges [edge_order $derivative]
set edge_counts {}
foreach edge {west east south north} {
  set base_order [dict get $base_edges $edge]
  set derivative_order [dict get $derivative_edges $edge]
  lappend edge_counts "$edge [llength $base_order]"
  foreach name $base_order {
    if {$name ni $derivative_order} {
      differ $name "$edge edge: pin $name only in the base"
    }
  }
  foreach name $derivative_order {
    if {$name ni $base_order} {
      differ $name "$edge edge: pin $name only in the derivative"
    }
  }
  set base_common [lmap name $base_order {if {$name in $derivative_order} {set name} else continue}]
  set derivative_common [lmap name $derivative_order {if {$name in $base_order} {set name} else continue}]
  set total [llength $base_common]
  for {set index 0} {$index < $total} {incr index} {
    set name [lindex $base_common $index]
    if {$name ne [lindex $derivative_common $index]} {
      set place [expr {[lsearch -exact $derivative_common $name] + 1}]
      differ $name "$edge edge: pin $name is number [expr {$index + 1}] of $total in the base, number $place in the derivative"
    }
  }
}

# Require pins and supply pins, since a comparison of nothing proves nothing
if {[dict size $base_pins] == 0} {
  differ "" "the base has no pins"
}
if {[llength $supply_names] == 0} {
  differ "" "the base has no power or ground pin"
}

# Print the verdict, with the pins that differ
set signal_count [expr {[dict size $base_pins] - [llength $supply_names]}]
if {$differences > 0} {
  set named [join [lrange $differing_pins 0 9] ", "]
  if {[llength $differing_pins] > 10} {
    set named "$named and [expr {[llength $differing_pins] - 10}] more"
  }
  set detail "$differences [expr {$differences == 1 ? {difference} : {differences}}]"
  if {[llength $differing_pins] > 0} {
    set detail "$detail, in [llength $differing_pins] [expr {[llength $differing_pins] == 1 ? {pin} : {pins}}] ($named)"
  }
  puts "abstract pins: FAIL $detail"
  exit 1
}
puts [format "abstract pins: PASS %d pins (%d signal, supply %s), outline %.3f x %.3f um, edges %s, all the same in both" \
  [dict size $base_pins] $signal_count [join $supply_names " "] [dict get $base width] [dict get $base height] \
  [join $edge_counts ", "]]
