Production test
===============

krems-DSA is tested in production by full scan and by memory BIST. Every
flip-flop of the chip is a scan flip-flop of the kit (``sg13g2_sdfrbpq_1`` or
``sg13g2_sdfrbpq_2``), and all of them sit in eight chains that load from
``lnk_data[7:0]`` and unload on ``hst_data[7:0]``. In run 020 these are 7,743
flip-flops in seven chains of 968 and one of 967. The ten SRAMs are outside
the chains and are tested by a March C- controller that is started and read
over SPI. The ports and registers are specified in the Interface, and the
test structure is planned in the Plan (section Test).

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Pad instance
     - Pad cell, edge
     - Function in test
   * - ``test_mode``
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``, south
     - 1 for the whole scan test, 0 for functional test and BIST
   * - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``, south
     - 1 in shift, 0 in capture
   * - ``lnk_data[7:0]``
     - ``u_pad_lnk_data_0`` to ``u_pad_lnk_data_7``
     - ``sg13g2_IOPadIn``, west
     - Scan inputs of chains 0 to 7
   * - ``hst_data[7:0]``
     - ``u_pad_hst_data_0`` to ``u_pad_hst_data_7``
     - ``sg13g2_IOPadOut16mA``, north
     - Scan outputs of chains 0 to 7, through ``u_scan_mux_0`` to
       ``u_scan_mux_7``, which select the chains while ``test_mode`` is 1
   * - ``clk``
     - ``u_pad_clk``
     - ``sg13g2_IOPadIn``, south
     - Test clock of every flip-flop
   * - ``rst_n``
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``, south
     - Asynchronous reset of the flip-flops, straight from the pad

``lnk_clk`` and ``spi_sclk`` have no function while ``test_mode`` is 1 and are
held low. The other inputs (``lnk_valid``, ``lnk_track``, ``lnk_data[15:8]``,
``hst_ready``, ``spi_cs_n``, ``spi_mosi``) are primary inputs for ATPG, and
the host outputs other than ``hst_data[7:0]`` are primary outputs.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 117.6 MHz
     - Functional test
   * - ``bist``
     - 0
     - 0
     - 117.6 MHz
     - Memory BIST, started over SPI
   * - ``shift``
     - 1
     - 1
     - 25 MHz (40 ns)
     - Load and unload of the chains
   * - ``capture``
     - 1
     - 0
     - Pulses at 117.6 MHz (8.503 ns)
     - At-speed launch and capture

Three ``dsa_clock_mux`` cells in ``u_core.u_clock_reset`` set the clock of
each domain. ``test_mode`` puts the link and SPI domains on ``clk``, and
``test_mode`` with ``scan_en`` puts the host domain on ``clk``. Every clock gate
(``sg13g2_slgcp_1``) has ``scan_en`` on its test enable, so all gates are open
in shift and follow their functional enables in capture.

.. list-table::
   :header-rows: 1

   * - Domain (flip-flops in run 020)
     - Functional clock
     - Shift
     - Capture
   * - ``core_clk`` (7,256)
     - ``clk``
     - ``clk``
     - ``clk``
   * - ``link_clk`` (364)
     - ``lnk_clk``
     - ``clk``
     - ``clk``
   * - ``spi_clk`` (80)
     - ``spi_sclk``
     - ``clk``
     - ``clk``
   * - ``host_clk`` (43)
     - ``clk`` divided by two
     - ``clk``
     - ``clk`` divided by two, from the divider flip-flop
       ``u_core.u_clock_reset.host_divider_q``

Every flip-flop is clocked on the rising edge.

Mode entry
~~~~~~~~~~

``func``
   Hold ``test_mode`` and ``scan_en`` low and ``rst_n`` low until the supplies
   and ``clk`` are stable, then raise ``rst_n``. The core works from the
   second rising ``clk`` edge after that (Integration notes, section Reset
   and bring-up).

``bist``
   Enter ``func``, then run the SPI sequence in section Memory BIST.

