include = ["signoff/dsa_chip.limits.toml", "signoff/dsa_chip_eco2_swept.toml"]
# eco 2: release 1.1's final database with a cut-short copy left missing, the
# first number after reset confirmed and release 1.2's ID; the rtl and bench
# are the copy with eco 1's and eco 2's patches
design = "build/eco2/src/design.json"
# a 3 mm die with 46,000 cells: the decks and the timing runs need longer
patience = 4

[vars]
flow = "build/eco2/flow"

[files]
synth = "build/eco2/synth/results/ihp-sg13g2/dsa_chip/base/1_2_yosys.v"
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
# the workload's sustained window, as its run prints it: from the first beat
# that leaves the chip to the last link word, at the full link rate with every
# pair rewritten and the drain running
from_ns = 169780.1
to_ns = 630128.3
# access power in that window at the typical Liberty's access energies, the
# highest instance of each macro (make eco2-macro-power, run 026); the power
# run adds it to what it finds at the macros' pins
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.253
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.455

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

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.overflow_toggle_q", "u_core.u_link_fifo.read_gray_q", "u_core.u_link_fifo.read_pointer_q[4]", "u_core.u_link_fifo.write_gray_q", "u_core.u_link_fifo.write_pointer_q[4]", "u_core.u_spi.answer_toggle_q", "u_core.u_spi.answer_valid_q", "u_core.u_spi.read_toggle_q", "u_core.u_spi.write_toggle_q"]
reason = "the link fifo's Gray pointers (their top bits equal the binary pointers' top bits, which synthesis shares), its overflow toggle, and the spi request and answer toggles each pass a dsa_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_spi.u_chip_reset_sync.stage1"]
reason = "the spi side samples rst_n through its own synchronizer to drop a transfer that meets a chip reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.link_hold", "u_core.u_link_fifo.link_active_q"]
reason = "rst_n and the register-driven link and datapath resets are released through dsa_reset_sync in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command_q"]
to = ["u_core.u_spi.snapshot_q"]
reason = "the read address is held from the command byte until the core has taken the snapshot, which the synchronized read toggle enables"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.snapshot_q"]
to = ["u_core.u_spi.shift_q"]
reason = "the snapshot is held until the next read, and the spi side loads it only when the synchronized answer toggle matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.storage_q"]
to = ["u_core.u_link_fifo.out_word"]
reason = "a fifo word is read two core cycles after the synchronized write pointer shows it, and it stays unchanged until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.reg_write_address", "u_core.u_spi.reg_write_data"]
reason = "address and data of a register write are held from the last spi edge until the next transfer, and the core applies them on the synchronized write toggle"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["spi_mosi"]
to = ["u_core.u_spi.command_q", "u_core.u_spi.reg_write_data", "u_core.u_spi.shift_q"]
reason = "in capture the spi flops run on clk, and the tester holds spi_mosi still; its paths are bounded by set_max_delay"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "test mode bypasses every reset synchronizer so that rst_n resets all flops directly, and the tester holds rst_n inactive through capture"

# the eco starts from release 1.1's final database, which make builds from
# the same checkout with release 1.0's rtl and flow and eco 1's patches
[frozen]
start = "build/eco1/flow/results/ihp-sg13g2/dsa_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the eco adds gates, buffers, diodes, one register and the spare cells beside release 1.1's cells and moves none of them; fill cells are taken out while it places and come back where they were, but for the sites that the new cells took. The exceptions (signoff/dsa_chip_eco2_swept.toml) are the spare cells and the new register, which the clock tree gains, and the gates that the patch leaves driving nothing, which the sweep removes"

# the eco's own targets, from the patched synthesis against release 1.1's
# final database (scripts/eco_patch.py): 982 changed endpoints take 4,507
# new gates and one new register, and 4,139 gates drive nothing after the
# patch. Repair may add up to a fifth of the new gates in buffers, the 59
# spare groups add 590 cells, and the antenna rounds up to 50 diodes;
# resizes stay under 400 (150 in run 025's first session), no start cell
# moves, and the routes are the 11,301 nets whose pins the patch changes,
# the repair buffers' nets, the trunk nets beside new pins and the held nets
# that markers release, at most 19% more, as in run 025's derivation
# (derivation in the run record)
[[goal]]
figure = "cells_added"
max = 6050

[[goal]]
figure = "cells_removed"
max = 4180

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 13450

# release 1.1's logic for each change of eco 2, the logic before each mend of
# release 1.2, and eco 1's gates one at a time
[[fault]]
name = "release_cut_short"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_cut_short.patch"
fails = "bench"

[[fault]]
name = "release_first_number"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_first_number.patch"
fails = "bench"

[[fault]]
name = "release_id"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_id.patch"
fails = "bench"

[[fault]]
name = "release_close_mask"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_close_mask.patch"
fails = "bench"

[[fault]]
name = "release_header_close"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_header_close.patch"
fails = "bench"

[[fault]]
name = "release_host_reset"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_release_host_reset.patch"
fails = "bench"

[[fault]]
name = "eco1_gate_a_men"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_eco1_gate_a_men.patch"
fails = "bench"

[[fault]]
name = "eco1_gate_a_bist_men"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_eco1_gate_a_bist_men.patch"
fails = "bench"

[[fault]]
name = "eco1_gate_a_bist_en"
build = "rm -f build/eco2/src.sha && make eco2-src && patch -s -d build/eco2/src -p1 < tests/cases/eco2_eco1_gate_a_bist_en.patch"
fails = "bench"
