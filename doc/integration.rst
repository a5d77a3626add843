Integration notes
=================

krems-DSA is a complete chip with its own pad ring. It sits between the read
channel, which drives the link, and the host controller, which takes the
assembled sub data sets and runs the chip over SPI. The ports and registers
are specified in the Interface. Measured figures below come from run 020,
release 1.0's routed database, unless another run is named. Release 1.1 is
that database with ECO 1 (run 023), and section Release 1.1 gives the figures
that it changes. Figures that rest on the SRAMs' abstract views or on their
typical-only power data are marked as estimates.

Die and pad ring
----------------

The die is 3214.56 x 2971.08 um, with seal ring and metal fill. The core is an
L whose bounding box is 2454.24 x 2207.52 um, from (380.16, 381.78) to
(2834.40, 2589.30) um. The southeast notch of the L, from (1843.68, 381.78) to
(2834.40, 1432.62) um, holds no cell, wire or strap and is reserved for the
next revision's temperature sensor and bandgap. The L covers 4.38 mm². Run 020
was built with this outline.

Each pad cell is 80 um wide and 180 um deep, and its 70 x 70 um bond pad on
TopMetal2 lies between 70 um and 140 um from the die edge. The signal pads are
3.3 V CMOS (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for the host bus and
``hst_clk``, ``sg13g2_IOPadOut4mA`` for ``spi_miso`` and ``irq``). Pads of
each edge are spread evenly over their span, in this order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order
     - Count
   * - West, south to north
     - IOVSS, VSS, ``lnk_valid``, ``lnk_track[0]`` to ``[3]``,
       ``lnk_data[0]`` to ``[4]``, ``lnk_clk``, ``lnk_data[5]`` to ``[15]``,
       VDD, IOVDD
     - 22 signal, 4 supply
   * - North, west to east
     - IOVDD, ``hst_data[0]`` to ``[12]``, VDD, ``hst_data[13]`` to ``[15]``,
       ``hst_erase[0]``, ``hst_erase[1]``, ``hst_valid``, ``hst_ready``,
       ``hst_clk``, ``hst_last``, ``hst_erase[2]``, ``hst_erase[3]``,
       ``hst_data[16]`` to ``[18]``, VSS, IOVSS
     - 27 signal, 4 supply
   * - East, south to north
     - IOVSS and IOVDD beside the notch, VDD and VSS at the height of the
       notch's top edge, then ``hst_data[31]`` to ``[19]`` above the notch
     - 13 signal, 4 supply
   * - South, west to east
     - IOVDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       IOVSS, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, then VDD, VDD,
       VSS, VSS from the notch's western corner eastwards
     - 9 signal, 6 supply

The host bus runs clockwise from ``hst_data[0]`` on the north edge to
``hst_data[31]`` on the east edge, with ``hst_clk`` and ``hst_ready`` in its
middle. The bond pad centres of the present outline are in the LEF view.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timing corners
   * - Core VDD and VSS
     - five of each, one on each edge and a second pair on the south edge
     - 1.2 V
     - 1.08 V to 1.32 V
   * - IOVDD and IOVSS
     - four of each, one on each edge
     - 3.3 V
     - 3.0 V to 3.6 V

All supply pads must be bonded. The core supply pads of the south and east
edges sit at the notch, nearest the inner corner of the L, where the current
from both arms converges. ``test_mode`` and ``scan_en`` must be tied low on
the board for functional use.

At the peak workload (``+test=workload``, full link rate, every pair rewritten
once, the drain running) the chip takes 60.7 mW at the typical corner, of
which 28.2 mW in the pads with 10 pF board loads and 0.6 mW in the SRAMs, and
the core supply carries 32.6 mW, about 27.2 mA (run 020, estimates). The
static IR drop at that power, and the electromigration check of the core
grid, are in the section Power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Board timing at the chip's pins
   * - ``clk``
     - Board oscillator
     - 117.6 MHz
     - Reference for the core and the host port
   * - ``lnk_clk``
     - Read channel, forwarded with the link data
     - 100 MHz
     - ``lnk_valid``, ``lnk_track`` and ``lnk_data`` change from 0 ns to
       4.5 ns after its rising edge
   * - ``spi_sclk``
     - Host controller
     - 20 MHz at most, mode 0
     - 20 ns for the master and the board on ``spi_mosi`` and ``spi_miso``
   * - ``hst_clk``
     - Output, ``clk`` divided by two
     - 58.8 MHz
     - Reference for ``hst_*``

