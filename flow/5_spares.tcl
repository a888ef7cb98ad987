# ============================================================================
# 5_spares.tcl : spare clusters placed and fixed, scan chains stitched
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 5_gpl
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
set clusters [spare_clusters]
set cluster_count [dict size $clusters]
if {$cluster_count == 0} {
  error "the level holds no spare cluster"
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [string match "sg13g2_*df*" [$master getName]]}
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![is_spare_flop $inst]} {
    lappend flops [cell_center $inst]
  }
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Flop farthest from every site, and its distance
proc farthest_flop {sites} {
  global flops
  set worst -1
  set found {}
  foreach flop $flops {
    set nearest inf
    foreach site $sites {
      set nearest [expr {min($nearest, [distance $flop $site])}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set found $flop
    }
  }
  list $found $worst
}

# ----------------------------------------------------------------------------
# Legal footprints
# ----------------------------------------------------------------------------
# A cluster fills two abutting rows side by side. A footprint must lie on
# rows over its whole width, which keeps it clear of macros and halos, and
# clear of blockages and of the other clusters by a gap. A site is taken at
# the nearest such footprint, and its reach counts from there.
set site       [[lindex [$block getRows] 0] getSite]
set site_step  [$site getWidth]
set row_step   [$site getHeight]
set gap        [dbu 5]

set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}

proc row_at {x0 x1 y} {
  global rows_by_y
  if {![dict exists $rows_by_y $y]} {
    return ""
  }
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set taken {}

# Cells of each cluster, widest first, and the width of its footprint
set cluster_cells {}
set cluster_width {}
dict for {index insts} $clusters {
  set insts [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $insts]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  dict set cluster_cells $index $insts
  dict set cluster_width $index [expr {(($total / 2 + $site_step - 1) / $site_step + 2) * $site_step}]
}
set order [lsort -integer [dict keys $clusters]]

proc footprint {site_x site_y width} {
  global core_x0 core_y0 site_step row_step gap blocked taken
  for {set ring 0} {$ring < 400} {incr ring} {
    set candidates {}
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      foreach dx [list [expr {-$ring}] $ring] {
        lappend candidates [list $dx $dy]
      }
    }
    for {set dx [expr {-$ring + 1}]} {$dx < $ring} {incr dx} {
      foreach dy [list [expr {-$ring}] $ring] {
        lappend candidates [list $dx $dy]
      }
    }
    foreach offset [lsort -unique $candidates] {
      lassign $offset dx dy
      set x [expr {$site_x - $width / 2 + $dx * [dbu 2]}]
      set x [expr {$core_x0 + (($x - $core_x0) / $site_step) * $site_step}]
      set y [expr {$site_y - $row_step + $dy * $row_step}]
      set y [expr {$core_y0 + (($y - $core_y0) / $row_step) * $row_step}]
      set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_step}]]
      set wide [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $width + $gap}] \
                     [expr {$y + 2 * $row_step + $gap}]]
      if {[row_at $x [expr {$x + $width}] $y] ne ""
          && [row_at $x [expr {$x + $width}] [expr {$y + $row_step}]] ne ""
          && ![overlaps $box $blocked] && ![overlaps $wide $taken]} {
        return $box
      }
    }
  }
  return ""
}

