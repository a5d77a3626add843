# views for chip integration, one corner a session, because with several
# corners loaded the fast view would get slow clock-to-output times
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# cells, pads and srams of the corner, as sign-off reads them
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] stdcell io sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$io.lib
set srams [glob -nocomplain $::env(HANDOFF_LIBS)/RM_IHPSG13_*_$sram.lib]
if {[llength $srams] != 2} {
  error "[llength $srams] sram views for $sram in $::env(HANDOFF_LIBS), not 2"
}
foreach lib $srams {
  read_liberty $lib
}

read_db $::env(HANDOFF_ODB)
read_spef $out/dsa_chip_$corner.spef
report_parasitic_annotation

# functional mode from the handed-off constraints, less the board's driving
# cell: write_timing_model counts an input's driving cell into every arc
# from that input, and the integrator's own board model is to take its place.
# The copies go to a folder of their own, which is removed again
set sdc_dir $out/liberty_sdc_$corner
file delete -force $sdc_dir
file mkdir $sdc_dir
foreach name {func.sdc dsa_chip.sdc} {
  set in [open $out/$name]
  set text [read $in]
  close $in
  set kept [regsub -all -line {^set_driving_cell .*$} $text "# (set_driving_cell left out for the timing model)"]
  if {$name eq "dsa_chip.sdc" && $kept eq $text} {
    error "no set_driving_cell line in $out/dsa_chip.sdc"
  }
  set outf [open $sdc_dir/$name w]
  puts -nonewline $outf $kept
  close $outf
}
source $sdc_dir/func.sdc
file delete -force $sdc_dir
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
write_timing_model -library_name dsa_chip_$corner $out/dsa_chip_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef $out/dsa_chip.lef
}
