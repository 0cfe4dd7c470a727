source flow/common.tcl
read_views
read_db $::env(IMAGE_ODB)

# cells, macros and pins, without the supply straps
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.5}]
save_image -resolution $resolution $::env(IMAGE_PNG)
