read_db $::env(IMAGE_ODB)

set image_script [file join [pwd] build image_view.tcl]
set handle [open $image_script w]
puts $handle {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
close $handle

gui::show "source $image_script" false
