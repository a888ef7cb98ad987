# ============================================================================
# transitions_signoff.tcl : sign-off's transitions read from its run folder
# ============================================================================
source [file dirname [info script]]/transitions_report.tcl

set run    $::env(TRANSITION_RUN)
set mode   $::env(TRANSITION_MODE)
set corner $::env(TRANSITION_CORNER)
set timing $run/timing/$mode/$corner

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The run's script names the Liberty files with the paths of its day. A file
# of the same name in one of the given folders (a level's build) is read in
# its place.
proc run_liberty {path} {
  foreach folder $::env(TRANSITION_LIBRARIES) {
    if {[file exists $folder/[file tail $path]]} {
      return $folder/[file tail $path]
    }
  }
  if {![file exists $path]} {
    error "sign-off read $path, which is gone, and no given folder holds [file tail $path]"
  }
  return $path
}

set source [open $timing/sta.tcl]
set script [read $source]
close $source
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script match libraries] || [llength $libraries] == 0} {
  error "$timing/sta.tcl names no Liberty files"
}
foreach library $libraries {
  read_liberty [run_liberty $library]
}
read_db $run/layout/final.odb

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
set spef $run/parasitics/$corner.spef
set source [open $spef]
set divider ""
while {$divider eq "" && [gets $source line] >= 0} {
  regexp {^\*DIVIDER\s+(\S)} $line match divider
}
close $source
if {$divider eq ""} {
  error "$spef has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The run writes its constraints back after setting the command units to fF
# and kohm, so they are read in those units. Read in the Liberty's pF, every
# port load would be a thousand times too large.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc
set_cmd_units -capacitance pF

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
write_transitions $::env(TRANSITION_FILE)
if {[info exists ::env(TRANSITION_PINS)] && $::env(TRANSITION_PINS) ne ""} {
  set nets [write_nets $::env(TRANSITION_FILE) [read_names $::env(TRANSITION_PINS)]]
  write_wires $::env(TRANSITION_FILE) $nets
}
