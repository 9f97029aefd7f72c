# MACRO LEGALITY
# A macro outside the core, off the site grid in x or the M4 track grid in y,
# unfixed or overlapping another stops the flow here, before the grid and the
# rows are built around it. The macros' M4 pins are 48 nm apart like the
# tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || [$box yMin] % 48 != 0} {
    lappend faults "$name is off the site or track grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

puts "Macro check: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults] > 0} {
  utl::error FLW 921 "Illegal macro placement: [join $faults {; }]"
}
