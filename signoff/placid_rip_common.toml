# Chip settings shared by the top and its late change

# Corners, with the pad ring's Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/placid_rip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/placid_rip_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hardened sorting network
[[macro]]
name = "sort_network"
lef = "$partition/views/sort_network.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/sort_network_slow.lib", typical = "$partition/views/sort_network_typ.lib", fast = "$partition/views/sort_network_fast.lib" }

[[timing.macro_pin]]
name = ["u_pad_vec_ready/pad", "u_pad_pix_data_*/pad", "u_pad_pix_clk_out/pad", "u_pad_pix_line_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_laser_en/pad"]
reason = "the board's 5 pF lies above the output pad's Liberty limit of 2.1 pF and inside its delay tables, which reach 15 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops, stitches the eight chains, gates each scan input with scan_en and muxes the chain ends onto pix_data on test_mode after floorplanning"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock domains"

# Crossings, first the reset in each mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.stage*"]
modes = ["func"]
reason = "the chip reset is asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_spi_regs.u_port.*"]
modes = ["func"]
reason = "the SPI frame registers are cleared while rst_n is low, spi_cs_n is high or the port's arm is clear, and leave reset at the falling edge of spi_cs_n, which comes at least 50 ns before the first spi_sclk edge. The arm is set while spi_cs_n is high and cleared while rst_n is low inside a frame, and spi_sclk only holds it."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_spi_regs.u_port.u_armed"]
modes = ["shift"]
reason = "the SPI port's arm follows spi_cs_n in shift mode too, but it is off the chains and reaches only the frame reset, which test_mode holds released"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_reset.stage2"]
to = ["u_spi_regs.u_port.*"]
modes = ["func"]
reason = "the SPI request toggles and acknowledge synchronizer are held in reset with the core, which leaves reset within three core clocks (26 ns) of rst_n rising, while the first spi_sclk edge comes at least 50 ns after it"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset.stage2", "u_clock_reset.u_vector_reset.hold_n", "u_clock_reset.u_readout_reset.hold_n", "u_clock_reset.u_vec_reset.stage2", "u_clock_reset.u_pix_reset.stage2"]
modes = ["func"]
reason = "each domain and each FIFO side leaves the core, vector and readout resets through a reset synchronizer of its own clock"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["sos", "index"]
reason = "outside pulses, counted on their rising edges after two stages on pix_clk"

[[crossing]]
scheme = "reset"
from = ["interlock"]
to = ["u_spi_regs.u_interlock_guard.u_release.stage*"]
reason = "an opening clears the interlock's reset synchronizer at once, which clears the enable register, and the release waits for two clk_core edges. Status, irq and read data take the synchronizer's output through two further stages."

# FIFO pointers and handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_vector_rx.u_fifo.wr_gray", "u_vector_rx.u_fifo.wr_ptr[3]", "u_vector_rx.u_fifo.rd_gray"]
reason = "Gray pointers of the vector FIFO; synthesis merges the top bit of the Gray count with the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reader.g_beam*.u_pixel_fifo.wr_gray", "u_line_reader.g_beam*.u_pixel_fifo.wr_ptr[2]", "u_line_reader.g_beam*.u_pixel_fifo.rd_gray"]
reason = "Gray pointers of the pixel FIFOs; synthesis merges the top bit of the Gray count with the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["u_delay_fetch.fetch_req_toggle", "u_delay_fetch.fetch_ack_toggle", "u_readout.underrun_toggle", "u_spi_regs.u_port.write_toggle", "u_spi_regs.u_port.read_toggle", "u_spi_regs.u_registers.read_ack_toggle"]
reason = "request, acknowledge and event toggles, one bit each"

# Data held for a handshake or a FIFO
[[crossing]]
scheme = "qualified"
from = ["u_vector_rx.u_fifo.entries", "u_line_reader.g_beam*.u_pixel_fifo.entries"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_delay_fetch.delay_table_facet", "u_delay_fetch.fetch_delays"]
reason = "the facet number and its four start delays, held until the other side's toggle arrives through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.u_port.request_address", "u_spi_regs.u_port.write_data", "u_spi_regs.u_registers.read_data"]
reason = "register address, write data and read data, held until the other side's toggle arrives through its synchronizer"
