# placid-rip scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_generated_clock -name pix_clk_out -source [get_ports clk_core] -divide_by 1 [get_ports pix_clk_out]

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Hold test_mode high, so that every domain shifts on clk_core through its test clock mux and no soft reset fires.
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high, because the tester holds it so while shifting and test_mode passes it around every reset synchronizer.
set_case_analysis 1 [get_ports rst_n]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Ports on the scan clock, scan data on the vector and pixel pads
set_input_delay -clock clk_core -max 10.0 [get_ports {vec_data* vec_valid scan_en spi_mosi}]
set_input_delay -clock clk_core -min 0.0 [get_ports {vec_data* vec_valid scan_en spi_mosi}]
set_output_delay -clock clk_core -max 10.0 [get_ports {pix_data* pix_line_valid vec_ready spi_miso}]
set_output_delay -clock clk_core -min 0.0 [get_ports {pix_data* pix_line_valid vec_ready spi_miso}]

# Asynchronous inputs
set asynchronous_inputs [get_ports {sos index interlock spi_cs_n}]
# Bound these as plain delays from the pad, because they change at any time and reach only synchronizers and asynchronous clears.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Asynchronous outputs
# Bound the interrupt as a plain delay, because the board samples it with no clock of the chip.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
