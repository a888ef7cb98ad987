# ============================================================================
# 5_gpl.tcl : global placement and scan chains stitched by place
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 4_scan
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_level_routing_layers
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------
# A clock pin is followed back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*gcp*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match "sg13g2_sdf*" [[$inst getMaster] getName]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Driver of a net seen through buffers
proc source_inst {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq "" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set domain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# A first stage samples a flop of another clock, or a constant under a reset
# from a port. It is chained right before the flop that it feeds, so that its
# output reaches nothing but the second stage and no chain ends on it.
proc reset_from_port {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver_inst $net]
    if {$inst eq "" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set second_stage {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name   [$inst getName]
  set source [source_inst [[$inst findITerm D] getNet]]
  set first 0
  if {$source ne "" && [is_scan_flop $source]} {
    set first [expr {[dict get $domain [$source getName]] ne [dict get $domain $name]}]
  } elseif {$source ne "" && [string match "sg13g2_tie*" [[$source getMaster] getName]]} {
    set first [reset_from_port $inst]
  }
  if {!$first} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [is_scan_flop [$iterm getInst]]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage $name feeds [llength $loads] flops"
  }
  dict set second_stage $name [lindex $loads 0]
}
puts "Scan: [dict size $second_stage] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain order by place
# ----------------------------------------------------------------------------
# The flops of one clock are cut into vertical strips of equal count, one a
# chain, and each strip is walked in bands that turn at every end.
set band [dbu 40]

proc snake_order {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set seconds [dict values $second_stage]
set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}

set chain_lists {}
dict for {clock chains} $chains_by_clock {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [dict get $domain [$inst getName]] eq $clock
        && [lsearch -exact $seconds [$inst getName]] < 0} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set order {}
    foreach name [snake_order [lrange $flops $first $last]] {
      lappend order $name
      if {[dict exists $second_stage $name]} {
        lappend order [dict get $second_stage $name]
      }
    }
    lappend chain_lists [list [lindex $chains $index] $order]
  }
}

set unchained 0
dict for {name clock} $domain {
  if {$clock ni [dict keys $chains_by_clock]} {
    puts "Warning: scan flop $name on clock '$clock' belongs to no chain"
    incr unchained
  }
}
if {$unchained > 0} {
  error "$unchained scan flops are on no chain's clock"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $reports/scan_chains.txt w]
foreach entry $chain_lists {
  lassign $entry chain order
  lassign $chain clock scan_in scan_out
  # A chain over the limit is still stitched, so that placement goes on, and
  # the floorplan check fails it.
  if {[llength $order] > $max_chain} {
    puts "Warning: chain $scan_in has [llength $order] flops, over $max_chain"
  }

  set net [port_net $scan_in]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The port's tie from synthesis goes, and the last flop drives it.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set tie [driver_inst $old]
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $tie ne ""} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net

  puts $chain_file "chain $scan_in $scan_out $clock [llength $order]"
  foreach name $order {
    puts $chain_file "  $name"
  }
}
close $chain_file

foreach entry $chain_lists {
  lassign $entry chain order
  puts "Scan: chain [lindex $chain 1] on [lindex $chain 0], [llength $order] flops"
}

save_stage 5_gpl
