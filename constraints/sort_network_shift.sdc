# sort_network scan shift mode

# Clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Hold test_mode high as the chip does while it shifts.
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high as the chip does while it shifts, since the tester holds the chip's reset high and test_mode passes it through.
set_case_analysis 1 [get_ports rst_n]

# Drive and load of the chip around the partition
# Leave the driver out while the flow writes the timing views, since write_timing_model would count it into every arc.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Ports, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {in_valid in_last in_record* scan_in* scan_en}]
set_input_delay {*}$outside -max 2.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {out_valid out_run_last out_line_last out_record* scan_out*}]
set_output_delay {*}$outside -max 3.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
