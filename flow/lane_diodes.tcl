# ============================================================================
# lane_diodes.tcl : antenna diodes at the lanes' edges
# ============================================================================

# The lane's abstract has no antenna figures, so the top's nets into a lane
# could break the rule inside it unseen. Every lane input gets a diode
# beside its pin, and every gate that a lane output drives gets one beside
# it.
set block       [ord::get_db_block]
set diode       [[ord::get_db] findMaster $antenna_cell]
set diode_count 0

proc place_diode {net x y} {
  global block diode diode_count
  set inst [odb::dbInst_create $block $diode "lane_diode_$diode_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diode_count
}

foreach lane [find_insts $lane_master] {
  set lane_box [$lane getBBox]
  set reach [dbu [expr {$lane_halo + 2.0}]]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the lane's edge, facing the pin
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] >= [$lane_box yMax]} {
        set y [expr {[$lane_box yMax] + $reach}]
      } else {
        set y [expr {[$lane_box yMin] - $reach - [$diode getHeight]}]
      }
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane
            && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "Antenna: $diode_count diodes at the lanes' edges"

global_connect
detailed_placement
check_placement
