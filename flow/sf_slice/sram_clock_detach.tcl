# Victim store clocks off the tree
# The tree builder would put the two SRAMs on a macro branch of their own,
# clocked well before the registers around them, and every SRAM input would
# then need hold cells. Their clock pins leave clk_core here and join a
# register branch once the tree stands (sram_clock_attach.tcl). The banks stay
# sinks: the tree is balanced against the insertion delay of their views.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "sram clocks: [llength $::sram_clock_pins] victim store clock pins taken off [$clock_net getName]"
