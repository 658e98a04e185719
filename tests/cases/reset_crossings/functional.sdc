# Interlock case, functional mode

# Clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Mode pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Asynchronous inputs
set asynchronous_inputs [get_ports {rst_n interlock spi_cs_n}]
