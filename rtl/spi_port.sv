// SPI slave port

module spi_port (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  output logic        write_toggle,
  output logic        read_toggle,
  output logic [6:0]  request_address,
  output logic [11:0] write_data,
  input  logic        read_ack_toggle,
  input  logic [15:0] read_data
);

  // Arm the frame logic while chip select is high, and disarm it while rst_n
  // and chip select are both low, so that a frame cut by a chip reset is
  // ignored up to its end. Chip select passes four delay cells first, so that
  // one that falls as rst_n rises never meets rst_n low.
  logic [3:0] cs_n_delayed;
  logic       arm_set_n;
  logic       arm_clear_n;
  logic       armed;

  sg13g2_dlygate4sd3_1 u_cs_delay_0 (.A(spi_cs_n), .X(cs_n_delayed[0]));
  sg13g2_dlygate4sd3_1 u_cs_delay_1 (.A(cs_n_delayed[0]), .X(cs_n_delayed[1]));
  sg13g2_dlygate4sd3_1 u_cs_delay_2 (.A(cs_n_delayed[1]), .X(cs_n_delayed[2]));
  sg13g2_dlygate4sd3_1 u_cs_delay_3 (.A(cs_n_delayed[2]), .X(cs_n_delayed[3]));

  assign arm_set_n = !cs_n_delayed[3];
  assign arm_clear_n = rst_n | cs_n_delayed[3];

  // Hold the arm across spi_sclk edges. The kit's only flip-flop with both a
  // set and a clear is this scan flip-flop, used here with its scan input off.
  sg13g2_sdfbbp_1 u_armed (
    .CLK(spi_clk),
    .D(armed),
    .SCD(1'b0),
    .SCE(1'b0),
    .SET_B(arm_set_n),
    .RESET_B(arm_clear_n),
    .Q(armed),
    .Q_N()
  );

  // Clear the frame while chip select is high or the arm is off
  logic frame_rst_n;

  assign frame_rst_n = rst_n & ((!spi_cs_n & armed) | test_mode);

  // Count rising edges of the frame
  logic [5:0] edge_count;
  logic       command_edge;
  logic       turnaround_edge;
  logic       last_edge;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
    end else if (edge_count != 6'd32) begin
      edge_count <= edge_count + 1'b1;
    end
  end

  assign command_edge = edge_count == 6'd7;
  assign turnaround_edge = edge_count == 6'd15;
  assign last_edge = edge_count == 6'd31;

  // Synchronize the core's read acknowledge
  logic read_ack_synced;
  logic read_answered;

  synchronizer u_ack_sync (
    .clk(spi_clk),
    .rst_n(rst_core_n),
    .d(read_ack_toggle),
    .q(read_ack_synced)
  );

  assign read_answered = read_ack_synced == read_toggle;

  // Hold the command for the core
  logic        request_write;
  logic [15:0] shift_data;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
    end else if (command_edge) begin
      request_write <= shift_data[6];
      request_address <= {shift_data[5:0], spi_mosi};
    end
  end

  // Shift MOSI in, and read data out from edge 16
  logic read_window;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_data <= '0;
    end else if (turnaround_edge && !request_write) begin
      shift_data <= read_answered ? read_data : '0;
    end else begin
      shift_data <= {shift_data[14:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_window <= 1'b0;
    end else if (turnaround_edge) begin
      read_window <= !request_write;
    end else if (last_edge) begin
      read_window <= 1'b0;
    end
  end

  assign spi_miso = shift_data[15] & read_window;

  // Hold write data past the end of the frame. No register has a writable
  // bit above 11, so the top four bits are not kept.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (last_edge && request_write) begin
      write_data <= {shift_data[10:0], spi_mosi};
    end
  end

  // Toggle one request per frame. The toggles are held in reset with the
  // core, so a frame sent while the core is in reset is dropped.
  always_ff @(posedge spi_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_toggle <= 1'b0;
    end else if (command_edge && !shift_data[6]) begin
      read_toggle <= !read_toggle;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_toggle <= 1'b0;
    end else if (last_edge && request_write) begin
      write_toggle <= !write_toggle;
    end
  end

endmodule
