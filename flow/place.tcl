# ============================================================================
# place.tcl : scan chains and supplies after global placement
# ============================================================================

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
}

# Port and stitch buffers join the supplies
global_connect
