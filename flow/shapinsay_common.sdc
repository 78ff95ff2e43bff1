# Shapinsay-FGX constraints shared by the modes

# Mode and periods
if {![info exists shapinsay_mode]} {
  error "shapinsay_common.sdc: set shapinsay_mode (func, shift or bist) before sourcing it"
}
set shift_mode [expr {$shapinsay_mode eq "shift"}]

set core_period [expr {$shift_mode ? 40.0 : 7.142}]
set line_period [expr {$shift_mode ? 40.0 : 10.0}]
set spi_period  [expr {$shift_mode ? 40.0 : 50.0}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Receive line clock
create_clock -name line_clk -period $line_period [get_ports rx_clk]

# Transmit clock forwarded through the rx_clk and tx_clk pads
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]

# SPI clock
create_clock -name spi_clk -period $spi_period [get_ports spi_sck]

# Uncertainty on every clock
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Data slew bound
# Hold the core clock's data to the flow's 0.75 ns repair bound. The bound goes on a clock because
# OpenSTA takes no pin or instance slew limit. It stays off the other clocks, and off core_clk in
# shift mode, because their data reaches the output pads, whose pad pins drive the board's 10 pF and
# keep their Liberty limit. OpenSTA applies the limit to the propagated core_clk tree as well, and
# repair_design never sees it, so repair keeps the design-wide bound of the repair constraints.
if {!$shift_mode} {
  set_max_transition -data_path 0.75 [get_clocks core_clk]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set spi_output [get_ports spi_miso]
