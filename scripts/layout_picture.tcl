# Layout picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PNR_DIR)/7_repair.def

# Show cells and macros, without wires, obstructions or taps
set hidden {}
lappend hidden [list "Nets/Power" false]
lappend hidden [list "Nets/Ground" false]
lappend hidden [list "Layers/*" false]
lappend hidden [list "Instances/Physical/*" false]

file mkdir $::env(PICTURE_DIR)
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -width 1200 {*}$options $::env(PICTURE_DIR)/placed.png
puts "picture: $::env(PICTURE_DIR)/placed.png"
