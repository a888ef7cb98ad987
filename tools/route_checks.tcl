# ============================================================================
# route_checks.tcl : overflow figures read from laypnr's global route
# ============================================================================

# laypnr ends a global route that still overflows with a warning, not an
# error. It counts gcell edges over the adjusted capacity that still have
# free tracks (GRT-9010), and edges with more wires than free tracks
# (GRT-9016). The text of the call is read for both, and a text without a
# line that ends a full or incremental route fails, so that an unread log
# never passes.
proc global_route_overflow {text} {
  if {![regexp {GRT-0018\] Total wirelength|GRT-0752\] Incremental routing|LPN-0001\] global_route} $text]} {
    error "global route log has no closing lines"
  }
  set over_tracks 0
  set short_edges 0
  foreach {line tracks} [regexp -all -inline \
      {GRT-90(?:10|16)\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $text] {
    set over_tracks $tracks
  }
  foreach {line edges} [regexp -all -inline {GRT-9016\].*?, and ([0-9]+) have more wires than free tracks} $text] {
    set short_edges $edges
  }
  return [dict create over_tracks $over_tracks short_edges $short_edges]
}
