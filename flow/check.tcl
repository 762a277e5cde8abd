read_db $::env(RESULTS_DIR)/5_place.odb
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# unconstrained endpoints and other setup faults in the functional mode, then
# constraints that match nothing in either mode
proc sdc_faults {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  lmap line [split $text "\n"] {
    if {![regexp {STA-(036[0-9]|047[0-9])} $line]} continue
    string cat "sdc: [file tail $file]: " $line
  }
}

lappend faults {*}[sdc_faults $::env(FUNC_SDC)]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend faults "setup: $line"
  }
}
lappend faults {*}[sdc_faults $::env(SHIFT_SDC)]

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
}
utl::teeStringBegin
set placement [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$placement} {
  lappend faults "placement: $message"
}

# supplies: every supply pin on a net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net: $message"
  }
}

set report [open $::env(REPORTS_DIR)/checks.txt w]
puts $report "checks of $::env(LEVEL): [llength $macros] macros, [llength $faults] faults"
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults] > 0} {
  exit 1
}
