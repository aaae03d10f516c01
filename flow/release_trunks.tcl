# After detailed routing: the trunks get their own routed wires back

source [file join [file dirname [info script]] trunks.tcl]
release_trunks
