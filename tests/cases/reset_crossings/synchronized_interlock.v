// Interlock status through a synchronizer on clk_core

module reset_sync (clk, rst_async_n, rst_sync_n);
  input clk, rst_async_n;
  output rst_sync_n;
  wire one, stage1_q;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbp_1 stage1 (.CLK(clk), .D(one), .RESET_B(rst_async_n), .Q(stage1_q));
  sg13g2_dfrbp_1 stage2 (.CLK(clk), .D(stage1_q), .RESET_B(rst_async_n), .Q(rst_sync_n));
endmodule

module interlock_guard (clk_core, interlock, test_mode, interlock_closed);
  input clk_core, interlock, test_mode;
  output interlock_closed;
  wire closed_or_test;
  sg13g2_or2_1 block_clear (.A(interlock), .B(test_mode), .X(closed_or_test));
  reset_sync u_release (.clk(clk_core), .rst_async_n(closed_or_test), .rst_sync_n(interlock_closed));
endmodule

module spi_port (spi_sclk, spi_cs_n, spi_mosi, rst_n, rst_core_n);
  input spi_sclk, spi_cs_n, spi_mosi, rst_n, rst_core_n;
  wire selected, frame_rst_n, edge_q, edge_d, shift_q, write_q, read_q, read_d, write_step, write_toggle_q, write_d;
  sg13g2_inv_1 select (.A(spi_cs_n), .Y(selected));
  sg13g2_and2_1 frame_clear (.A(rst_n), .B(selected), .X(frame_rst_n));
  sg13g2_dfrbp_1 edge_count (.CLK(spi_sclk), .D(edge_d), .RESET_B(frame_rst_n), .Q(edge_q));
  sg13g2_inv_1 edge_next (.A(edge_q), .Y(edge_d));
  sg13g2_dfrbp_1 shift_data (.CLK(spi_sclk), .D(spi_mosi), .RESET_B(frame_rst_n), .Q(shift_q));
  sg13g2_dfrbp_1 request_write (.CLK(spi_sclk), .D(shift_q), .RESET_B(rst_n), .Q(write_q));
  sg13g2_dfrbp_1 request_address (.CLK(spi_sclk), .D(shift_q), .RESET_B(rst_n));
  sg13g2_dfrbp_1 write_data (.CLK(spi_sclk), .D(shift_q), .RESET_B(rst_n));
  sg13g2_xor2_1 read_next (.A(edge_q), .B(read_q), .X(read_d));
  sg13g2_dfrbp_1 read_toggle (.CLK(spi_sclk), .D(read_d), .RESET_B(rst_core_n), .Q(read_q));
  sg13g2_and2_1 write_last (.A(edge_q), .B(write_q), .X(write_step));
  sg13g2_xor2_1 write_next (.A(write_step), .B(write_toggle_q), .X(write_d));
  sg13g2_dfrbp_1 write_toggle (.CLK(spi_sclk), .D(write_d), .RESET_B(rst_core_n), .Q(write_toggle_q));
endmodule

module synchronizer (clk, rst_n, d, q);
  input clk, rst_n, d;
  output q;
  wire stage1_q;
  sg13g2_dfrbp_1 stage1 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(stage1_q));
  sg13g2_dfrbp_1 stage2 (.CLK(clk), .D(stage1_q), .RESET_B(rst_n), .Q(q));
endmodule

module register_file (clk_core, rst_core_n, scan_en, interlock_closed, irq);
  input clk_core, rst_core_n, scan_en, interlock_closed;
  output irq;
  wire interlock_opened, opened_synced, sticky_d;
  sg13g2_inv_1 opened (.A(interlock_closed), .Y(interlock_opened));
  synchronizer u_interlock_sync (.clk(clk_core), .rst_n(rst_core_n), .d(interlock_opened), .q(opened_synced));
  sg13g2_or2_1 sticky_next (.A(opened_synced), .B(irq), .X(sticky_d));
  sg13g2_sdfrbp_1 status_sticky (.CLK(clk_core), .D(sticky_d), .RESET_B(rst_core_n), .SCD(interlock_closed),
    .SCE(scan_en), .Q(irq));
endmodule

module spi_regs (clk_core, spi_sclk, spi_cs_n, spi_mosi, rst_n, rst_core_n, interlock, test_mode, scan_en, irq);
  input clk_core, spi_sclk, spi_cs_n, spi_mosi, rst_n, rst_core_n, interlock, test_mode, scan_en;
  output irq;
  wire interlock_closed;
  interlock_guard u_interlock_guard (.clk_core(clk_core), .interlock(interlock), .test_mode(test_mode),
    .interlock_closed(interlock_closed));
  spi_port u_port (.spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .rst_n(rst_n),
    .rst_core_n(rst_core_n));
  register_file u_registers (.clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en),
    .interlock_closed(interlock_closed), .irq(irq));
endmodule

module placid_rip (clk_core, spi_sclk, spi_cs_n, spi_mosi, rst_n, interlock, test_mode, scan_en, irq);
  input clk_core, spi_sclk, spi_cs_n, spi_mosi, rst_n, interlock, test_mode, scan_en;
  output irq;
  wire rst_core_n;
  reset_sync u_core_reset (.clk(clk_core), .rst_async_n(rst_n), .rst_sync_n(rst_core_n));
  spi_regs u_spi_regs (.clk_core(clk_core), .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .rst_n(rst_n), .rst_core_n(rst_core_n), .interlock(interlock), .test_mode(test_mode), .scan_en(scan_en),
    .irq(irq));
endmodule
