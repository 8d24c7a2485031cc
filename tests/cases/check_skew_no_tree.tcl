# Undo the clock tree: every buffer of clk_core's network is taken out and its
# loads join its input net, so the port drives the gates and registers again.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk_core] getNet]]
set removed 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set again 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set output [$inst findITerm Y]
      set loads {}
      if {[$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output} {
            lappend loads $load
          }
        }
      }
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr removed
      set again 1
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  if {$again} {
    lappend nets $net
  }
}
puts "tree removed: $removed buffers of clk_core"
