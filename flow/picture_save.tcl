if {![info exists ::env(PICTURE_WIRES)]} { gui::set_display_controls "Nets/*" visible false }
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 5 $::env(PICTURE_FILE)
