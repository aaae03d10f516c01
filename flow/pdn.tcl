# Power grid

source [file join [file dirname [info script]] tracks.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# M5 distribution straps are centred on free M7 tracks, so the single-cut
# stacks up to M8 land on M6 and M7 without touching a reserved track. A pair
# (VDD, VSS) repeats every 21 M7 quads, close to the kit's own 5.4 um.
set quad [expr {4 * [lindex [track_coordinates M7] 1] - 4 * [lindex [track_coordinates M7] 0]}]
set m5_width 0.12
set m5_centre [lindex [free_tracks M7] 0]
while {$m5_centre < [$core xMin] + $quad} {
  set m5_centre [expr {$m5_centre + $quad}]
}
set m5_offset [expr {($m5_centre - [$core xMin]) / double($dbu)}]
set m5_spacing [expr {$quad / double($dbu) - $m5_width}]
set m5_pitch [expr {21 * $quad / double($dbu)}]

# M8 and M9 carry the current across the block. They hold no signal, so they
# are wide: half of each layer is supply metal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's V8 arrays break its own spacing at the default pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro straps
# Each macro draws about 6 mW. It gets its own VDD and VSS strap of the
# widest M5 the kit allows, one either side of its middle, in place of the
# core straps. The drop analysis feeds a macro at the middle of each M4
# supply pin, where a strap at the macro's edge left up to 10 mV on the pins.
set macro_width [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / double($dbu)}]
set macro_strap_width 0.408
set macro_strap_spacing 0.1
set macro_strap_offset [expr {($macro_width - $macro_strap_width - $macro_strap_spacing) / 2}]
define_pdn_grid -name macros -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_width -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
