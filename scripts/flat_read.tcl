# ============================================================================
# flat_read.tcl : both levels read flat at one corner
# ============================================================================

set corner   $::env(FLAT_CORNER)
set mode     $::env(SIGNOFF_MODE)
set lane_dir $::env(LANE_DIR)
set top_dir  $::env(TOP_DIR)
set flat_dir $::env(FLAT_DIR)
set sdc      constraints/flu_top.sdc

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# The macros' fast corner is characterized at -55 C, the cells' at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc macro_view {name kind suffix} {
  set own $::platform/$kind/$name$suffix
  if {[file exists $own]} {
    return $own
  }
  return $::kit/$kind/$name$suffix
}

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach name $macros {
  lappend lefs [macro_view $name lef .lef]
  lappend libraries [macro_view $name lib _$macro_corner.lib]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Another run of the flow may rewrite these files, so their hashes are kept
# and compared once the session has read and timed them. A checkout gives
# the constraints a new date and the same content, so dates are not used.
set lane_netlist $lane_dir/final.v
set top_netlist  $top_dir/final.v
# The typical corner reads the nominal extraction as it stands.
set spef_name    [expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
set lane_spef    $lane_dir/$spef_name
set top_spef     $top_dir/$spef_name

proc file_hash {path} {
  lindex [exec sha256sum $path] 0
}

set input_hashes {}
foreach path [concat $lefs $libraries [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc]] {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
  dict set input_hashes $path [file_hash $path]
}

proc check_inputs_unchanged {} {
  dict for {path hash} $::input_hashes {
    if {![file exists $path] || [file_hash $path] ne $hash} {
      error "$path changed during the session"
    }
  }
}

proc input_lines {} {
  set lines {}
  dict for {path hash} $::input_hashes {
    lappend lines "  $hash  $path"
  }
  join $lines "\n"
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier flu_top

set lanes [get_cells -quiet * -filter "ref_name =~ flu_lane*"]
if {[llength $lanes] != 4} {
  error "the top holds [llength $lanes] lane instances, not four"
}
set lane_names [lmap lane $lanes {get_full_name $lane}]

read_spef $top_spef
foreach name $lane_names {
  read_spef -path $name $lane_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load or port is left out of the extraction,
# such as an unused macro output. Any other unannotated driver fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
  error "parasitic annotation report not understood"
}
if {$partial > 0} {
  error "$partial drivers have partly extracted wires"
}
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line match name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    incr dangling
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] > 0 || [llength $ports] > 0} {
    error "driver $name has loads but no extracted wire"
  }
  incr dangling
}
if {$dangling != $unannotated} {
  error "$unannotated unannotated drivers reported, $dangling read"
}
puts "Flat: $corner corner, $mode mode, [llength [get_cells -hierarchical *]] instances,\
 $unannotated unannotated drivers without loads"
