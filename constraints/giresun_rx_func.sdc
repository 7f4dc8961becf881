# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name spi_clk -period 50.0 [get_ports spi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the test controls low, so each clock mux passes its own clock and no
# muxed clock forms a group of its own. Placement leaves only scan_en free, so that the chains'
# paths are repaired too; from the clock tree on, the flow times the shift mode itself.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_paths_free] || !$::scan_paths_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# The timer builds its clock network without regard to case analysis, so core_clk would also
# reach every register behind the three clock muxes. Their core_clk inputs are disabled too.
# test_mode already holds each mux on its own clock, so every path keeps its clocks.
set_disable_timing -from A1 -to X [get_cells {u_adc_clock_mux.u_cell u_host_clock_mux.u_cell u_spi_clock_mux.u_cell}]

# DRIVERS AND LOADS
# Every output drives the board's 10 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n adc_data* host_pause spi_cs_n spi_mosi test_mode scan_en scan_in*}]
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk adc_clk host_clk spi_clk}]

# ADC BUS
# Data is forwarded with adc_clk, so its window counts from the clock pin.
set_input_delay -clock adc_clk -max 5.6 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 1.0 [get_ports adc_data*]

# HOST BUS
set_input_delay -clock host_clk -max 10.0 [get_ports host_pause]
set_input_delay -clock host_clk -min 2.0 [get_ports host_pause]
set_output_delay -clock host_clk -max 8.0 [get_ports {host_data* host_valid host_last}]
set_output_delay -clock host_clk -min 0.0 [get_ports {host_data* host_valid host_last}]

# TRIGGER
# 12 ns from the core_clk pad in a 7.5 ns cycle.
set_output_delay -clock core_clk -max -4.5 [get_ports trigger]
set_output_delay -clock core_clk -min 0.0 [get_ports trigger]

# SPI
# Mode 0: the master launches on the falling edge and the chip captures on the rising edge.
set_input_delay -clock spi_clk -clock_fall -max 10.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# CHIP RESET
# rst_n only rises while spi_cs_n is high and spi_clk is idle, like the chip select, so it is
# timed as a falling-edge input of spi_clk. Its release at the SPI registers is then a recovery
# and removal check, and its paths into the other domains end in their reset synchronizers,
# which the crossing bounds below cover.
set_input_delay -clock spi_clk -clock_fall -max 10.0 [get_ports rst_n]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports rst_n]

# CROSSINGS
# Every crossing between core_clk and another domain goes through a two-flop synchronizer, a
# Gray pointer or held data qualified by one. The bound keeps the skew between the bits of one
# crossing within the fastest period, and hold is left out because the synchronizer decides.
set crossing_pairs {
  {adc_clk core_clk} {core_clk adc_clk}
  {host_clk core_clk} {core_clk host_clk}
  {spi_clk core_clk} {core_clk spi_clk}
}
foreach pair $crossing_pairs {
  lassign $pair from to
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# rst_n reaches the other domains only at the first stages of their reset synchronizers, which
# it clears asynchronously. The bound, counted with the 10 ns input delay, keeps the release at
# every synchronizer within one period of the slowest synchronizer clock, so all domains leave
# reset within a few cycles of each other.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {core_clk adc_clk host_clk}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {adc_clk host_clk}]

# SCAN PORTS
# Nothing samples the chains in functional mode, but scan_in stays timed as a quiet input. The
# scan outputs are gated by test_mode in front of their pads, so they are constant here.
set_input_delay -clock core_clk -max 2.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in*]
