# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well
# before the flops around them. Their clock pins leave the net here and join
# the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
