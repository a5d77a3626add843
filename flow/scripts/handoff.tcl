# views for chip integration, one corner a session, because with several
# corners loaded the fast view would get slow clock-to-output times
set corner $::env(HANDOFF_CORNER)
source flow/scripts/corner_libs.tcl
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
}