``lnk_clk`` and ``spi_sclk`` have no phase relation to ``clk``. The SPI
budgets are input and output delays of 20 ns against ``spi_sclk``, and the
chip launches ``spi_miso`` on the rising edge after the one at which the
master sampled the previous bit. The clock insertion from the ``clk`` pin is
2.569 ns at the slow corner (run 020).

Reset and bring-up
------------------

``rst_n`` may be asserted at any time, and it should be held low until the
supplies and ``clk`` are stable. Each clock domain leaves reset at its second
rising clock edge after ``rst_n`` rises, through its own synchronizer. An SPI
transfer must start (``spi_cs_n`` falling) after ``rst_n`` has risen. A read
while ``rst_n`` is low returns ``0xFFFFFFFF``.

``CTRL`` resets to 0, so the datapath runs as soon as ``rst_n`` is released
and checks link traffic against the reset configuration. Either the read
channel stays idle until the chip is configured, or the first transfer holds
the datapath in reset as below. Each transfer is 48 bits: a command byte (bit
7 set for a write, then the address), one ignored byte and 32 data bits, most
significant bit first.

.. list-table::
   :header-rows: 1

   * - Step
     - MOSI bytes
     - Action
   * - 1
     - ``81 00 00 00 00 03``
     - Set ``CTRL.CORE_RESET`` and ``CTRL.LINK_RESET``
   * - 2
     - ``00 00`` then 32 clocks
     - Read ``ID``, expect ``0x4B445312`` (release 1.2; ``0x4B445301`` on
       releases 1.0 and 1.1)
   * - 3
     - 
     - Run the memory BIST if wanted (below)
   * - 4
     - ``83 00 00 00 00 2a``
     - ``FORMAT``, the format identifier in the headers (here ``0x2A``)
   * - 5
     - ``82 00 00 00 ff ff``
     - ``TRACK_MASK``, the tracks that the close waits for
   * - 6
     - ``84 00 00 00 04 4c``
     - ``CLOSE_TIMER``, 1,100 cycles (the reset value)
   * - 7
     - ``87 00 00 00 00 17``
     - ``IRQ_ENABLE``, here ``SKIP``, ``OVERRUN``, ``FIFO_OVERFLOW`` and
       ``SDS_DONE``
   * - 8
     - ``81 00 00 00 00 00``
     - Release ``CORE_RESET`` and ``LINK_RESET``

A track that is known to be dead should be removed from ``TRACK_MASK``.
Otherwise the close timer closes each sub data set, which leaves the drain
only 0.48 us of margin at the full link rate (Plan, section Budgets). A
``CLOSE_TIMER`` above about 1,150 cycles removes that margin.

Host port
---------

Each output of the host port drives a board load of 10 pF, and the budgets
below assume that load. The budgets are taken at the chip's pins against the
forwarded ``hst_clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Budget
   * - ``hst_valid``, ``hst_last``, ``hst_data``, ``hst_erase``
     - Valid 7.5 ns before the next rising ``hst_clk`` edge, held 0 ns after
       it
   * - ``hst_ready``
     - Changes from 0 ns to 8 ns after a rising ``hst_clk`` edge

The host's own setup and the skew between the ``hst_clk`` trace and the bus
traces must fit in these budgets, so the traces should be matched. Every host
output meets the 0 ns hold at every corner, with at least 0.106 ns of margin
at the fast corner (run 020).

