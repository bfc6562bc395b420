source $::env(JTB_ROOT)/flow/lib/setup.tcl
jtb_read_design $::env(JTB_ODB)

# cells, macros and pins only: the grid and the rails would hide the placement
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
save_image -width 1600 $::env(JTB_IMAGE)
