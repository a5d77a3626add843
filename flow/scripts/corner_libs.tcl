# liberty of one corner: cells, pads and the two srams
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] stdcell io sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell.lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$io.lib
foreach lib [glob build/flow/lib/*_$sram.lib] {
  read_liberty $lib
}
