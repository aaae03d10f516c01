# Global-route congestion map of a database, saved as an image

read_db $::env(CONGESTION_ODB)
gui::show "source [file join [file dirname [info script]] congestion_view.tcl]" false
