// SPI register unit testbench

module spi_regs_tb;
  import placid_rip_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_FACET_CYCLES_LAST = 7'h04;
  localparam logic [6:0] ADDRESS_FACET_CYCLES_MAX = 7'h05;
  localparam logic [6:0] ADDRESS_START_DELAY = 7'h40;
  localparam realtime SPI_HALF_PERIOD = 50ns;
  realtime spi_half_period = SPI_HALF_PERIOD;
  localparam realtime CORE_HALF_PERIOD = 4.3475ns;
  localparam int CUT_EDGES[4] = '{1, 7, 8, 15};

  // Clocks
  logic    clk_core = 1'b0;
  logic    pix_clk = 1'b0;
  logic    vec_strobe = 1'b0;
  bit      core_running = 1'b1;
  realtime core_half_period = CORE_HALF_PERIOD;

  initial begin
    forever begin
      #(core_half_period);
      if (core_running) begin
        clk_core = !clk_core;
      end
    end
  end

  always #5ns pix_clk = !pix_clk;
  always #10ns vec_strobe = !vec_strobe;

  // Stimulus
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        interlock = 1'b1;
  logic        underrun_event = 1'b0;
  logic        overflow_event = 1'b0;
  logic        facet_dropped_event = 1'b0;
  logic [15:0] facet_cycles_last = 16'h1234;
  logic [15:0] facet_cycles_max = 16'h1F00;
  logic [3:0]  delay_table_facet = '0;

  // Design
  logic        spi_miso;
  logic        irq;
  logic        laser_enable;
  logic        laser_en;
  logic [BEAMS*DELAY_BITS-1:0] delay_table_data;
  logic        muxed_pix_clk;
  logic        vec_clk;
  logic        spi_clk;
  logic        rst_core_n;
  logic        rst_vector_core_n;
  logic        rst_vec_n;
  logic        rst_raster_n;
  logic        rst_readout_core_n;
  logic        rst_pix_n;
  logic        reset_vector_request;
  logic        reset_raster_request;
  logic        reset_readout_request;
  logic        reset_vector_active;
  logic        reset_raster_active;
  logic        reset_readout_active;

  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .pix_clk_raw(pix_clk),
    .vec_strobe_raw(vec_strobe),
    .spi_sclk_raw(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_vector_request(reset_vector_request),
    .reset_raster_request(reset_raster_request),
    .reset_readout_request(reset_readout_request),
    .reset_vector_active(reset_vector_active),
    .reset_raster_active(reset_raster_active),
    .reset_readout_active(reset_readout_active),
    .pix_clk(muxed_pix_clk),
    .vec_clk(vec_clk),
    .spi_clk(spi_clk),
    .rst_core_n(rst_core_n),
    .rst_vector_core_n(rst_vector_core_n),
    .rst_vec_n(rst_vec_n),
    .rst_raster_n(rst_raster_n),
    .rst_readout_core_n(rst_readout_core_n),
    .rst_pix_n(rst_pix_n)
  );

  spi_regs u_spi_regs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .interlock(interlock),
    .laser_enable(laser_enable),
    .reset_vector_request(reset_vector_request),
    .reset_raster_request(reset_raster_request),
    .reset_readout_request(reset_readout_request),
    .reset_vector_active(reset_vector_active),
    .reset_raster_active(reset_raster_active),
    .reset_readout_active(reset_readout_active),
    .underrun_event(underrun_event),
    .overflow_event(overflow_event),
    .facet_dropped_event(facet_dropped_event),
    .facet_cycles_last(facet_cycles_last),
    .facet_cycles_max(facet_cycles_max),
    .delay_table_facet(delay_table_facet),
    .delay_table_data(delay_table_data)
  );

  laser_gate u_laser_gate (
    .enable(laser_enable),
    .interlock(interlock),
    .test_mode(test_mode),
    .laser_en(laser_en)
  );

  // Checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t FAIL %s", $time, message);
    end
  endtask

  task automatic expect_value(input logic [15:0] actual, input logic [15:0] expected, input string what);
    check(actual === expected, $sformatf("%s read 0x%04h, expected 0x%04h", what, actual, expected));
  endtask

  // Soft reset lengths in core cycles, counted from the latest request
  int vector_low = 0;
  int raster_low = 0;
  int readout_low = 0;
  int vector_length = 0;
  int raster_length = 0;
  int readout_length = 0;
  int vector_run = 0;
  int vector_run_length = 0;

  always @(negedge clk_core) begin
    if (!rst_vector_core_n) begin
      vector_low++;
      vector_run++;
    end else if (vector_run != 0) begin
      vector_length = vector_low;
      vector_run_length = vector_run;
      vector_low = 0;
      vector_run = 0;
    end
    if (!rst_raster_n) begin
      raster_low++;
    end else if (raster_low != 0) begin
      raster_length = raster_low;
      raster_low = 0;
    end
    if (!rst_readout_core_n) begin
      readout_low++;
    end else if (readout_low != 0) begin
      readout_length = readout_low;
      readout_low = 0;
    end
    if (reset_vector_request) begin
      vector_low = 0;
    end
    if (reset_raster_request) begin
      raster_low = 0;
    end
    if (reset_readout_request) begin
      readout_low = 0;
    end
  end

  // SPI master, mode 0; checks that MISO is 0 outside read data
  task automatic spi_frame(input logic [31:0] frame, input int edges, input bit is_read,
                           output logic [15:0] read_value);
    logic [31:0] received;
    received = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #50ns;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (edge_index < 32) begin
        received[31-edge_index] = spi_miso;
      end else begin
        check(spi_miso === 1'b0, $sformatf("MISO not 0 at edge %0d", edge_index + 1));
      end
      spi_sclk = 1'b1;
      #(spi_half_period);
      spi_sclk = 1'b0;
      spi_mosi = edge_index < 31 ? frame[30-edge_index] : 1'b0;
      #(spi_half_period);
    end
    check(received[31:16] === 16'h0000, $sformatf("MISO not 0 before read data: 0x%04h", received[31:16]));
    if (!is_read && edges >= 32) begin
      check(received[15:0] === 16'h0000, "MISO not 0 in a write");
    end
    spi_cs_n = 1'b1;
    #1ns;
    check(spi_miso === 1'b0, "MISO not 0 after the frame");
    #99ns;
    read_value = received[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b1, address, 8'h00, value}, 32, 1'b0, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b0, address, 8'h00, 16'h0000}, 32, 1'b1, value);
  endtask

  task automatic read_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    expect_value(value, expected, what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Count requests sent to the register file and MISO activity in a quiet frame
  int  requests_sent = 0;
  bit  miso_quiet = 1'b0;
  int  miso_active = 0;
  int  miso_first_edge = 0;
  int  frame_edge = 0;

  always @(u_spi_regs.read_toggle or u_spi_regs.write_toggle) begin
    if (rst_core_n) begin
      requests_sent++;
    end
  end

  always @(spi_miso or miso_quiet) begin
    if (miso_quiet && spi_miso !== 1'b0) begin
      if (miso_active == 0) begin
        miso_first_edge = frame_edge;
      end
      miso_active++;
    end
  end

  // Drive a whole frame with a 20 ns rst_n pulse starting pulse_delay after
  // spi_cs_n falls. MISO must stay 0 throughout, and no request may leave the
  // port once rst_n is high again.
  task automatic spi_frame_cut(input logic [31:0] frame, input realtime pulse_delay, input string what);
    miso_active = 0;
    miso_first_edge = 0;
    frame_edge = 0;
    miso_quiet = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    fork
      begin
        #(pulse_delay);
        rst_n = 1'b0;
        #20ns;
        rst_n = 1'b1;
        requests_sent = 0;
      end
      begin
        #50ns;
        for (int edge_index = 0; edge_index < 32; edge_index++) begin
          spi_sclk = 1'b1;
          frame_edge = edge_index + 1;
          #(SPI_HALF_PERIOD);
          spi_sclk = 1'b0;
          spi_mosi = edge_index < 31 ? frame[30-edge_index] : 1'b0;
          #(SPI_HALF_PERIOD);
        end
      end
    join
    spi_cs_n = 1'b1;
    #100ns;
    miso_quiet = 1'b0;
    core_cycles(20);
    check(miso_active == 0, $sformatf("%s: MISO not 0 from edge %0d", what, miso_first_edge));
    check(requests_sent == 0, $sformatf("%s: %0d requests after rst_n", what, requests_sent));
  endtask

  task automatic pulse_event(ref logic event_signal);
    @(negedge clk_core);
    event_signal = 1'b1;
    @(negedge clk_core);
    event_signal = 1'b0;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    core_cycles(4);
  endtask

  function automatic logic [11:0] delay_pattern(input int entry);
    return 12'((entry * 12'h35B) ^ 12'hA5C);
  endfunction

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [15:0] value;

    $display("reset values");
    #30ns;
    check(laser_en === 1'b0 && irq === 1'b0 && spi_miso === 1'b0, "outputs not 0 in reset");
    rst_n = 1'b1;
    core_cycles(4);
    read_expect(ADDRESS_ID, 16'h5052, "ID");
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL");
    read_expect(ADDRESS_STATUS, 16'h0010, "STATUS");
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE");
    read_expect(ADDRESS_START_DELAY + 7'd21, 16'h0000, "START_DELAY 21");

    $display("register access");
    spi_write(ADDRESS_IRQ_ENABLE, 16'hFFFF);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0000);
    spi_write(ADDRESS_ID, 16'h1111);
    read_expect(ADDRESS_ID, 16'h5052, "ID after a write");
    read_expect(ADDRESS_FACET_CYCLES_LAST, 16'h1234, "FACET_CYCLES_LAST");
    read_expect(ADDRESS_FACET_CYCLES_MAX, 16'h1F00, "FACET_CYCLES_MAX");
    spi_write(7'h06, 16'hFFFF);
    read_expect(7'h06, 16'h0000, "unmapped 0x06");
    read_expect(7'h3F, 16'h0000, "unmapped 0x3F");

    $display("start delay table");
    for (int entry = 0; entry < FACETS * BEAMS; entry++) begin
      spi_write(ADDRESS_START_DELAY + 7'(entry), {4'hF, delay_pattern(entry)});
    end
    for (int entry = 0; entry < FACETS * BEAMS; entry += 5) begin
      read_expect(ADDRESS_START_DELAY + 7'(entry), {4'h0, delay_pattern(entry)}, $sformatf("START_DELAY %0d", entry));
    end
    for (int facet = 0; facet < FACETS; facet++) begin
      delay_table_facet = 4'(facet);
      #1ns;
      for (int beam = 0; beam < BEAMS; beam++) begin
        check(delay_table_data[beam*DELAY_BITS +: DELAY_BITS] === delay_pattern(4 * facet + beam),
              $sformatf("delay port facet %0d beam %0d", facet, beam));
      end
    end

    $display("status events and irq");
    pulse_event(underrun_event);
    pulse_event(overflow_event);
    pulse_event(facet_dropped_event);
    core_cycles(2);
    check(irq === 1'b0, "irq without an enable");
    read_expect(ADDRESS_STATUS, 16'h001E, "STATUS after events");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0004);
    core_cycles(2);
    check(irq === 1'b1, "irq with OVERFLOW enabled");
    spi_write(ADDRESS_STATUS, 16'h0004);
    core_cycles(2);
    check(irq === 1'b0, "irq after OVERFLOW cleared");
    read_expect(ADDRESS_STATUS, 16'h001A, "STATUS after clearing OVERFLOW");

    $display("clear and event in one cycle");
    fork
      spi_write(ADDRESS_STATUS, 16'h000F);
      begin
        @(negedge clk_core iff u_spi_regs.u_registers.status_write);
        overflow_event = 1'b1;
        @(negedge clk_core);
        overflow_event = 1'b0;
      end
    join
    read_expect(ADDRESS_STATUS, 16'h0014, "STATUS after a clear that met an event");
    core_cycles(2);
    check(irq === 1'b1, "irq after a clear that met an event");
    spi_write(ADDRESS_STATUS, 16'h0004);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0001);

    $display("laser enable");
    spi_write(ADDRESS_CONTROL, 16'h0001);
    #1ns;
    check(laser_en === 1'b1, "laser_en after LASER_ENABLE");
    read_expect(ADDRESS_STATUS, 16'h0030, "STATUS with the laser enabled");
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL with the laser enabled");

    $display("interlock opening without a clock");
    core_running = 1'b0;
    #20ns;
    interlock = 1'b0;
    #1ns;
    check(laser_en === 1'b0, "laser_en after the opening");
    check(laser_enable === 1'b0, "enable register after the opening");
    #100ns;
    interlock = 1'b1;
    #100ns;
    check(laser_en === 1'b0, "laser_en after the interlock closed");

    // Check the guard's record of the opening, since STATUS takes it through a
    // synchronizer and so only once the core clock runs again
    check(u_spi_regs.interlock_closed === 1'b0, "opening not held while the core clock is stopped");
    core_running = 1'b1;
    core_cycles(4);
    check(irq === 1'b1, "irq for INTERLOCK_OPENED");
    read_expect(ADDRESS_STATUS, 16'h0011, "STATUS after an opening");
    spi_write(ADDRESS_STATUS, 16'h0001);
    read_expect(ADDRESS_STATUS, 16'h0010, "STATUS after clearing INTERLOCK_OPENED");

    $display("short opening");
    spi_write(ADDRESS_CONTROL, 16'h0001);
    @(negedge clk_core);
    #1ns;
    interlock = 1'b0;
    #1.5ns;
    interlock = 1'b1;
    core_cycles(3);
    check(laser_enable === 1'b0, "enable register after a short opening");
    read_expect(ADDRESS_STATUS, 16'h0011, "STATUS after a short opening");
    spi_write(ADDRESS_STATUS, 16'h0001);

    $display("enable written while the interlock is open");
    interlock = 1'b0;
    spi_write(ADDRESS_CONTROL, 16'h0001);
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL written during an opening");
    check(laser_en === 1'b0, "laser_en written during an opening");
    fork
      spi_write(ADDRESS_CONTROL, 16'h0001);
      begin
        @(negedge clk_core iff u_spi_regs.u_registers.write_request);
        interlock = 1'b1;
      end
    join
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL written one clock after the closing");
    spi_write(ADDRESS_STATUS, 16'h0001);
    spi_write(ADDRESS_CONTROL, 16'h0001);
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL written after the release");
    core_cycles(2);
    check(irq === 1'b0, "irq after clearing INTERLOCK_OPENED");

    $display("soft resets");
    spi_write(ADDRESS_CONTROL, 16'h0003);
    core_cycles(20);
    check(vector_length == 16, $sformatf("vector reset lasted %0d cycles", vector_length));
    check(rst_vec_n === 1'b1, "rst_vec_n after the vector reset");
    check(laser_enable === 1'b1, "enable register after a soft reset write with bit 0 set");
    spi_write(ADDRESS_CONTROL, 16'h0004);
    core_cycles(20);
    check(raster_length == 16, $sformatf("raster reset lasted %0d cycles", raster_length));
    check(laser_enable === 1'b0, "enable register after a write of 0");
    fork
      spi_write(ADDRESS_CONTROL, 16'h0008);
      begin
        @(negedge rst_readout_core_n);
        #15ns;
        check(rst_pix_n === 1'b0, "rst_pix_n during the readout reset");
        @(posedge rst_readout_core_n);
        check(rst_pix_n === 1'b0, "rst_pix_n released with the core side");
        #25ns;
        check(rst_pix_n === 1'b1, "rst_pix_n two pixel clocks after the core side");
      end
    join
    core_cycles(20);
    check(readout_length == 16, $sformatf("readout reset lasted %0d cycles", readout_length));
    check(rst_vector_core_n && rst_raster_n && rst_readout_core_n, "a soft reset still asserted");

    // A read is answered within edges 9 to 15 only while the core clock is
    // faster than about 1.2 SPI clocks, and a frame lasts 32 SPI clocks, so
    // these cases need a slowed core clock and, for the restart, writes alone.
    $display("soft reset read back, slow clocks");
    core_half_period = 100ns;
    spi_half_period = 150ns;
    core_cycles(2);
    spi_write(ADDRESS_CONTROL, 16'h0002);
    read_expect(ADDRESS_CONTROL, 16'h0002, "CONTROL while the vector reset lasts");
    wait (rst_vector_core_n === 1'b1);
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL after the vector reset");

    $display("soft reset restart, slow core clock");
    core_half_period = 500ns;
    spi_half_period = SPI_HALF_PERIOD;
    core_cycles(2);
    spi_write(ADDRESS_CONTROL, 16'h0002);
    spi_write(ADDRESS_CONTROL, 16'h0002);
    wait (rst_vector_core_n === 1'b0);
    wait (rst_vector_core_n === 1'b1);
    core_cycles(2);
    check(vector_length == 16, $sformatf("restarted vector reset lasted %0d cycles after its last request", vector_length));
    check(vector_run_length > 16, $sformatf("restarted vector reset ran %0d cycles in all", vector_run_length));
    core_half_period = CORE_HALF_PERIOD;
    core_cycles(2);

    $display("aborted and long frames");
    spi_frame({1'b1, ADDRESS_IRQ_ENABLE, 8'h00, 16'h0002}, 31, 1'b0, value);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0001, "IRQ_ENABLE after an aborted write");
    spi_frame({1'b0, ADDRESS_ID, 8'h00, 16'h0000}, 12, 1'b1, value);
    read_expect(ADDRESS_FACET_CYCLES_LAST, 16'h1234, "read after an aborted read");
    spi_frame({1'b1, ADDRESS_IRQ_ENABLE, 8'h00, 16'h0008}, 40, 1'b0, value);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0008, "IRQ_ENABLE after a long frame");
    spi_frame({1'b0, ADDRESS_ID, 8'h00, 16'h0000}, 40, 1'b1, value);
    expect_value(value, 16'h5052, "ID in a long frame");

    $display("access while the core is in reset");
    core_running = 1'b0;
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    check(laser_en === 1'b0 && irq === 1'b0, "outputs in reset");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0003);
    spi_write(ADDRESS_START_DELAY + 7'd9, 16'h0123);
    read_expect(ADDRESS_ID, 16'h0000, "ID while the core is in reset");
    core_running = 1'b1;
    core_cycles(4);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE written in reset");
    read_expect(ADDRESS_START_DELAY + 7'd9, 16'h0000, "START_DELAY written in reset");

    $display("first frame right after reset");
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    spi_write(ADDRESS_START_DELAY + 7'd63, 16'h0ABC);
    read_expect(ADDRESS_START_DELAY + 7'd63, 16'h0ABC, "START_DELAY written at the least lead");
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    read_expect(ADDRESS_ID, 16'h5052, "ID read at the least lead");

    // Swap the order of the two changes in the time step, which must not matter
    rst_n = 1'b0;
    #40ns;
    spi_cs_n = 1'b0;
    rst_n = 1'b1;
    spi_write(ADDRESS_START_DELAY + 7'd62, 16'h0DEF);
    read_expect(ADDRESS_START_DELAY + 7'd62, 16'h0DEF, "START_DELAY written as rst_n rises");

    $display("rst_n inside a read frame");
    for (int index = 0; index < 8; index++) begin
      int cut_edge;
      int offset;
      cut_edge = index < 4 ? CUT_EDGES[index] : $urandom_range(15, 1);
      offset = $urandom_range(75, 5);
      $display("  rst_n %0d ns after edge %0d", offset, cut_edge);
      spi_frame_cut(32'h0000_0000, 50ns + (cut_edge - 1) * 100ns + offset * 1ns,
                    $sformatf("read cut after edge %0d", cut_edge));
      read_expect(ADDRESS_ID, 16'h5052, $sformatf("ID after a read cut after edge %0d", cut_edge));
    end

    $display("rst_n before edge 1 of a write frame");
    for (int index = 0; index < 8; index++) begin
      int offset;
      offset = index == 0 ? 1 : index == 1 ? 20 : $urandom_range(20, 1);
      $display("  rst_n %0d ns after spi_cs_n falls", offset);
      spi_frame_cut(32'hC900_0124, offset * 1ns, $sformatf("write cut %0d ns after chip select", offset));
      read_expect(ADDRESS_START_DELAY + 7'd9, 16'h0000, $sformatf("START_DELAY 9 after a write cut %0d ns after chip select", offset));
    end

    $display("truncated frame after a cut frame");
    spi_frame({1'b1, ADDRESS_IRQ_ENABLE, 8'h00, 16'h0002}, 31, 1'b0, value);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after a truncated write");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0002);
    read_expect(ADDRESS_IRQ_ENABLE, 16'h0002, "IRQ_ENABLE after a cut frame");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0000);

    $display("test mode");
    spi_write(ADDRESS_CONTROL, 16'h0003);
    core_cycles(4);
    test_mode = 1'b1;
    #1ns;
    check(rst_vector_core_n === 1'b1, "vector reset held off in test mode");
    check(laser_en === 1'b0, "laser_en in test mode");
    interlock = 1'b0;
    core_cycles(4);
    check(laser_enable === 1'b1, "enable register cleared in test mode");
    check(rst_core_n === 1'b1, "core reset in test mode");
    rst_n = 1'b0;
    #1ns;
    check(rst_core_n === 1'b0 && rst_vec_n === 1'b0 && rst_pix_n === 1'b0, "rst_n not passed through in test mode");
    rst_n = 1'b1;
    #1ns;
    check(rst_core_n === 1'b1 && rst_vec_n === 1'b1 && rst_pix_n === 1'b1, "rst_n release not passed through in test mode");
    interlock = 1'b1;
    test_mode = 1'b0;
    core_cycles(4);

    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "spi_regs unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
