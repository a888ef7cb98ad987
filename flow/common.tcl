# ============================================================================
# common.tcl : kit views, level settings and stage helpers
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $::env(FLOW_DIR)/$level.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The flow reads the views that sign-off reads: the platform's technology,
# cell and macro views, and the kit's own macro views where the platform
# has none.
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner        slow_1p08V_125C
set sram_corner   slow_1p08V_125C
set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set cell_liberty  $platform/lib/sg13g2_stdcell_$corner.lib
set sram_names {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc macro_view {name kind suffix} {
  global platform kit
  set own $platform/$kind/$name$suffix
  if {[file exists $own]} {
    return $own
  }
  return $kit/$kind/$name$suffix
}

# The platform's copies of the macros' Liberty give the read data's
# capacitance limit in farads, in files whose unit is pF, so the flow reads a
# copy with the kit's own value of 0.064 pF.
proc macro_liberty {name corner} {
  set path [macro_view $name lib _$corner.lib]
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp {max_capacitance\s*:\s*"6\.4e-14"} $text]} {
    return $path
  }
  file mkdir $::env(RESULTS_DIR)/views
  set copy $::env(RESULTS_DIR)/views/[file tail $path]
  set sink [open $copy w]
  puts -nonewline $sink [regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064}]
  close $sink
  return $copy
}

# Cells that placement and repair leave alone
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}

proc read_views {} {
  global tech_lef cell_lef cell_liberty sram_names sram_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $sram_names {
    read_lef [macro_view $name lef .lef]
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_liberty $cell_liberty
  foreach name $sram_names {
    read_liberty [macro_liberty $name $sram_corner]
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

proc read_liberty_only {} {
  global cell_liberty sram_names sram_corner
  read_liberty $cell_liberty
  foreach name $sram_names {
    read_liberty [macro_liberty $name $sram_corner]
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc open_stage {name} {
  global results
  read_liberty_only
  read_db $results/$name.odb
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find only once ::clock_tree_built is set.
proc read_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global results
  write_db  $results/$name.odb
  write_def $results/$name.def
}

proc find_insts {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