With ``hst_ready`` high the port sends one 64-bit word every four ``clk``
cycles (235 MB/s), and a sub data set takes 65.3 us. At the full link rate the
host may hold ``hst_ready`` low for about 11 us in each sub data set time
(78.4 us) when the tracks are aligned, and for only about 0.5 us when the
close timer closes the sets. A longer pause drops the first headers of a
later sub data set as overruns (``CNT_OVERRUN`` and ``IRQ_STATUS.OVERRUN``),
and the chip recovers by itself.

Memory BIST
-----------

With ``CORE_RESET`` and ``LINK_RESET`` set, write ``BIST_CTRL`` = 1 (``A0 00
00 00 00 01``). March C- runs through the BIST ports of one macro after
another, one operation a cycle, 46,080 cycles (392 us at 117.6 MHz), with
``BIST_STATUS.BUSY`` set. At the end ``DONE`` and ``IRQ_STATUS.BIST_DONE`` are
set, and ``BIST_STATUS`` bits 17 to 8 hold the ten pass flags, all ones
(``0x3FF``) for a good part. The testbench finds ``DONE`` within 46,436
cycles of the start. A start at any other time sets ``REJECTED``. BIST
overwrites every row, and the datapath stays in reset until ``CTRL`` is
written with ``CORE_RESET`` cleared. Writing ``IRQ_STATUS`` = 8 (``86 00 00 00
00 08``) clears ``BIST_DONE``.

In run 020 the BIST compare register ``u_core.u_bist.all_ones_q`` meets setup
at the slow corner by 0.298 ns in ``func``, ``bist`` and ``capture``, the
least setup margin of the chip.

Test mode
---------

``test_mode`` at 1 selects scan test. ``clk`` then clocks every flip-flop
(25 MHz in shift, 117.6 MHz in capture, where the host flip-flops keep ``clk``
divided by two), ``rst_n`` drives the resets directly, and ``scan_en`` selects
shift. ``lnk_data[7:0]`` are the inputs and ``hst_data[7:0]`` the outputs of
the eight chains, which hold 967 or 968 flip-flops each (run 020). The other
pins keep their pads but have no test function. Mode entry, the pattern
timing and the pins that the tester holds or leaves unstrobed are described
in Production test (sections Mode entry and Held pins and masks). The timing exceptions that concern the test program are
listed below.

In release 1.1 no SRAM is enabled while ``scan_en`` is 1, and every macro's
BIST port is off while ``test_mode`` is 1, so a capture pulse reaches a macro
only through its functional port (Production test, section SRAMs in scan).
Release 1.0 parts read and write their SRAMs at random in shift.

Timing exceptions
-----------------

