# trunk under a double-width, double-spacing rule
source $::env(DSA_ROOT)/flow/scripts/clock_trunk.tcl
create_ndr -name clock_trunk -width "*2" -spacing "*2"
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk nets: [llength $trunk]"
