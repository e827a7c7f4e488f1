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

file mkdir $::env(PICTURE_DIR)
set picture $::env(PICTURE_DIR)/$stage.png
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Layer colours take effect only in the GUI, so the picture is drawn inside an offscreen GUI
gui::show {
  # Hide the supply nets, fill, taps, cell names and macro obstructions
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false

  # Draw every cell, although a cell is below a pixel at README width
  gui::set_display_controls "Misc/Detailed view" visible true

  # Show placement pictures without wires
  if {$stage ne "final"} {
    gui::set_display_controls "Layers/*" visible false
  } else {
    # Draw M5 to M7 faintly and leave out the layers below, which would cover every cell
    foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    foreach {layer colour} {M5 40ff40 M6 ffa000 M7 ff60ff} {
      gui::set_display_controls "Layers/$layer" color "#${colour}1c"
    }
  }

  save_image -width $width $picture
} false
puts "picture: $picture"
