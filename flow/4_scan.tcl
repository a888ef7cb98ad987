# ============================================================================
# 4_scan.tcl : swap every flop for its scan twin
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable has no net"
}

# The twin takes the flop's name, place and nets, since the two masters
# differ in their pins and cannot be swapped in place. Its scan data pin
# stays open until the chains are stitched after global placement.
proc replace_with_twin {inst twin} {
  global block
  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  return $new
}

# The spare flops are swapped like any other, so their marks are lifted
# for this step.
mark_spares 0

set swapped 0
set left    0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name]} {
    set twin [replace_with_twin $inst [$db findMaster [dict get $scan_twins $name]]]
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match "sg13g2_sdf*" $name]
            && ![string match "*gcp*" $name]} {
    puts "Warning: [$inst getName] ($name) has no scan twin"
    incr left
  }
}
mark_spares 1
global_connect
puts "Scan: $swapped flops swapped, $left sequential cells left as they are"

save_stage 4_scan