The constraints of the four modes share one file, in which each mode sets
``dsa_mode`` and takes its own branches. A path between ``link_clk`` or
``spi_clk`` and ``core_clk`` is bounded rather than cut. In capture every
flip-flop runs on ``clk``, so a path that ``func`` or ``bist`` bounds loosely
is an ordinary path at 8.503 ns there, and capture times it without the
exception. Every flip-flop is a scan flip-flop, so an endpoint on a flip-flop
can be masked by the test program. An endpoint on an output pad is not part
of a chain, and the test program can only leave that pin uncompared.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
     - Proof or assertion
     - Production test
   * - ``set_disable_timing -from A1 -to X`` on the host clock multiplexer
     - ``func``, ``bist``, ``capture``
     - Outside shift ``clk`` reaches the host clock only through the divider.
       The case analysis already holds the select, but clock tracing ignores
       it and would see two clocks on the host flip-flops
     - A clock arc, not a data path. The select is held by the case analysis
       on ``test_mode`` and ``scan_en``
     - Nothing to mask. Capture uses the same setting
   * - ``set_disable_timing -from A1 -to X`` on the link and SPI clock
       multiplexers
     - ``func``, ``bist``
     - Outside test mode ``clk`` never passes these multiplexers, for the
       same tracing reason
     - A clock arc, held by ``test_mode`` = 0
     - Nothing to mask. Capture times the ``clk`` arcs
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all four
     - Both pins are static in each mode and select the clock multiplexers,
       the reset bypass, the scan outputs and the scan inputs
     - No mode times a change of either pin. The scan flush of the routed
       netlist holds ``scan_en`` through each shift, and no testbench
       assertion covers a change
     - ``scan_en`` must change only with ``clk`` stopped, and ``test_mode``
       only between modes
   * - ``set_case_analysis`` on the BIST enable register
       (``u_core.u_bist.bist_en*/Q``)
     - ``func`` (0), ``bist`` (1)
     - The register changes only with every memory enable low, so each
       setting is timed as a mode of its own
     - A false path inside ``core_clk``. The assertion in ``dsa_bist`` that
       ``A_BIST_EN`` changes only with the BIST memory enables low in the
       cycle before and after runs in every testbench run, and
       ``+test=spi_bist`` runs a whole BIST. The functional enables are low
       because a start needs ``CORE_RESET`` and ``LINK_RESET``, which the same
       test exercises, and no assertion checks them
     - Nothing to mask. Capture times the register's paths at 8.503 ns, and
       the registers beside the macros are masked in any case
   * - ``set_max_delay 8.0 -from`` ``spi_cs_n`` and ``spi_mosi``,
       ``set_false_path -hold`` from them
     - ``capture``
     - The tester holds the SPI inputs through capture, so they get a bound
       instead of a clocked budget
     - No clock starts these paths. The sign-off configuration lists
       ``spi_mosi`` in capture as a crossing held by the tester, which is
       not verified
     - Nothing to mask while the tester holds the pins. The endpoints are
       scan flip-flops
   * - ``set_max_delay 17.0 -to spi_miso``, ``set_false_path -hold`` to it
     - ``capture``
     - Bounded like ``irq``. One host period covers the 4 mA pad's 9.7 ns
       into 10 pF
     - No clock ends these paths
     - An output pad, not maskable in a chain. The program leaves
       ``spi_miso`` uncompared in capture cycles
   * - ``set_max_delay 17.0 -to irq``, ``set_false_path -hold`` to it
     - ``func``, ``bist``, ``capture``
     - ``irq`` is a level that the host reads without a clock. One host
       period covers the 4 mA pad's 9.7 ns into 10 pF
     - No clock ends these paths
     - An output pad, not maskable in a chain. The program leaves ``irq``
       uncompared in capture cycles
   * - ``set_max_delay`` (8 ns past the pin, 18 ns in shift)
       ``-ignore_clock_latency -from rst_n``
     - all four
     - ``rst_n`` is asserted asynchronously and released through a
       synchronizer in each domain, or straight to every flip-flop in test
       mode
     - A bound, not a cut
     - ``rst_n`` must be held high through shift and capture, and pulsed only
       with ``clk`` stopped
   * - ``set_false_path -hold -from rst_n``
     - all four
     - No removal check on an asynchronous reset
     - A false path inside ``core_clk``, since ``rst_n`` is timed against it.
       In ``func`` and ``bist`` the release passes ``dsa_reset_sync``, whose
       second stage absorbs a removal miss at the first. Sign-off found these
       synchronizers in place (structure only). In shift and capture
       ``rst_n`` reaches every flip-flop directly, and only the tester's
       protocol covers it. No testbench assertion covers either case
     - Not maskable, since it starts at a pin. The tester releases ``rst_n``
       only with ``clk`` stopped
   * - ``set_max_delay 8.0 -ignore_clock_latency`` between ``link_clk`` and
       ``core_clk`` both ways, ``set_false_path -hold`` both ways
     - ``func``, ``bist``
     - The link FIFO's Gray pointers and its overflow toggle pass
       ``dsa_sync``, and the link reset passes ``dsa_reset_sync``. A FIFO word
       is read two core cycles after its pointer, and the bound keeps pointer
       bits and words within one cycle of either clock
     - Between asynchronous clocks. The sign-off configuration lists the
       synchronizers and the qualified FIFO words, which sign-off found in
       place (structure only, Gray coding and data stability left to the
       testbench). The assertion in ``dsa_link_fifo`` holds an offered word
       until it is taken
     - Nothing to mask. In capture these are ordinary paths on ``clk``, timed
       at 8.503 ns
   * - ``set_max_delay 8.0 -ignore_clock_latency`` between ``spi_clk`` and
       ``core_clk`` both ways, ``set_false_path -hold`` both ways
     - ``func``, ``bist``
     - The SPI request and answer toggles pass ``dsa_sync``, and the address,
       data and snapshot that they qualify are held until the other side has
       taken them
     - Between asynchronous clocks. The sign-off configuration lists the
       toggles and the qualified words, found in place (structure only)
     - Nothing to mask. In capture these are ordinary paths on ``clk``
   * - ``set_false_path -from test_mode``, ``set_false_path -hold -from
       scan_en``, ``set_false_path -setup -through`` the scan output
       multiplexers
     - the flow's own mode only
     - The flow buffers these nets without timing their switching, and skips
       the scan outputs' setup against the host clock
     - In no sign-off or hand-off mode. Shift times the scan outputs, and
       every mode holds both pins by case analysis
     - Not in a test mode

