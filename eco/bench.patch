diff -ruN a/tb/placid_rip_tb.sv b/tb/placid_rip_tb.sv
--- a/tb/placid_rip_tb.sv
+++ b/tb/placid_rip_tb.sv
@@ -11,6 +11,7 @@
   localparam int IRQ_ENABLE = 'h03;
   localparam int FACET_CYCLES_LAST = 'h04;
   localparam int FACET_CYCLES_MAX = 'h05;
+  localparam int POLARITY = 'h06;
   localparam int START_DELAY = 'h40;
 
   localparam int ID_VALUE = 'h5052;
@@ -185,6 +186,8 @@
   bit          enable_model = 1'b0;
   logic [3:0]  irq_enable_model = '0;
   logic [11:0] delay_table [64];
+  logic [3:0]  polarity_model = '0;
+  logic [3:0]  facet_inversion [int];
   realtime     interlock_rise_time = 0;
 
   // readout model
@@ -210,6 +213,7 @@
   longint      line_first;
   longint      line_last;
   int          line_words [4];
+  logic [3:0]  line_inversion;
   int          exposures_done = 0;
   int          blanks_done = 0;
   int          extra_most = -1;
@@ -239,6 +243,8 @@
     st_dropped = 1'b0;
     enable_model = 1'b0;
     irq_enable_model = '0;
+    polarity_model = '0;
+    facet_inversion.delete();
     for (int entry = 0; entry < 64; entry++) begin
       delay_table[entry] = '0;
     end
@@ -451,6 +457,8 @@
       if (data[3]) st_dropped = 1'b0;
     end else if (address == IRQ_ENABLE) begin
       irq_enable_model = data[3:0];
+    end else if (address == POLARITY) begin
+      polarity_model = data[3:0];
     end else if (address >= START_DELAY && address < START_DELAY + 64) begin
       if ($realtime - last_sos_time < 1000.0) begin
         fail("bench: a start delay write lands within 1 us of an SOS or index");
@@ -671,9 +679,10 @@
     for (int b = 0; b < 4; b++) begin
       line_words[b] = words_base(line_tag) + 256 * b;
     end
+    line_inversion = facet_inversion.exists(line_tag) ? facet_inversion[line_tag] : 4'b0000;
     line_active = 1'b1;
-    note($sformatf("SOS of facet %0d: data facet %0d starts, delays %0d %0d %0d %0d", line_facet, line_tag,
-                   line_delay[0], line_delay[1], line_delay[2], line_delay[3]));
+    note($sformatf("SOS of facet %0d: data facet %0d starts, delays %0d %0d %0d %0d, inverted beams %b", line_facet,
+                   line_tag, line_delay[0], line_delay[1], line_delay[2], line_delay[3], line_inversion));
   endfunction
 
   function automatic void record_extra(input int extra);
@@ -717,7 +726,7 @@
           position = k - line_start[b];
           if (position >= 0 && position < LINE_CLOCKS) begin
             expect_valid = 1'b1;
-            word = cases[line_words[b] + int'(position / 32)];
+            word = cases[line_words[b] + int'(position / 32)] ^ {64{line_inversion[b]}};
             expect_data[2 * b +: 2] = word[2 * (position % 32) +: 2];
           end
         end
@@ -747,7 +756,7 @@
                      line_first == line_start[1] ? line_delay[1] : line_first == line_start[2] ? line_delay[2] :
                      line_delay[3]));
         for (int b = 0; b < 4; b++) begin
