namespace eval ::scan_common {
  # The clock port behind a clock pin, through clock gates and buffers
  proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        return ""
      }
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [[lindex $bterms 0] getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set iterm [$driver findITerm CLK]
      if {$iterm == "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm == "NULL"} {
        return ""
      }
    }
    return ""
  }
}
