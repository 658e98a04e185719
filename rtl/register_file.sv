// SPI register file

module register_file
  import placid_rip_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,

  input  logic                    write_toggle,
  input  logic                    read_toggle,
  input  logic [6:0]              request_address,
  input  logic [DELAY_BITS-1:0]   write_data,
  output logic                    read_ack_toggle,
  output logic [15:0]             read_data,

  input  logic                    interlock_closed,
  input  logic                    enable_rst_n,
  output logic                    laser_enable,
  output logic                    irq,

  output logic                    reset_vector_request,
  output logic                    reset_raster_request,
  output logic                    reset_readout_request,
  input  logic                    reset_vector_active,
  input  logic                    reset_raster_active,
  input  logic                    reset_readout_active,

  input  logic                    underrun_event,
  input  logic                    overflow_event,
  input  logic                    facet_dropped_event,
  input  logic [15:0]             facet_cycles_last,
  input  logic [15:0]             facet_cycles_max,

  input  logic [3:0]              delay_table_facet,
  output logic [BEAMS*DELAY_BITS-1:0] delay_table_data
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_FACET_CYCLES_LAST = 7'h04;
  localparam logic [6:0] ADDRESS_FACET_CYCLES_MAX = 7'h05;
  localparam logic [15:0] CHIP_ID = 16'h5052;
  localparam int TABLE_ENTRIES = FACETS * BEAMS;

  // Synchronize the request toggles
  logic write_toggle_synced;
  logic read_toggle_synced;

  synchronizer #(.WIDTH(2)) u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d({write_toggle, read_toggle}),
    .q({write_toggle_synced, read_toggle_synced})
  );

  // Take each request once
  logic write_seen;
  logic read_seen;
  logic write_request;
  logic read_request;
  logic write_strobe;
  logic read_strobe;

  assign write_request = write_toggle_synced != write_seen;
  assign read_request = read_toggle_synced != read_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_seen <= write_toggle_synced;
      read_seen <= read_toggle_synced;
      write_strobe <= write_request;
      read_strobe <= read_request;
    end
  end

  // Capture the held address and data
  logic [6:0]            address;
  logic [DELAY_BITS-1:0] data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      address <= '0;
    end else if (write_request || read_request) begin
      address <= request_address;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data <= '0;
    end else if (write_request) begin
      data <= write_data;
    end
  end

  // Decode writes
  logic control_write;
  logic status_write;
  logic irq_enable_write;
  logic delay_write;

  assign control_write = write_strobe && address == ADDRESS_CONTROL;
  assign status_write = write_strobe && address == ADDRESS_STATUS;
  assign irq_enable_write = write_strobe && address == ADDRESS_IRQ_ENABLE;
  assign delay_write = write_strobe && address[6];

  // Laser enable, cleared while the interlock is open
  always_ff @(posedge clk_core or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      laser_enable <= 1'b0;
    end else if (control_write) begin
      laser_enable <= data[0];
    end
  end

  // Request soft resets
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_vector_request <= 1'b0;
      reset_raster_request <= 1'b0;
      reset_readout_request <= 1'b0;
    end else begin
      reset_vector_request <= control_write && data[1];
      reset_raster_request <= control_write && data[2];
      reset_readout_request <= control_write && data[3];
    end
  end

  // Interlock state and enable for status, irq and read data, through two
  // stages, since an opening clears both without a clock
  logic interlock_opened_synced;
  logic laser_enable_synced;

  synchronizer #(.WIDTH(2)) u_interlock_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d({!interlock_closed, laser_enable}),
    .q({interlock_opened_synced, laser_enable_synced})
  );

  // Sticky status, an event wins over a clear in the same cycle
  logic [3:0] status_events;
  logic [3:0] status_clear;
  logic [3:0] status_sticky;
  logic [3:0] status_flags;

  assign status_events = {facet_dropped_event, overflow_event, underrun_event, interlock_opened_synced};
  assign status_clear = status_write ? data[3:0] : 4'b0000;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= status_events | (status_sticky & ~status_clear);
    end
  end

  // Show an opening in the cycle that sets the sticky bit
  assign status_flags = {status_sticky[3:1], status_sticky[0] | interlock_opened_synced};

  // Interrupt
  logic [3:0] irq_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_enable <= '0;
    end else if (irq_enable_write) begin
      irq_enable <= data[3:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_flags & irq_enable);
    end
  end

  // Start delay table, one clock gate per entry. The table is written
  // rarely, so gating saves a recirculating mux and a clock load per bit.
  logic [TABLE_ENTRIES-1:0][DELAY_BITS-1:0] start_delay;

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_entry
    logic                  write;
    logic                  gated_clk;
    logic [DELAY_BITS-1:0] delay;

    assign write = delay_write && address[5:0] == 6'(entry);

    clock_gate u_gate (
      .clk(clk_core),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        delay <= '0;
      end else begin
        delay <= data;
      end
    end

    assign start_delay[entry] = delay;
  end

  // Read the four delays of one facet
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_delay_read
    assign delay_table_data[beam*DELAY_BITS +: DELAY_BITS] = start_delay[{delay_table_facet, 2'(beam)}];
  end

  // Select read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (address[6]) begin
      read_value = 16'(start_delay[address[5:0]]);
    end else begin
      case (address)
        ADDRESS_ID: read_value = CHIP_ID;
        ADDRESS_CONTROL: read_value = {12'b0, reset_readout_active, reset_raster_active, reset_vector_active, laser_enable_synced};
        ADDRESS_STATUS: read_value = {10'b0, laser_enable_synced, !interlock_opened_synced, status_flags};
        ADDRESS_IRQ_ENABLE: read_value = {12'b0, irq_enable};
        ADDRESS_FACET_CYCLES_LAST: read_value = facet_cycles_last;
        ADDRESS_FACET_CYCLES_MAX: read_value = facet_cycles_max;
        default: read_value = '0;
      endcase
    end
  end

  // Answer a read
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= '0;
      read_ack_toggle <= 1'b0;
    end else if (read_strobe) begin
      read_data <= read_value;
      read_ack_toggle <= read_seen;
    end
  end

  // A write completes at edge 32 and a read starts at edge 8 of a later
  // frame, so the two requests never share a cycle.
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(write_request && read_request));

endmodule
