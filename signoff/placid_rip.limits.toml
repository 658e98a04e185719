kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the top's own estimate

[limits]
ir_drop_pct = 2.0              # of 3% per rail, 1% is sort_network's

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0             # crossings and asynchronous pins

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vec_strobe"
modes = ["func"]
period_ns = 20.0               # DDR, 10 ns per edge
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["vec_data*", "vec_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true              # per strobe edge
against = "pin"

[[timing.port]]
name = ["pix_data*", "pix_line_valid"]
modes = ["func"]
output_ns = [-1.0, 4.0]        # to pix_clk_out
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]

# ports without a budget of their own
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "die_area_um2"        # square die, both levels at 53% starting utilization: 7,012,000 um2
min = 6990000
max = 7035000

[[goal]]
figure = "bench_facet_cycles"  # worst facet of the workload, core cycles
max = 8192

[[goal]]
figure = "bench_max_sos_extra_clocks"   # SOS to first pixel beyond the programmed delay
max = 7

[[goal]]
figure = "bench_max_sos_extra_spread"   # the same count on every facet and beam
max = 0

[[goal]]
figure = "sos_extra_clocks_across_runs"
value = "bench_max_sos_extra_clocks - bench_min_sos_extra_clocks"
max = 0

[[goal]]
figure = "power_mw"            # workload power at typical, with the partition's: release 1.2 drew 42.71 mW
max = 36.0