``shift``
   Stop ``clk``, ``lnk_clk`` and ``spi_sclk`` low and pull ``rst_n`` low. Set
   ``test_mode`` and ``scan_en`` to 1, raise ``rst_n`` and clock ``clk`` at
   40 ns. ``test_mode`` changes only while ``rst_n`` is low, so that the
   clock multiplexers and the reset bypass switch with every flip-flop in
   reset. ``test_mode`` stays at 1 and ``rst_n`` high until the scan test ends.

``capture``
   Stop ``clk`` low after the last shift edge, set ``scan_en`` to 0, and
   apply the capture pulses. Set ``scan_en`` back to 1 with ``clk`` stopped
   low before the next load.

``scan_en`` is not timed in any sign-off mode, because each mode holds it
constant. It therefore changes only while ``clk`` is stopped, and the test
program leaves at least one shift period (40 ns) before the next ``clk``
edge.

Reset in test mode
~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 each ``dsa_reset_sync`` passes ``rst_n`` straight to
its output and clears its own two flip-flops from it, and the SPI shift logic
takes ``rst_n`` instead of ``spi_cs_n``. Every reset in the chip is then
``rst_n`` itself. ``CTRL.CORE_RESET``, ``CTRL.LINK_RESET`` and a running BIST
reset nothing, and ``rst_n`` low clears the flip-flops at once without a
clock. Only the 23 holding registers of the SPI write address and data
(``u_core.u_spi.reg_write_address`` and ``reg_write_data``) have no reset, and
their reset pins are tied high. The synchronizer flip-flops stay in the
chains, but in test mode they drive only the unselected input of their reset
multiplexers, so the functional release of the resets is not covered by
scan.

Shift
-----

``clk`` runs at 25 MHz. Each rising edge moves every chain by one flip-flop.
The chains hold buffers and hold delay cells between flip-flops and no
inversion, so a bit reaches the scan output as it was applied.

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing at the pins
   * - ``lnk_data[7:0]``, the other link inputs, ``spi_cs_n`` and
       ``spi_mosi``
     - Change from 0 ns to 10 ns after a rising ``clk`` edge
   * - ``hst_ready``
     - Changes from 0 ns to 10 ns after a rising ``hst_clk`` edge
   * - ``hst_data[7:0]``
     - Valid from 10 ns before the next rising ``hst_clk`` edge until that
       edge. In shift ``hst_clk`` is ``clk`` forwarded through the host clock
       multiplexer.

A load takes as many edges as the longest chain (968 in run 020, 38.72 us),
and the unload of the previous pattern is overlapped with it. The bit applied
first ends in the last flip-flop of the list, next to the scan output. A
shorter chain takes filler bits first, one for each flip-flop it lacks. On
unload the scan output shows the last flip-flop before the first shift edge,
and the flip-flop at list position p (counted from 0) after L - 1 - p edges,
for a chain of length L.

Capture
-------

Capture runs at the functional clock. After a load ``clk`` is stopped low,
``scan_en`` falls, and ``clk`` is pulsed at 8.503 ns. A transition is launched
by one rising edge and captured by the next, so core, link and SPI paths are
tested in one clock period. The host flip-flops run on the divided clock,
whose rising edges come at every second pulse, and host paths are launched
and captured two pulses apart (17.006 ns). Paths between ``core_clk`` and
``host_clk`` are launched and captured on consecutive pulses.

``u_core.u_clock_reset.host_divider_q`` sets the phase of ``host_clk`` and
must be loaded with 0 in every pattern. The host clock multiplexer switches
from ``clk``, stopped low, to the divider when ``scan_en`` falls, and a 1 in
the divider would give the host flip-flops a rising edge at that moment.
Loaded with 0, the divider rises at the first pulse, so the host flip-flops
see rising edges at pulses 1, 3, 5 and so on.

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing at the pins
   * - ``lnk_valid``, ``lnk_track``, ``lnk_data``
     - Change from 0 ns to 4.5 ns after a rising ``clk`` edge, or held
   * - ``hst_ready``
     - Changes from 0 ns to 8 ns after a rising ``hst_clk`` edge, or held
   * - ``hst_valid``, ``hst_last``, ``hst_erase``, ``hst_data[31:8]``
     - Valid 7.5 ns before the next rising ``hst_clk`` edge, held 0 ns after
       it
   * - ``hst_data[7:0]``
     - Show the last flip-flop of each chain, timed as the other host outputs