The ``capture`` constraints thus hold exceptions on the SPI pins, ``irq`` and
``rst_n``, all of them at the pins.

Power grid
----------

A core ring of TopMetal1 and TopMetal2 runs round the bounding box of the L
and is fed at the five VDD and five VSS pads. Each side is 10 um wide; the
TopMetal2 sides (south and north) are 5.0 um apart, as the kit's
recommended rule TM2.bR asks beside lines of that width, and the TopMetal1
sides 3.0 um. TopMetal1 and TopMetal2 straps
at a 75.6 um pitch cover the core outside the notch, Metal1 rails run in the
rows, and Metal5 straps at a 24 um pitch cross each macro's Metal4 supply
pins. IOVDD and IOVSS feed only the pad ring.

Sign-off analyses the static drop of VDD and VSS at the workload's power, with
ideal supplies at the pads and without the pads' own current. A static drop
scales linearly with current, so the limit of 2% at 1.25 times the workload
power is 1.6% at the workload itself. The drops of run 020 are estimates,
because the analysis stops at the SRAMs' abstract pins and takes their
current from the typical Liberty:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at the workload
     - At 1.25 times the workload power
     - Limit at 1.25 times
   * - VDD
     - 6.82 mV (0.57%)
     - 8.53 mV (0.71%)
     - 2%
   * - VSS
     - 6.00 mV (0.50%)
     - 7.50 mV (0.62%)
     - 2%

Both worst points lie in the logic west of the inner corner of the L, at
(1082.2, 1617.3) um on VDD and (1250.6, 1629.6) um on VSS (run 020,
estimates). In run 014 the SRAMs' VDD pins sat 2.9 mV to 4.8 mV below VDD
(estimates).

Every supply wire and via, the pad connections included, must carry less than
70% of half the technology LEF's DC current limit. In run 020 the worst is at
94.8% of that budget, a cell's Metal1 connection to a VDD rail at
(734.6, 1685.9) um. The worst inside the pad ring is at 21.7%, a TopMetal1
connection of VSS from the core ring into the pad ring near the northeast
corner, and no via exceeds 15.0% (run 020, estimates).

The memory BIST case was not analysed. BIST makes one SRAM access every
cycle on the macro under test and none on the other nine (46,080 operations
in the 46,436 cycles that the testbench measures). In the workload run that
sets the power and IR figures, a set-buffer macro is accessed in 2.4% of
cycles (1.3% writes, 1.1% reads) and a bitmap in 5.1% (0.7% writes, 4.4%
reads), 0.29 accesses a cycle over all ten (run 020). BIST thus makes 3.4
times the workload's accesses in total, but 42 times a set-buffer macro's and
20 times a bitmap's, all on one macro. The power run gives a set-buffer macro
0.071 mW at the workload (run 020, estimate). At one access a cycle the
typical Liberty's access energies (80.0 pJ a write and 68.9 pJ a read for
512x64, 63.4 pJ and 49.6 pJ for 256x64) give 8.8 mW, about 7.3 mA, for a
set-buffer macro under test and 6.6 mW (5.5 mA) for a bitmap (estimates).
Whether the chip's total stays below the workload's is not known. The
datapath is held in reset, but the clock tree, 16.6 mW of the workload, keeps
running, and no power run in the ``bist`` mode exists. The drop at the macro
under test and the current in its Metal4 pins, Metal5 straps and their vias
depend on its own current, which is over 100 times what the workload run puts
there, and the workload run gives no resistance from a macro to the pads. The
BIST case therefore cannot be bounded by the workload run. No static IR run in
the ``bist`` mode and no electromigration check at the BIST current have been
made.

