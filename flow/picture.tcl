source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
