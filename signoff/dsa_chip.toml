include = "signoff/dsa_chip.limits.toml"
design = "design.json"
# a 3 mm die with 46,000 cells: the decks and the timing runs need longer
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/dsa_chip/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/dsa_chip/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/dsa_chip/base/dsa_chip.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[timing.macro_pin]]
name = ["u_core.u_back.u_bank*.u_macro/A_DOUT*", "u_core.u_back.u_emap*.u_macro/A_DOUT*"]
reason = "the macros' views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 64 fF that their delay tables reach; the read registers sit beside the macro"

[[timing.macro_pin]]
name = ["u_pad_hst_clk/pad", "u_pad_hst_valid/pad", "u_pad_hst_last/pad", "u_pad_hst_data_*/pad", "u_pad_hst_erase_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads drive the 10 pF board load, above their Liberty max_capacitance (0.5 pF at 4 mA, 2.2 pF at 16 mA) but within their delay tables"

[power]
mode = "func"

[decks]
# as at a release of over 10,000 cells; the main rules and density run
extra_rules = false

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement; the chains end on the hst_data[7:0] pads through the scan output muxes, and functional use holds both test pins at 0"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
