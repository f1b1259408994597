# LAYOUT PICTURE
# Usage: DB=<odb> IMG=<png> [WIDTH=<pixels>] openroad -no_init -exit scripts/layout_image.tcl
read_db $::env(DB)

set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
}
append draw "save_image -width $width $::env(IMG)\n"

# save_image renders only inside the GUI, which runs here without a window
gui::show $draw false