Held pins and masks
-------------------

The shift and capture constraints hold the timing exceptions below. Each
starts or ends on a pin, so the tester holds or does not strobe that pin,
and no flip-flop needs a mask for them.

.. list-table::
   :header-rows: 1
   :widths: 9 22 25 22 22

   * - Mode
     - Exception
     - Paths
     - Tester
     - Reason
   * - capture
     - Maximum delay 8.0 ns from ``spi_cs_n`` and ``spi_mosi``
     - ``spi_mosi`` to the D pins of ``u_core.u_spi.shift_q[0]``,
       ``command_q[0]`` and ``reg_write_data[0]``. ``spi_cs_n`` reaches no
       flip-flop, since its reset multiplexer selects ``rst_n``
     - Hold ``spi_mosi`` and ``spi_cs_n`` from the last shift edge to the end
       of capture
     - The SPI inputs have no input timing against ``clk`` in capture, only a
       bound from the pin
   * - capture
     - No hold check from ``spi_cs_n`` and ``spi_mosi``
     - As above
     - As above
     - A change next to a ``clk`` edge can violate hold at the three
       flip-flops
   * - capture
     - Maximum delay 17.0 ns to ``spi_miso``
     - ``u_core.u_spi.shift_q[31]`` (chain 3) through the 4 mA pad
     - Do not strobe ``spi_miso`` in capture. The flip-flop is observed
       through its chain
     - The pad takes longer than one capture period into the board load
   * - capture
     - No hold check to ``spi_miso``
     - As above
     - As above
     - The output may change at any time after the launching edge
   * - capture
     - Maximum delay 17.0 ns to ``irq``
     - ``u_core.u_regs.irq`` (chain 2) through the 4 mA pad
     - Do not strobe ``irq`` in capture. The flip-flop is observed through
       its chain
     - As for ``spi_miso``
   * - capture
     - No hold check to ``irq``
     - As above
     - As above
     - As for ``spi_miso``
   * - capture
     - Maximum delay 8.0 ns from ``rst_n``, clock latency ignored
     - The asynchronous resets of the flip-flops
     - Hold ``rst_n`` high. Pulse it only with ``clk`` stopped
     - The reset is timed only as 8 ns from the pin, not against the ``clk``
       edges
   * - capture
     - No hold check from ``rst_n``
     - As above
     - As above
     - Removal is not checked, so a release next to a ``clk`` edge is
       unsafe
   * - shift
     - Maximum delay 18.0 ns from ``rst_n`` (10 ns input delay and 8 ns),
       clock latency ignored
     - As in capture
     - Hold ``rst_n`` high for the whole load
     - A reset clears every chain
   * - shift
     - No hold check from ``rst_n``
     - As above
     - As above
     - As in capture

``test_mode`` and ``scan_en`` are constant in both modes. The clock arc from
``clk`` through the host clock multiplexer is disabled in capture, where the
multiplexer selects the divider.

The sign-off of run 020 (release 1.0) meets every setup and hold path of
shift and capture at every corner. The closest setup path of capture is the
BIST compare from ``u_core.u_back.u_bank5.valid_q`` to
``u_core.u_bist.all_ones_q``, met by 0.298 ns at the slow corner at
117.6 MHz, and the worst hold path is met by 0.066 ns. In run 023's sign-off
of release 1.1, and in run 024's, which rebuilt it, the same setup path is met by 0.305 ns, and the worst hold
path, at the host register, by 0.042 ns (slow corner). No pin or flip-flop needs a mask for timing.

SRAMs in scan
-------------

