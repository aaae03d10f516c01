# Before the clock tree: padding, scan chains, clock wire model, macro clocks

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The tree is routed on M6 and M7, so its estimates use M6 in place of the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M6

# The tree builder would put the macros on a tree of their own, balanced
# apart from the flip-flops. Their clock pins are taken off the clock here
# and joined to the nearest free leaf of the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend ::macro_clock_pins $iterm
  }
}
puts "macro clock pins taken off the clock: [llength $::macro_clock_pins]"

