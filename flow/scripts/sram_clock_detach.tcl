# Tag-array clock pins off the tree
# The tree builder would balance the arrays' clock pins with the registers,
# and every array input would then need about 60 ps of hold cells. The pins
# are taken off clk_core here and joined to an early branch after the tree
# is built (sram_clock_attach.tcl).

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "sram clocks: [llength $::sram_clock_pins] array clock pins taken off [$clock_net getName]"