The ten macros are not scanned. Their ``A_CLK`` and ``A_BIST_CLK`` take
``clk`` in every mode, and their address, data, write and read pins are driven
by the functional logic and the BIST controller as in release 1.0. Since
release 1.1 each memory wrapper gates three pins with the test pins:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Driven with
     - Shift
     - Capture
   * - ``A_MEN``
     - ``(read_en | write_en) & ~scan_en``
     - 0
     - Decoded from the chains
   * - ``A_BIST_MEN``
     - ``bist_men & ~scan_en``
     - 0
     - Decoded from the chains, without effect
   * - ``A_BIST_EN``
     - ``bist_en & ~test_mode``
     - 0
     - 0

No macro is accessed in shift. The macros keep their contents, and ``A_DOUT``
holds the last word read, through a whole load and unload. In capture a macro
can be accessed only through its functional port, from the enables, address
and data that the chains loaded, and a capture pulse with ``A_MEN`` high reads
or writes it. The SRAM contents are therefore undefined after a scan test that
captured with a memory enable high, and the memory BIST is run only in the
``bist`` mode.

``A_BIST_EN`` is constant for the whole scan test, so it never changes under a
memory enable in shift or capture. ``test_mode`` changes only while ``rst_n``
is low (section Mode entry), and ``rst_n`` low clears ``bist_en`` and every
register that drives a memory enable, so ``A_BIST_EN`` also switches with the
enables low at entry to the scan test and at exit from it. In the ``func`` and
``bist`` modes both test pins are 0 and the macros work as in release 1.0.
The one case in which ``A_BIST_EN`` falls with an enable high is ``rst_n``
falling while BIST accesses a macro, in any mode and as in release 1.0: the
reset clears ``bist_en`` and the BIST memory enable together. That macro's
contents are then lost, and a later BIST run writes every row before it reads
it.

In shift the macros are idle. Their write and read enables still toggle with
the chains, which the kit's timing views charge at up to 1.94 pJ a clock
edge, about 3% of an access, so shift draws little more than the macros'
clock and leakage current. A capture pulse reads or writes at most one word
of each macro, as a functional cycle can. No IR run has been made in shift or
capture.

``A_DOUT`` is the macro's output register. By the kit's model it changes only
at a clock edge with ``A_MEN`` and ``A_REN`` high, and otherwise keeps the
last word read. ATPG treats each macro as a black box with unknown
``A_DOUT[63:0]``, so the word is unknown at every capture. The wrapper's
``read_q`` is still loaded from the ungated request (``bist_men`` and
``bist_ren`` while ``bist_en`` is 1, otherwise ``read_en``). In capture it can
therefore open the read data clock gate in a cycle in which the macro was not
read, and ``dout_q`` then takes the held ``A_DOUT``, which is just as unknown.

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Unknown after
   * - ``dout_q[63:0]`` of ``u_core.u_back.u_bank0`` to ``u_bank7``,
       ``u_emap0`` and ``u_emap1`` (640)
     - A capture pulse at which the wrapper's ``read_q`` is 1, which opens
       its read data clock gate
   * - ``u_core.u_back.u_host_if.g_entry[*].data_q`` and ``flags_q``,
       ``u_core.u_bist.all_ones_q`` and ``any_one_q``
     - A further pulse while the wrapper's ``valid_q`` is 1, which passes
       ``dout_q`` to the drain and the BIST compare

``read_q`` and ``valid_q`` are themselves in the chains, so ATPG knows when the
unknown is taken.

Faults on the logic that feeds only a macro's functional inputs (each
wrapper's address multiplexer, the write data and the write enable) are
observed neither by scan nor by the BIST, because ATPG cannot see through a
macro and the BIST uses the BIST ports. The same holds for faults on the
``scan_en`` input of the ``A_MEN`` and ``A_BIST_MEN`` gates and on the
``test_mode`` input of the ``A_BIST_EN`` gate, since these paths end on macro
pins that no chain observes. A fault that leaves such a gate open in test mode
brings back part of the release 1.0 behaviour on its macro and is not detected
by the scan test.

