# views for chip integration, one corner a session, because with several
# corners loaded the fast view would get slow clock-to-output times
set corner $::env(HANDOFF_CORNER)
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] stdcell io sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/$stdcell.lib
read_liberty $platform/lib/$io.lib
foreach lib [glob build/flow/lib/*_$sram.lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set dsa_mode func
source flow/sdc/dsa_chip.sdc
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_DIR)
write_timing_model -library_name dsa_chip_$corner $out/dsa_chip_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef $out/dsa_chip.lef
  write_verilog $out/dsa_chip.v
  write_spef $out/dsa_chip.spef
}