Hand-off views
--------------

``make handoff`` builds the views from the final routed database and
sign-off's results for that same database into ``build/handoff/``, and fails
when sign-off's results are of another database or any view is missing or
empty. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``dsa_chip.gds``
     - Full chip with the SRAMs' and pads' own layout, seal ring and fill
     - Mask data and package design
   * - ``dsa_chip.lef``
     - Die outline, bond pads on TopMetal2 as pins (71 signal, VDD, VSS,
       IOVDD, IOVSS) and obstructions
     - Placing the die in a package or a multi-die assembly
   * - ``dsa_chip_slow.lib``, ``dsa_chip_typ.lib``, ``dsa_chip_fast.lib``
     - Timing at the pins in ``func`` at each corner, from the sign-off
       parasitics of that corner
     - Board and system timing of the link, SPI, ``irq`` and the clock
       insertion
   * - ``dsa_chip.v``
     - Final netlist with pads and scan, without fill, tap and antenna
       cells
     - Gate-level simulation and pattern generation
   * - ``dsa_chip_slow.spef``, ``dsa_chip_typ.spef``, ``dsa_chip_fast.spef``
     - Parasitics at the maximum, nominal and minimum RC corners, as signed
       off
     - Timing and delay annotation of the netlist
   * - ``dsa_chip.sdc``, ``func.sdc``, ``bist.sdc``, ``shift.sdc``,
       ``capture.sdc``
     - The common constraints and one file for each mode, which sources the
       common file beside it
     - Timing of the netlist in each mode
   * - ``ir_report.txt``, ``ir_vdd.png``
     - Static drop of VDD and VSS at 1.0 and 1.25 times the workload power,
       and a map of the VDD drop over the core, from sign-off's IR results
     - Supply design of the board and package
   * - ``em_report.txt``
     - Worst wire and via of each layer, also inside the pad ring, against the
       electromigration budget
     - Reliability review

The Liberty views model only the ``func`` mode. They carry no arcs for
``hst_valid``, ``hst_last``, ``hst_data``, ``hst_erase`` and ``hst_ready``,
which are timed against the forwarded ``hst_clk``, a clock generated inside
the chip, and the model writer gives them none. Its arcs on ``hst_clk`` name
``hst_clk`` itself as the related pin and cannot be used either. The host port
is specified by the budgets above and by the SDC.

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with ECO 1 (run 023): one
``sg13g2_nor2b_1`` in front of ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of
each of the ten macros, four buffers on the test pin nets and six antenna
diodes. Pads, pins, outline, clock tree and every placed cell of release 1.0
are unchanged. ``make handoff`` builds release 1.1's views from the ECO's
database, and ``make handoff HANDOFF_RELEASE=1.0`` release 1.0's. The figures
that the ECO changes, from run 023's sign-off run (run 024 rebuilt the
same database and gave the same figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 020)
     - Release 1.1 (run 023)
   * - Setup slack, slow corner, func
     - +0.298 ns
     - +0.305 ns
   * - Hold slack, worst (slow corner, host register)
     - +0.066 ns (typical corner; +0.070 ns slow)
     - +0.042 ns
   * - Host clock arrival at its flip-flops, slow corner
     - 3.974 ns
     - 4.000 ns
   * - Clock insertion from the ``clk`` pad, slow corner
     - 2.569 ns
     - 2.570 ns
   * - Power at the workload
     - 60.7 mW
     - 60.7 mW
   * - Static IR drop, worse rail, at 1.25 times the workload power
     - 0.71%
     - 0.71%