Release 1.0 has no such gating and its macros are read and written at random
on every shift cycle, so a test program for release 1.0 parts must not rely on
the SRAM contents or on the SRAM power in scan.

Chain list
----------

``doc/scan_chains.txt`` lists the chains from scan input to scan output. It is
generated from a routed database by ``scripts/scan_chains.py``, and its first
line names the database. The committed list matches the final database of
run 020, on which the scan flush below passes with it, and release 1.1's
ECO adds no flip-flop: the flush passes with it on the ECO databases of
runs 022, 023 and 024 too. Release 1.2's ECO adds one flip-flop
(``u_core.u_front.write_mark``), stitched into the chain of the register
that it is placed ahead of, so release 1.2 has a list of its own,
``doc/scan_chains_1.2.txt``, generated from the ECO's final database by
``make eco2-chains``. The committed list is that of run 026's database
(eight chains of 967 to 969 flops, ``write_mark`` in chain 4), on which no
scan flush ran. Any later database needs the list to be generated again
and checked with the scan flush.

Release 1.2 also carries 59 spare flip-flops (``spare_*_sdfrbpq_8``, the
Plan's Spare cells). They are scan cells, but their clock, reset, scan
input and scan enable are tied low, they are in no chain, and neither list
names them. The test program ignores them: they have no observable output
and hold 0 in every mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Length (run 020)
   * - 0 to 6
     - ``lnk_data[0]`` to ``lnk_data[6]``
     - ``hst_data[0]`` to ``hst_data[6]``
     - 968
   * - 7
     - ``lnk_data[7]``
     - ``hst_data[7]``
     - 967

The format is plain text, one item a line:

- A line that starts with ``#`` is a comment.
- ``chain N in PORT out PORT length L`` starts chain N, with the ports of its
  scan input and scan output pads.
- The next L lines name the flip-flops of the chain, from the one next to the
  scan input to the one next to the scan output. A name is the instance name
  of the netlist and the timing reports, without escapes (for example
  ``u_core.u_link_rx.track_q[3]$_DFF_PN0_``), and holds no white space.

Any other line is an error. The chains appear in order, and the list covers
every scan flip-flop of the database, which the generator checks.

To generate the list from a final database::

   python3 scripts/scan_chains.py build/flow/results/ihp-sg13g2/dsa_chip/base/6_final.odb

A second argument writes the list elsewhere. ``scripts/scan_shift_sim.py``
checks a list against a database::

   python3 scripts/scan_shift_sim.py DATABASE.odb [WORK_FOLDER] [--chains LIST]

It traces the chains in the database and fails on any difference from the
list (chains, pads, lengths or order). It then shifts random data through
the netlist in Icarus at 40 ns, checks that each scan output shows its input
delayed by the chain length, and compares every listed flip-flop with the
bit that the list order gives it, in 32 successive cycles once the chains
are full. On the final database of run 020 it passes with the committed list.
With ``--macro-pins`` it also requires ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` of every macro to be 0 at each shift edge, as release 1.1
does: on the ECO databases of runs 022, 023 and 024 it passes, and on release
1.0's it fails
with 15,152 edges at which an enable is high.
On run 014 it failed with a copy of the list in which two flip-flops of
chain 2 were swapped. ``LIST`` defaults to ``doc/scan_chains.txt``.

Memory BIST
-----------

The controller ``u_core.u_bist`` runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) through the BIST ports of one macro at a time,
in the order of the pass flags below, at one operation a ``clk`` cycle. It
starts only when ``CTRL.CORE_RESET`` and ``CTRL.LINK_RESET`` are both set.
While ``BUSY`` is set the controller itself holds the core datapath and the
link receiver in reset, whatever ``CTRL`` holds, so the bank queues and the
drain leave the macros' functional ports idle. After the test the datapath
stays in reset for as long as ``CORE_RESET`` is set. ``A_BIST_EN`` rises one
cycle before the first operation and falls two cycles after the last, so no
macro is accessed in the cycle before or after it changes. The registers are
described in the Interface (sections Registers and Memory BIST).

The test runs in the ``bist`` mode: ``test_mode`` and ``scan_en`` low,
``rst_n`` high and ``clk`` at 117.6 MHz. SPI transfers are 48 bits in mode 0 at
20 MHz at most, with the command byte first (bit 7 set for a write, then the
address), one ignored byte, and 32 data bits, most significant first.

.. list-table::
   :header-rows: 1

   * - Step
     - MOSI bytes
     - Register
     - Expected
   * - 1
     - ``81 00 00 00 00 03``
     - ``CTRL`` = 3, ``CORE_RESET`` and ``LINK_RESET``
     - 
   * - 2
     - ``87 00 00 00 00 08``
     - ``IRQ_ENABLE`` = 8, ``BIST_DONE``, so that ``irq`` rises at the end
       (optional)
     - 
   * - 3
     - ``A0 00 00 00 00 01``
     - ``BIST_CTRL.START``
     - 
   * - 4
     - ``21 00`` and 32 clocks
     - Read ``BIST_STATUS`` while the test runs
     - ``0x00000001``
   * - 5
     - 
     - Wait at least 46,094 ``clk`` cycles (391.9 us) after the last
       ``spi_sclk`` edge of step 3, or for ``irq``
     - 
   * - 6
     - ``21 00`` and 32 clocks
     - Read ``BIST_STATUS``
     - ``0x0003FF02``
   * - 7
     - ``86 00 00 00 00 08``
     - Clear ``IRQ_STATUS.BIST_DONE``
     - 
   * - 8
     - ``81 00 00 00 00 00``
     - Release ``CORE_RESET`` and ``LINK_RESET``
     - 

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bit
     - Name
     - Good part at step 6
   * - 0
     - ``BUSY``
     - 0
   * - 1
     - ``DONE``
     - 1
   * - 2
     - ``REJECTED`` (a start without both reset bits)
     - 0
   * - 8 to 15
     - Pass flags of ``u_bank0`` to ``u_bank7``
       (``RM_IHPSG13_1P_512x64_c2_bm_bist``, 5,120 cycles each)
     - 1
   * - 16, 17
     - Pass flags of ``u_emap0`` and ``u_emap1``
       (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 2,560 cycles each)
     - 1

The pass flags read 0 until ``DONE`` is set. A failing macro clears its own
flag and the test goes on through the other macros, so a part with a fault
in ``u_bank3`` reads ``0x0003F702`` at step 6. The flags name the macro only,
not the row or the bit. A fault shows at the pins only in that SPI read,
since ``irq`` rises at the end for a passing and a failing part alike and the
host port stays idle while the datapath is in reset. A part that still reads
``BUSY`` at step 6, or ``DONE`` at 0, fails as well.

In run 020's sign-off the BIST's own paths meet setup and hold at every
corner, the BIST addresses of the macros included. The compare register
``u_core.u_bist.all_ones_q`` has the least setup margin of the ``bist`` mode,
0.298 ns at the slow corner, on its path from ``u_core.u_back.u_bank5.valid_q``.

The cycle count is computed from the controller's RTL, not measured: ``BUSY``
is set at the edge that accepts the start, the 46,080 operations (10 for
each of 4,608 rows) follow at one a cycle, and ``DONE`` and the final pass
flags are set 46,084 edges after the accept, once the last read has passed
the wrapper's read register and the compare pipeline. That is 391.9 us at
117.6 MHz. The write reaches the core within eight ``clk`` cycles of its last
SPI bit and the accept follows at most two edges later, which gives the
46,094 cycles of step 5.

The sign-off gate-level run of run 020 ran ``+test=spi_bist`` on the final
netlist from an all-ones start and from three random starts. In each the
bench read ``BUSY`` still set 44,000 cycles after the start write, and read
``DONE`` with bits [17:8] at ``0x3FF`` within 46,436 cycles of it. That figure
includes the bench's polling of one microsecond and one SPI read.
