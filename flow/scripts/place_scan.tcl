# chains follow the global placement, before repair_design buffers them
source $::env(DSA_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(DSA_ROOT)/flow/scripts/place.tcl
