set test [expr {$dsa_mode in {shift capture}}]
set host_mux u_core.u_clock_reset.u_host_clock_mux.u_cell

# core clock
if {$dsa_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.503
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# host clock
# the divided clock is declared on the mux after the divider flop, because
# the tree builder stops on a generated clock at a register output
if {$dsa_mode eq "shift"} {
  # scan shift selects clk on the same mux
  create_generated_clock -name host_clk -source [get_ports clk] -divide_by 1 -combinational \
    [get_pins $host_mux/X]
} else {
  create_generated_clock -name host_clk -source [get_ports clk] -divide_by 2 \
    [get_pins $host_mux/X]
}
set_clock_uncertainty -setup 0.25 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# forwarded host clock, the reference of every host port
create_generated_clock -name hst_clk -source [get_pins $host_mux/X] -divide_by 1 [get_ports hst_clk]
set_clock_uncertainty -setup 0.25 [get_clocks hst_clk]
set_clock_uncertainty -hold 0.05 [get_clocks hst_clk]

# link and spi clocks
if {!$test} {
  create_clock -name link_clk -period 10.0 [get_ports lnk_clk]
  set_clock_uncertainty -setup 0.30 [get_clocks link_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
  create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]
  set_clock_uncertainty -setup 0.25 [get_clocks spi_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]
}

# mode pins
# outside scan shift clk never passes the host clock mux, and outside test
# mode it never passes the link and spi clock muxes; check_setup traces clocks
# without case analysis and would see two clocks on their flops, so those
# arcs are cut by name as well
if {$dsa_mode ne "shift"} {
  set_disable_timing -from A1 -to X [get_cells $host_mux]
}
if {!$test} {
  set_disable_timing -from A1 -to X [get_cells [list u_core.u_clock_reset.u_link_clock_mux.u_cell \
    u_core.u_clock_reset.u_spi_clock_mux.u_cell]]
}
# the flow's own mode leaves the mode pins and the bist enable free, so that
# repair_design buffers their nets like any other
if {$dsa_mode ne "flow"} {
  # test_mode and scan_en are static for each mode and select the clock muxes,
  # the reset bypass, the scan outputs and the flops' scan inputs
  set_case_analysis $test [get_ports test_mode]
  set_case_analysis [expr {$dsa_mode eq "shift"}] [get_ports scan_en]
}
if {$dsa_mode in {func bist}} {
  # the bist enable register selects the macros' bist ports; it switches only
  # with both memory enables low, so each setting is timed as a mode of its own
  set_case_analysis [expr {$dsa_mode eq "bist"}] [get_pins u_core.u_bist.bist_en*/Q]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# link
set link_inputs [get_ports {lnk_valid lnk_track[*] lnk_data[*]}]
if {$dsa_mode eq "shift"} {
  set_input_delay -clock core_clk -max [expr {0.25 * $core_period}] [concat $link_inputs [get_ports lnk_clk]]
  set_input_delay -clock core_clk -min 0.0 [concat $link_inputs [get_ports lnk_clk]]
} elseif {$test} {
  set_input_delay -clock core_clk -max 4.5 [concat $link_inputs [get_ports lnk_clk]]
  set_input_delay -clock core_clk -min 0.0 [concat $link_inputs [get_ports lnk_clk]]
} else {
  set_input_delay -clock link_clk -max 4.5 $link_inputs
  set_input_delay -clock link_clk -min 0.0 $link_inputs
}

# host
set host_outputs [get_ports {hst_valid hst_last hst_data[*] hst_erase[*]}]
if {$dsa_mode eq "shift"} {
  set_input_delay -clock hst_clk -max [expr {0.25 * $core_period}] [get_ports hst_ready]
  set_output_delay -clock hst_clk -max [expr {0.25 * $core_period}] $host_outputs
} else {
  set_input_delay -clock hst_clk -max 8.0 [get_ports hst_ready]
  set_output_delay -clock hst_clk -max 7.5 $host_outputs
}
set_input_delay -clock hst_clk -min 0.0 [get_ports hst_ready]
set_output_delay -clock hst_clk -min 0.0 $host_outputs

# spi
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
if {$dsa_mode eq "shift"} {
  set_input_delay -clock core_clk -max [expr {0.25 * $core_period}] [concat $spi_inputs [get_ports spi_sclk]]
  set_input_delay -clock core_clk -min 0.0 [concat $spi_inputs [get_ports spi_sclk]]
  set_output_delay -clock core_clk -max [expr {0.25 * $core_period}] [get_ports spi_miso]
  set_output_delay -clock core_clk -min 0.0 [get_ports spi_miso]
} elseif {$test} {
  # the spi pins have no budget in capture, where the tester holds the
  # inputs and does not strobe spi_miso; their paths are bounded like the
  # interrupt's instead, the output by one host period, which covers its 4 ma
  # pad's 9.7 ns into the board load, and have no hold check
  set_max_delay 8.0 -from $spi_inputs
  set_max_delay 17.0 -to [get_ports spi_miso]
  set_false_path -hold -from $spi_inputs
  set_false_path -hold -to [get_ports spi_miso]
} else {
  set_input_delay -clock spi_clk -max 20.0 $spi_inputs
  set_input_delay -clock spi_clk -min 0.0 $spi_inputs
  set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
  set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
}

# interrupt and test pins
if {$dsa_mode in {shift flow}} {
  set_input_delay -clock core_clk -max [expr {0.25 * $core_period}] [get_ports {test_mode scan_en}]
  set_input_delay -clock core_clk -min 0.0 [get_ports {test_mode scan_en}]
}
if {$dsa_mode eq "flow"} {
  # test_mode changes only between modes, and each sign-off mode holds it by
  # case analysis; here its net is buffered but its paths are not timed
  set_false_path -from [get_ports test_mode]

  # scan_en switches only between shift and capture, with clk stopped, and
  # each sign-off mode holds it; its hold into the late host flops asked for
  # 2.3 ns of delay cells that no mode needs (run 011)
  set_false_path -hold -from [get_ports scan_en]

  # the scan outputs carry data only in shift, where every flop runs on clk
  # at 40 ns; this mode skips their setup against the host clock and repairs
  # their hold (the scan links get the same exception once scan is inserted)
  set_false_path -setup -through [get_pins u_scan_mux_*.u_cell/A1]
}
if {$dsa_mode eq "shift"} {
  set_output_delay -clock core_clk -max [expr {0.25 * $core_period}] [get_ports irq]
  set_output_delay -clock core_clk -min 0.0 [get_ports irq]
} else {
  # irq is a level that the host reads without a clock, so its path from
  # the register is bounded rather than given an output delay; one host
  # clock period covers the 4 ma pad's 9.7 ns into the 10 pf board load
  set_max_delay 17.0 -to [get_ports irq]
  set_false_path -hold -to [get_ports irq]
}

# reset
if {$dsa_mode eq "shift"} {
  set reset_delay [expr {0.25 * $core_period}]
} else {
  set reset_delay 0.0
}
set_input_delay -clock core_clk -max $reset_delay [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, or straight to every flop in test mode; its paths are bounded
# to one core period past the pin and have no hold check
set_max_delay [expr {$reset_delay + 8.0}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
if {!$test} {
  # link fifo: gray pointers and the flag of a link side out of reset pass
  # dsa_sync, and a fifo word is read two core cycles after its pointer; the
  # bound keeps pointer bits and words within one cycle of either clock, and
  # the clocks are unrelated, so no hold is checked between them
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
  # read pointer into the link side, and the link reset hold into its
  # synchronizer: the gray bits pass dsa_sync and the reset passes
  # dsa_reset_sync, so the bound only keeps the pointer bits within a cycle
  # of each other
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

  # spi: toggles pass dsa_sync, and the address, data and snapshot they
  # qualify are held until the other side has taken them, so the bound only
  # limits their skew and no hold is checked between the unrelated clocks
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
  # the read snapshot and the answer toggle into the spi side, the toggle
  # through dsa_sync and the snapshot held until the next read
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
}
