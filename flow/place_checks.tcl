# the stage fails on any of these, after its database is written
set faults {}

# constraints that matched nothing when the SDC was read
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-0(363|366|367|368|369|370|471|473)|not found} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}

# every timing endpoint constrained
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> endpoints]} {
  lappend faults "timing: $endpoints unconstrained endpoints, such as [lrange [split [string trim $unconstrained] \n] 1 5]"
}

# the specification's share of SLVT cells
if {[slvt_share] > $::env(SLVT_MAX_PCT)} {
  lappend faults [format "cells: SLVT share %.1f%% is over %s%%" [slvt_share] $::env(SLVT_MAX_PCT)]
}

# cells on rows, apart, off the macros
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# macros placed, fixed, upright with pins to the west or east, on the grid, apart
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend faults "supply: $supply grid: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 40] {
    puts "check: $fault"
  }
  error "place checks: [llength $faults] faults"
}
puts "place checks: clean"