proc box_center {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# take_site X Y: the next cluster's footprint nearest to (X, Y)
proc take_site {x y} {
  global taken order cluster_width sites requested
  set index [lindex $order [llength $taken]]
  set box [footprint $x $y [dict get $cluster_width $index]]
  if {$box eq ""} {
    error "no place found for spare cluster $index"
  }
  lappend taken $box
  lappend sites [box_center $box]
  lappend requested [list $x $y]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# First at the placed centres of the logic most likely to change
set sites {}
set requested {}
foreach group $spare_groups {
  lassign $group name patterns
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock] || [regexp {^u_spare_} $inst_name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lassign [cell_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spare group $name matches no cell"
  }
  take_site [expr {round($x / $count)}] [expr {round($y / $count)}]
  puts [format "Spares: site %d at the centre of %s (%d cells)" [expr {[llength $sites] - 1}] $name $count]
}

# Then, while a flop lies beyond reach, a site that covers it: of points
# around that flop, the one whose legal footprint covers the most flops
# that no site covers yet. Sites are chosen for a share of the reach, so
# that the flops that detailed placement and repair move stay within it.
set reach [dbu [expr {$spare_margin * $spare_reach}]]

proc uncovered {points} {
  global sites reach
  set left {}
  foreach point $points {
    set covered 0
    foreach site $sites {
      if {[distance $point $site] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

proc coverage {center points} {
  global reach
  set count 0
  foreach point $points {
    if {[distance $point $center] <= $reach} {
      incr count
    }
  }
  return $count
}

proc legal_center {x y} {
  global order cluster_width taken
  set index [lindex $order [llength $taken]]
  set box [footprint $x $y [dict get $cluster_width $index]]
  if {$box eq ""} {
    return ""
  }
  box_center $box
}

set left [uncovered $flops]
while {[llength $left] > 0} {
  if {[llength $sites] >= $cluster_count} {
    lassign [farthest_flop $sites] flop worst
    error [format "the level needs more than %d spare clusters: a flop at (%.1f, %.1f) lies %.1f um from the nearest" \
      $cluster_count [microns [lindex $flop 0]] [microns [lindex $flop 1]] [microns $worst]]
  }
  lassign [farthest_flop $sites] flop worst
  lassign $flop fx fy
  set candidates {}
  foreach share {0.0 0.3 0.6 0.85} {
    foreach step {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
      if {$share == 0.0 && $step > 0} {
        continue
      }
      set angle [expr {$step * 3.14159265 / 8.0}]
      set point [list [expr {round($fx + $share * $reach * cos($angle))}] \
                      [expr {round($fy + $share * $reach * sin($angle))}]]
      lappend candidates [list [coverage $point $left] $point]
    }
  }
  set best ""
  set best_count -1
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate estimate point
    if {$estimate <= $best_count} {
      break
    }
    set center [legal_center {*}$point]
    if {$center eq "" || [distance $center $flop] > $reach} {
      continue
    }
    set count [coverage $center $left]
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best $flop
  }
  take_site {*}$best
  set left [uncovered $left]
}
set needed [llength $sites]

# Clusters beyond those needed go to the flop farthest from every cluster
while {[llength $sites] < $cluster_count} {
  lassign [lindex [farthest_flop $sites] 0] x y
  take_site $x $y
}
puts [format "Spares: %d clusters needed for a reach of %.1f um, %d in the netlist" \
  $needed [microns $reach] $cluster_count]

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
set report [open $reports/spare_clusters.txt w]
puts $report "# cluster site_x site_y x y (um) cells"

foreach index $order box $taken point $requested {
  lassign $box x0 y0 x1 y1
  set insts [dict get $cluster_cells $index]

  # Cells in two rows, each in its row's orientation
  set cursor [list $x0 $x0]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set line [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
    set row_y [expr {$y0 + $line * $row_step}]
    set row [row_at $x0 $x1 $row_y]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $cursor $line] $row_y
    $inst setPlacementStatus FIRM
    lset cursor $line [expr {[lindex $cursor $line] + $width}]
  }
  if {[lindex $cursor 0] > $x1 || [lindex $cursor 1] > $x1} {
    error "spare cluster $index does not fit its footprint"
  }
  puts $report [format "u_spare_%d %.1f %.1f %.1f %.1f %d" $index [microns [lindex $point 0]] \
    [microns [lindex $point 1]] [microns $x0] [microns $y0] [llength $insts]]
}

lassign [farthest_flop $sites] flop worst
puts $report [format "# worst flop-to-cluster distance %.1f um" [microns $worst]]
close $report
puts [format "Spares: %d clusters fixed, worst flop %.1f um from the nearest" $cluster_count [microns $worst]]
if {$worst > [dbu $spare_reach]} {
  error "a flop lies beyond the spare clusters' reach"
}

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

# Scan flops that reach a net through at most DEPTH gates. Synthesis may put
# an inverter or a gate ahead of a synchronizer, where it stores a
# complement, so the first stage is found through the logic before it.
proc cone_flops {net depth} {
  set found {}
  set inst [driver_inst $net]
  if {$inst eq ""} {
    return {}
  }
  if {[is_scan_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc feeds_one_flop {inst} {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] != 0 || [llength [$q_net getITerms]] != 2} {
    return 0
  }
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [is_scan_flop [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set second_stage {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name   [$inst getName]
  if {[is_spare_flop $inst]} {
    continue
  }
  set source [source_inst [[$inst findITerm D] getNet]]
  set first 0
  if {$source ne "" && [is_scan_flop $source]} {
    set first [expr {[dict get $domain [$source getName]] ne [dict get $domain $name]}]
    # A gated register that copies held data of another clock is sampled
    # by logic, not by one flop, and is no synchronizer.
    if {$first && ![feeds_one_flop $inst]} {
      continue
    }
  } elseif {$source ne "" && [string match "sg13g2_tie*" [[$source getMaster] getName]]} {
    set first [reset_from_port $inst]
  }
  # A flop that samples another clock's flops through logic is a first stage
  # when it feeds one flop and nothing else; data held by a handshake feeds
  # more.
  set through_logic 0
  if {!$first} {
    foreach flop [cone_flops [[$inst findITerm D] getNet] 6] {
      if {[dict get $domain [$flop getName]] ne [dict get $domain $name]} {
        set through_logic 1
      }
    }
  }
  if {$through_logic} {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [llength [$q_net getBTerms]] == 0 && [llength [$q_net getITerms]] == 2} {
      foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
            && [is_scan_flop [$iterm getInst]]} {
          set first 1
        }
      }
    }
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
# The spare flops join the chains like any other, so their marks are lifted
# while their scan pins are connected.
mark_spares 0 flops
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

# A chain may pass from a synchronizer's first stage to its second, and the
# stitching takes the scan outputs' ties away, so the holds on those nets
# and on the tie nets are lifted for the stitching alone.
proc hold_synchronizers {value} {
  global block
  foreach inst [$block getInsts] {
    set tie [expr {[string match "sg13g2_tie*" [[$inst getMaster] getName]]
                   && ![string match "u_spare_*" [$inst getName]]}]
    if {[string match "*.first_stage*" [$inst getName]]} {
      [[$inst findITerm Q] getNet] setDoNotTouch $value
    } elseif {$tie} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch $value
        }
      }
    }
  }
}
hold_synchronizers 0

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
hold_synchronizers 1

foreach entry $chain_lists {
  lassign $entry chain order
  puts "Scan: chain [lindex $chain 1] on [lindex $chain 0], [llength $order] flops"
}

# The scan enable gets its buffer tree here, while the spare flops' marks
# are lifted, so that they hang on the tree like every other flop. Repair
# passes over a port under case analysis, so the enable is released first.
unset_case_analysis [get_ports $scan_enable]
set_level_routing_layers
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
foreach inst [$block getInsts] {
  if {[is_spare_flop $inst] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    error "spare flop [$inst getName] became [[$inst getMaster] getName]"
  }
}

mark_spares 1

save_stage 5_spares