The host bus budgets of section Host port hold in release 1.1 with the
later host clock, since the host outputs' own slack changes by under 1 ps
(run 023). ``A_BIST_EN`` has no timing arc in the macros' views, so no mode
times the new gates on that pin.

Release 1.2
-----------

Release 1.2 is release 1.1's routed database with ECO 2. Three things change
at the ports, as the Interface describes. A rewrite that has written a
payload word and is then cut short by a close or a link reset leaves its pair
missing with all-ones flags, where releases 1.0 and 1.1 restored the copy
that it replaced. After a reset or ``CTRL.RESTART``, the first number opened
is one that two tracks have named or that a context found in frame, so the
first pair or two after a reset are dropped and counted in
``CNT_UNCONFIRMED``. ``ID`` reads ``0x4B445312``. Software that recovers the
window writes ``FLUSH`` and ``RESTART`` together, since ``RESTART`` alone
leaves open slots open.

The bring-up sequence above is unchanged but for the ``ID`` value. A test
program tells the releases apart by ``ID``, except releases 1.0 and 1.1,
which read the same value. ``make handoff`` builds release 1.2's views,
``make handoff HANDOFF_RELEASE=1.1`` release 1.1's and
``HANDOFF_RELEASE=1.0`` release 1.0's.

Release 1.2's views come from run 031's database. Its sign-off fails on the
ECO's own goal for the number of nets routed again, and passes timing, the
electrical limits, DRC, LVS, antennas, IR and power. The layouts of ECO 2
on the rebuilt release 1.1 (runs 032 and 033) have no hand-off views: run
032's fails sign-off on setup and on that goal, and run 033's, which ends
sign-off OPEN with the listed rows alone, fails the electromigration check
that ``make handoff`` runs (runs/033). The figures that differ
from release 1.1, from that sign-off run and ``make eco2-checks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 023)
     - Release 1.2 (run 031)
   * - Setup slack, slow corner, func
     - +0.305 ns
     - +0.015 ns
   * - Hold slack, worst (slow corner, host register)
     - +0.042 ns
     - +0.053 ns
   * - Host clock arrival at its flip-flops, slow corner
     - 4.000 ns
     - 4.036 ns
   * - Clock insertion from the ``clk`` pad, slow corner
     - 2.570 ns
     - 2.573 ns
   * - Power at the workload
     - 60.7 mW (whole run)
     - 70.5 mW (sustained window)
   * - Static IR drop, worse rail, at 1.25 times the workload power
     - 0.71%
     - 0.79%

Release 1.2's power is taken over the workload's sustained window, with
the SRAMs' access power added, where release 1.1's averages the whole run.

Spare cells
~~~~~~~~~~~

Release 1.2 carries 59 groups of spare cells on a 200 um grid (the Plan,
section Spare cells), 590 cells in all, for metal-only fixes. A group is
found by its name, ``spare_cCC_rRR_*``, and every spare by ``spare_*``. A
metal-only ECO takes a spare as follows:

1. Pick the nearest group to the logic to be changed, and in it the cells of
   the kinds needed.
2. Disconnect each input to be used from the group's tie net
   (``spare_cCC_rRR_low``), and connect the signals. Inputs left unused stay
   tied.
3. Connect the output to its new loads. A spare flip-flop's ``CLK`` goes to
   the nearest leaf net of its clock tree with fewer than eight sinks, and
   its ``RESET_B``, ``SCE`` and ``SCD`` as the fix needs. It stays outside
   the scan chains unless the fix puts it into one, and the chain list of
   the Production test manual then changes.
4. Clear ``dont_touch`` on the spares used, route only the changed nets with
   every other net held (as ``flow/scripts/eco2.tcl`` does), and leave the
   base layers (active, poly, contacts) and every cell's place unchanged.
5. Run the sign-off with ``[frozen]`` keeping ``base_layers`` and
   ``placement``, so that a change below the metal fails.

The spares have no load and no clock, so they add leakage only (about
97 nW from the typical Liberty's leakage, an estimate) and no switching power.

