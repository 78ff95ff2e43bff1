# Shapinsay-FGX port budgets, reset and crossings

# The line and SPI budgets are the framer's and host's figures at the pins, so they count from
# each clock at its own port and take no reference pin from at_mean_arrival.
set rx_setup  [expr {$shift_mode ? 10.0 : 4.5}]
set tx_setup  [expr {$shift_mode ? 10.0 : 4.0}]
set spi_setup [expr {$shift_mode ? 10.0 : 22.0}]

# Receive line
set_input_delay -clock line_clk -max $rx_setup [get_ports rx_frame]
set_input_delay -clock line_clk -min 0.0 [get_ports rx_frame]

# Transmit line
set_output_delay -clock tx_clk -max $tx_setup [get_ports tx_frame]
set_output_delay -clock tx_clk -min 0.0 [get_ports tx_frame]

# Line data, or scan chains in shift mode
# Chain k shifts in on rx_data[k] and out on tx_data[k], so in shift mode each of those pins is
# timed against the clock of its own chain.
if {$shift_mode} {
  foreach {clock bits} {core_clk {0 12} spi_clk {13 13} line_clk {14 15}} {
    lassign $bits first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      set_input_delay -clock $clock -max $rx_setup [get_ports rx_data[$bit]]
      set_input_delay -clock $clock -min 0.0 [get_ports rx_data[$bit]]
      set_output_delay -clock $clock -max $tx_setup [get_ports tx_data[$bit]]
      set_output_delay -clock $clock -min 0.0 [get_ports tx_data[$bit]]
    }
  }
} else {
  set_input_delay -clock line_clk -max $rx_setup [get_ports {rx_data[*]}]
  set_input_delay -clock line_clk -min 0.0 [get_ports {rx_data[*]}]
  set_output_delay -clock tx_clk -max $tx_setup [get_ports {tx_data[*]}]
  set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_data[*]}]
}

# SPI, mode 0, with spi_miso launched on the rising edge of spi_sck
set_input_delay -clock spi_clk -max $spi_setup $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max $spi_setup $spi_output
set_output_delay -clock spi_clk -min 0.0 $spi_output

# Reset
# Bound the asynchronous chip reset instead of timing it to a clock, because rst_n is asserted
# at any time and leaves reset through the reset synchronizers of each domain.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold and removal checks of rst_n, because it has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]

# Crossings between core_clk, line_clk and spi_clk
# In shift mode the tester drives core_clk, rx_clk and spi_sck from one scan clock, so the paths
# between them are timed as synchronous paths at the shift period instead of bounded. Hold is
# dropped in every mode, because the functional crossing registers capture at an unrelated phase
# and in shift mode take their scan inputs, which never cross.
if {!$shift_mode} {
  # Bound the receive FIFO's Gray write pointer and the line-side synchronizer inputs into the
  # core domain, because the clocks are asynchronous and only the delay matters.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]

  # Bound the transmit FIFO's words, Gray read pointer and line resets from the core domain into
  # the line domain, because the clocks are asynchronous and only the delay matters.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]

  # Bound the SPI request toggle and holding registers into the core domain, because the SPI
  # clock is asynchronous to core_clk.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]

  # Bound the SPI acknowledge and read data holding registers into the SPI domain, because
  # core_clk is asynchronous to the SPI clock.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
}

# Drop hold on the line crossings, because the synchronizers capture at an unrelated phase.
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]

# Drop hold on the SPI crossings, because the synchronizers capture at an unrelated phase.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
