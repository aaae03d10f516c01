# Before detailed routing: the clock trunks alone, on M6 and M7

source [file join [file dirname [info script]] trunks.tcl]
route_trunks_first