-          word = cases[line_words[b]];
+          word = cases[line_words[b]] ^ {64{line_inversion[b]}};
           if (word[1:0] != 2'b00) begin
             record_extra(int'(line_start[b] - line_e0) - line_delay[b]);
           end
@@ -972,7 +981,7 @@
     end
   endtask
 
-  task automatic test_workload();
+  task automatic test_workload(input logic [3:0] inversion = 4'b0000);
     int facets = 6;
     int value;
     int most = 0;
@@ -982,6 +991,13 @@
     start_up();
     spi_write(IRQ_ENABLE, 'hf);
     spi_write(CONTROL, 'h1);
+    if (inversion != 4'b0000) begin
+      spi_write(POLARITY, inversion);
+      for (int id = 0; id < facets; id++) begin
+        facet_inversion[id] = inversion;
+      end
+      note($sformatf("beams %b inverted for the whole workload", inversion));
+    end
     for (int facet = 0; facet < 3; facet++) begin
       program_random_delays(facet, 120);
     end
@@ -1025,6 +1041,7 @@
     wait_exposures(facets);
     check_exposed("0 1 2 3 4 5");
     check_status("after the workload");
+    spi_expect(POLARITY, int'(polarity_model), "POLARITY after the workload");
 
     spi_read(FACET_CYCLES_MAX, value);
     $display("FIGURE facet_cycles %0d", value);
@@ -1520,6 +1537,12 @@
     int event_edges;
     start_up();
     spi_write(IRQ_ENABLE, 'h2);
+
+    // invert every beam, so that blanked pixels must stay off in the negative polarity too
+    spi_write(POLARITY, 'hf);
+    for (int id = 0; id < 16; id++) begin
+      facet_inversion[id] = 4'hf;
+    end
     program_delays(2, 3, 50, 9, 120);
     program_delays(4, 77, 0, 31, 2);
     period = sos_period();
@@ -1699,7 +1722,12 @@
     spi_expect(FACET_CYCLES_MAX, 0, "FACET_CYCLES_MAX after a write");
     spi_write(FACET_CYCLES_LAST, 'h1234);
     spi_expect(FACET_CYCLES_LAST, 0, "FACET_CYCLES_LAST after a write");
-    for (int address = 6; address < START_DELAY; address += 13) begin
+    spi_write(POLARITY, 'hfff5);
+    spi_expect(POLARITY, 'h0005, "POLARITY upper bits");
+    spi_write(CONTROL, 'h000e);
+    spi_expect(POLARITY, 'h0005, "POLARITY after the soft resets");
+    spi_write(POLARITY, 'h0000);
+    for (int address = 7; address < START_DELAY; address += 13) begin
       spi_write(address, 'hffff);
       spi_expect(address, 0, "unmapped register");
     end
@@ -1766,18 +1794,229 @@
     check_status("after the register tests");
   endtask
 
-  // run selection
-  real watchdog_us = 1000.0;
+  // a polarity write in mid-facet reaches the next facet alone
+  task automatic test_polarity_facet();
+    longint period;
+    longint e0;
+    int value;
+    realtime edge32;
+    start_up();
+    program_random_delays(0, 60);
+    spi_write(POLARITY, 'b0011);
+    facet_inversion[14] = 4'b0011;
+    facet_inversion[2] = 4'b0011;
+    facet_inversion[3] = 4'b1100;
+    push_end(-1);
+    push_facet(14);
+    wait_vec_drained();
+    #(30000.0);
+
+    // Land edge 32 of the write 3,000 core cycles after the full facet closes. Its line 0 is taken by then,
+    // and its line 3 is still to come.
+    push_facet(2);
+    wait_vec_drained();
+    edge32 = last_end_time + 3000.0 * core_period;
+    wait_time(edge32 - 60.0 - 31.0 * SPI_PERIOD);
+    spi_write_async(POLARITY, 'b1100);
+    note($sformatf("POLARITY written %0.0f core cycles after full facet 2 closed",
+                   (spi_edge32_time - last_end_time) / core_period));
+    spi_idle();
+    spi_expect(POLARITY, 'hc, "POLARITY after a write in mid-facet");
+    wait_time(last_end_time + 8192.0 * core_period + 2000.0);
+    spi_read(FACET_CYCLES_LAST, value);
+    note($sformatf("full facet 2 rasterized in %0d core cycles", value));
+    if (value < 3100 || value > 8192) begin
+      fail($sformatf("bench: facet 2 took %0d core cycles, so the write did not land inside it", value));
+    end
+    push_facet(3);
+    wait_vec_drained();
+
+    // expose all three
+    period = sos_period();
+    e0 = pix_edges + 200;
+    index_at(e0 - 100);
+    sos_at(e0);
+    sos_at(e0 + period);
+    sos_at(e0 + 2 * period);
+    wait_exposures(3);
+    check_exposed("14 2 3");
+    check_status("after a polarity write in mid-facet");
+  endtask
+
+  // CONTROL writes that recover the chip keep the polarity, which only rst_n clears
+  task automatic test_polarity_recovery();
+    longint period;
+    longint e0;
+    start_up();
+    spi_write(IRQ_ENABLE, 'h8);
+    spi_write(CONTROL, 'h1);
+    spi_write(POLARITY, 'b1010);
+    program_random_delays(0, 60);
+    program_random_delays(1, 60);
+    facet_inversion[7] = 4'b1010;
+    facet_inversion[8] = 4'b1010;
+    facet_inversion[9] = 4'b1010;
+    facet_inversion[10] = 4'b0000;
+    push_end(-1);
+    push_facet(7);
+    push_records(15, 0, 20);
+    wait_vec_drained();
+
+    // vector reset with the laser kept on, dropping the open facet
+    spi_write(CONTROL, 'h3);
+    spi_idle();
+    spi_expect(POLARITY, 'ha, "POLARITY after CONTROL 0x0003");
+    check_status("after CONTROL 0x0003");
+    spi_write(STATUS, 'h8);
+    push_end(-1);
+    push_facet(8);
+    wait_vec_drained();
+    #(30000.0);
+
+    // raster reset with both facets complete in the line buffers
+    spi_write(CONTROL, 'h5);
+    spi_idle();
+    spi_expect(POLARITY, 'ha, "POLARITY after CONTROL 0x0005");
+    period = sos_period();
+    e0 = pix_edges + 200;
+    index_at(e0 - 100);
+    sos_at(e0);
+    sos_at(e0 + period);
+    wait_exposures(2);
+
+    // readout reset, then a facet after index
+    spi_write(CONTROL, 'h9);
+    spi_idle();
+    spi_expect(POLARITY, 'ha, "POLARITY after CONTROL 0x0009");
+    spi_expect(CONTROL, 'h1, "CONTROL after the recovery writes");
+    push_facet(9);
+    wait_vec_drained();
+    #(30000.0);
+    index_at(pix_edges + 10);
+    sos_at(pix_edges + 100);
+    wait_exposures(3);
+
+    // rst_n alone clears the polarity
+    chip_reset(random_ns(20.0, 60.0));
+    #(300.0);
+    wait_vec_ready(2000.0);
+    spi_expect(POLARITY, 0, "POLARITY after rst_n");
+    push_end(-1);
+    push_facet(10);
+    wait_vec_drained();
+    #(30000.0);
+    index_at(pix_edges + 10);
+    sos_at(pix_edges + 100);
+    wait_exposures(4);
+    check_exposed("7 8 9 10");
+    check_status("after the recovery writes");
+  endtask
+
+  // an interlock opening and the enable written again keep the polarity
+  task automatic test_polarity_interlock();
+    longint e0;
+    start_up();
+    spi_write(IRQ_ENABLE, 'h1);
+    spi_write(CONTROL, 'h1);
+    spi_write(POLARITY, 'b0110);
+    program_random_delays(0, 100);
+    program_random_delays(1, 100);
+    facet_inversion[14] = 4'b0110;
+    facet_inversion[15] = 4'b0110;
+    facet_inversion[7] = 4'b0110;
+    push_end(-1);
+    push_facet(14);
+    push_facet(15);
+    wait_vec_drained();
+    #(30000.0);
+    e0 = pix_edges + 200;
+    index_at(e0 - 100);
+    sos_at(e0);
+
+    // a short opening in mid-line, then the enable written again
+    wait_pix(e0 + 3000);
+    open_interlock(random_ns(1.0, 5.0));
+    #(100.0);
+    check_status("after an opening with inversion on");
+    spi_write(CONTROL, 'h1);
+    spi_write(STATUS, 'h1);
+    #(50.0);
+    if (laser_en !== 1'b1) begin
+      fail("laser_en low after LASER_ENABLE is written again");
+    end
+    spi_expect(POLARITY, 'h6, "POLARITY after an interlock opening");
+
+    // a facet closed after the opening
+    push_facet(7);
+    wait_vec_drained();
+    while (line_active || line_pending) @(negedge pix_clk);
+    sos_at(pix_edges + 20);
+    while (exposures_done < 2) @(negedge pix_clk);
+    sos_at(pix_edges + 20);
+    wait_exposures(3);
+    check_exposed("14 15 7");
+    check_status("after the interlock opening with inversion on");
+  endtask
+
+  // Start the next test of a run afresh. The test's own power-up reset raises test_mode, which forwards clk_core on
+  // pix_clk_out, so stop checking until that reset has acted.
+  task automatic next_test();
+    checking = 1'b0;
+    flush_vec_queue();
+    vec_gap_percent = 0;
+    pix_period = 10.0;
+    core_run = 1'b1;
+    exposures_done = 0;
+    blanks_done = 0;
+    sos_sent = 0;
+    exposed_tags.delete();
+    facet_inversion.delete();
+    #(1000.0);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "sos_phase": test_sos_phase();
+      "delays": test_delays();
+      "reset_vector": test_reset_vector();
+      "reset_raster": test_reset_raster();
+      "reset_readout": test_reset_readout();
+      "reset_chip": test_reset_chip();
+      "reset_min": test_reset_min();
+      "overflow": test_overflow();
+      "underrun": test_underrun();
+      "interlock": test_interlock();
+      "spi_lead": test_spi_lead();
+      "polarity_workload": test_workload(4'b0101);
+      "polarity_facet": test_polarity_facet();
+      "polarity_recovery": test_polarity_recovery();
+      "polarity_interlock": test_polarity_interlock();
+      default: fail($sformatf("no run named %s", name));
+    endcase
+  endtask
+
+  // run selection: one test, or several joined by + that run one after another
+  real watchdog_us = 0.0;
+  string tests[$];
 
   initial begin
+    int first;
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
+    first = 0;
+    for (int at = 0; at <= test.len(); at++) begin
+      if (at == test.len() || test[at] == "+") begin
+        tests.push_back(test.substr(first, at - 1));
+        first = at + 1;
+      end
+    end
     // allow for the delays run's two slow lines
-    if (test == "delays") begin
-      watchdog_us = 3000.0;
+    foreach (tests[n]) begin
+      watchdog_us += tests[n] == "delays" ? 3000.0 : 1000.0;
     end
     random_state ^= seed * 32'h9e37_79b9;
     void'(random32());
@@ -1792,21 +2031,13 @@
       drive_vec_strobe();
     join_none
 
-    case (test)
-      "workload": test_workload();
-      "sos_phase": test_sos_phase();
-      "delays": test_delays();
-      "reset_vector": test_reset_vector();
-      "reset_raster": test_reset_raster();
-      "reset_readout": test_reset_readout();
-      "reset_chip": test_reset_chip();
-      "reset_min": test_reset_min();
-      "overflow": test_overflow();
-      "underrun": test_underrun();
-      "interlock": test_interlock();
-      "spi_lead": test_spi_lead();
-      default: fail($sformatf("no run named %s", test));
-    endcase
+    foreach (tests[n]) begin
+      if (n != 0) begin
+        next_test();
+        note($sformatf("test %s follows", tests[n]));
+      end
+      run_test(tests[n]);
+    end
     finish_run();
   end
 
