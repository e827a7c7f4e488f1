# Layout picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
set stage 7_repair
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $::env(PNR_DIR)/$stage.def

# Show cells and macros, without wires, obstructions or taps
set hidden {}
lappend hidden [list "Nets/Power" false]
lappend hidden [list "Nets/Ground" false]
if {$stage ne "final"} {
  lappend hidden [list "Layers/*" false]
}
lappend hidden [list "Instances/Physical/*" false]

file mkdir $::env(PICTURE_DIR)
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_DIR)/$stage.png
puts "picture: $::env(PICTURE_DIR)/$stage.png"
