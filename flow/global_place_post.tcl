source $::env(PROJECT_FLOW)/read_side.tcl
source $::env(PROJECT_FLOW)/scan_stitch.tcl
source $::env(PROJECT_FLOW)/checks.tcl
