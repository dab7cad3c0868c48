# After global placement of release 2.2: scan chains, then spare cells
source $::env(RCD_FLOW)/scan_stitch.tcl
source $::env(RCD_FLOW)/spares.tcl
