# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers.
# The tree is routed high, so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES OFF THE TREE
# The tree builder would put the register files on a macro tree of their own,
# clocked well apart from their flops. The clock gates in front of them are
# taken off the clock net here and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set macro_pins 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {$macro_pins == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lappend ::macro_gates [$inst getName]
  $clock_pin disconnect
}
puts "Macro clock gates taken off the tree: [llength $::macro_gates]"
