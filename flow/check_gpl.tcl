# ============================================================================
# check_gpl.tcl : constraints, macros and supplies after global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 5_spares

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning to the timer, so the warnings
# of reading the constraints are caught and counted.
utl::teeStringBegin
read_constraints
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|left out|matches nothing)} $line]} {
    lappend failures "constraint: $line"
  }
}

if {![check_setup -unconstrained_endpoints]} {
  check_setup -verbose -unconstrained_endpoints
  lappend failures "timing: unconstrained endpoints"
}
if {![check_setup]} {
  check_setup -verbose
  lappend failures "timing: check_setup"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $reports/5_gpl_check.txt w]
foreach failure $failures {
  puts $report $failure
  puts "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  puts "check_gpl: [llength $failures] failures"
  exit 1
}
puts "check_gpl: constraints, macros and supplies pass"
