Integration notes
=================

krems-DSA is a complete chip with its own pad ring. It sits between the read
channel, which drives the link, and the host controller, which takes the
assembled sub data sets and runs the chip over SPI. The ports and registers
are specified in the Interface, and the pad order in the Plan (section
Floorplan).

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timing corners
   * - Core VDD and VSS
     - five of each
     - 1.2 V
     - 1.08 V to 1.32 V
   * - IOVDD and IOVSS
     - four of each
     - 3.3 V
     - 3.0 V to 3.6 V

All supply pads must be bonded. There is at least one core VDD and VSS pad
on every edge, and the core supply pads of the south and east edges sit next
to the notch, nearest the inner corner of the L where the current
converges. The signal pads are
3.3 V CMOS. ``test_mode`` and ``scan_en`` must be tied low on the board for
functional use.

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
master sampled the previous bit.

Reset and bring-up
------------------

``rst_n`` may be asserted at any time, and it should be held low until the
supplies and ``clk`` are stable. The core works from the second rising ``clk``
edge after ``rst_n`` rises. An SPI transfer must start (``spi_cs_n`` falling)
after ``rst_n`` has risen. A read while ``rst_n`` is low returns
``0xFFFFFFFF``.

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
     - Read ``ID``, expect ``0x4B445301``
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

Memory BIST
-----------

With ``CORE_RESET`` and ``LINK_RESET`` set, write ``BIST_CTRL`` = 1 (``A0 00
00 00 00 01``). The test runs on one macro after another for about 392 us at
117.6 MHz, with ``BIST_STATUS.BUSY`` set. At the end ``DONE`` and
``IRQ_STATUS.BIST_DONE`` are set, and ``BIST_STATUS`` bits 17 to 8 hold the
ten pass flags, all ones (``0x3FF``) for a good part. A start at any other
time sets ``REJECTED``. BIST overwrites every row, and the datapath stays in
reset until ``CTRL`` is written with ``CORE_RESET`` cleared. Writing
``IRQ_STATUS`` = 8 (``86 00 00 00 00 08``) clears ``BIST_DONE``.

Test mode
---------

With ``test_mode`` at 1 the chip is in scan test. ``clk`` drives all
flip-flops (25 MHz in shift, 117.6 MHz in capture), ``rst_n`` drives the
resets directly, ``scan_en`` selects shift, ``lnk_data[7:0]`` are the inputs of
the eight chains and ``hst_data[7:0]`` their outputs. The other pins keep
their pads but have no test function. The test program gets the chain
description and the exception endpoints to mask from the scan insertion.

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
traces must fit in these budgets, so the traces should be matched. The chip
has about 1 ns of slack on ``hst_ready`` by estimate, and none of it is
available to the board.

With ``hst_ready`` high the port sends one 64-bit word every four ``clk``
cycles (235 MB/s), and a sub data set takes 65.3 us. At the full link rate the
host may hold ``hst_ready`` low for about 11 us in each sub data set time
(78.4 us) when the tracks are aligned, and for only about 0.5 us when the
close timer closes the sets. A longer pause drops the first headers of a
later sub data set as overruns (``CNT_OVERRUN`` and ``IRQ_STATUS.OVERRUN``),
and the chip recovers by itself.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full chip with seal ring and fill
   * - LEF
     - Abstract of the die with its pads
   * - Liberty
     - Timing at the pins, slow, typical and fast corners
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Parasitics at the maximum, nominal and minimum RC corners
   * - SDC
     - One file for each mode: ``func``, ``bist``, ``shift`` and ``capture``

Make builds the views from the final routed database into ``build/``, and
they are not kept in the repository. The IR drop and electromigration reports
at the peak workload and the scan and BIST description go with them. The
Makefile has no target for the views yet, so none has been built.
