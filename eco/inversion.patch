diff -ruN a/rtl/image_polarity.sv b/rtl/image_polarity.sv
--- a/rtl/image_polarity.sv
+++ b/rtl/image_polarity.sv
@@ -0,0 +1,67 @@
+// Image polarity per beam
+
+module image_polarity
+  import placid_rip_pkg::*;
+(
+  input  logic                 clk_core,
+  input  logic                 rst_core_n,
+
+  // register file
+  input  logic [6:0]           register_address,
+  input  logic                 register_write,
+  input  logic                 register_read,
+  input  logic [3:0]           register_data,
+  output logic [3:0]           polarity_read,
+
+  // span fill
+  input  logic                 fill_line_valid,
+  input  logic                 fill_line_ready,
+  input  logic [1:0]           fill_line_beam,
+  input  logic [1:0]           lb_write_beam,
+  input  logic [WORD_BITS-1:0] lb_write_data,
+  output logic [WORD_BITS-1:0] lb_write_image
+);
+
+  localparam logic [6:0] ADDRESS_POLARITY = 7'h06;
+
+  // Keep the register bits through every soft reset and interlock
+  // opening, so that only the chip reset turns a beam back to positive.
+  logic       polarity_select;
+  logic [3:0] polarity;
+
+  assign polarity_select = register_address == ADDRESS_POLARITY;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      polarity <= '0;
+    end else if (register_write && polarity_select) begin
+      polarity <= register_data;
+    end
+  end
+
+  // The term is zero outside a read of POLARITY, where the other
+  // registers' read data is zero, so the file can OR it in.
+  assign polarity_read = (register_read && polarity_select) ? polarity : 4'b0000;
+
+  // Copy the bits when the span fill takes line 0 of a facet, so that
+  // all four lines of a facet use the same bits
+  logic       facet_start;
+  logic [3:0] facet_polarity;
+
+  assign facet_start = fill_line_valid && fill_line_ready && fill_line_beam == 2'd0;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      facet_polarity <= '0;
+    end else if (facet_start) begin
+      facet_polarity <= polarity;
+    end
+  end
+
+  // invert the words of the beam being written
+  logic invert;
+
+  assign invert = facet_polarity[lb_write_beam];
+  assign lb_write_image = lb_write_data ^ {WORD_BITS{invert}};
+
+endmodule
diff -ruN a/rtl/placid_rip.sv b/rtl/placid_rip.sv
--- a/rtl/placid_rip.sv
+++ b/rtl/placid_rip.sv
@@ -610,6 +610,30 @@
     .fill_line_done(fill_line_done)
   );
 
+  // Image polarity
+  logic [6:0]           register_address;
+  logic                 register_write;
+  logic                 register_read;
+  logic [3:0]           register_data;
+  logic [3:0]           polarity_read;
+  logic [WORD_BITS-1:0] lb_write_image;
+
+  image_polarity u_image_polarity (
+    .clk_core(p2c_clk_core),
+    .rst_core_n(rst_core_n),
+    .register_address(register_address),
+    .register_write(register_write),
+    .register_read(register_read),
+    .register_data(register_data),
+    .polarity_read(polarity_read),
+    .fill_line_valid(fill_line_valid),
+    .fill_line_ready(fill_line_ready),
+    .fill_line_beam(fill_line_beam),
+    .lb_write_beam(lb_write_beam),
+    .lb_write_data(lb_write_data),
+    .lb_write_image(lb_write_image)
+  );
+
   // Line reader and line buffers
   logic [BEAMS-1:0]                lb_enable;
   logic [BEAMS-1:0]                lb_write;
@@ -631,7 +655,7 @@
     .lb_write_ready(lb_write_ready),
     .lb_write_beam(lb_write_beam),
     .lb_write_word(lb_write_word),
-    .lb_write_data(lb_write_data),
+    .lb_write_data(lb_write_image),
     .lb_slot_free(lb_slot_free),
     .lb_enable(lb_enable),
     .lb_write(lb_write),
@@ -750,7 +774,12 @@
     .facet_cycles_last(facet_cycles_last),
     .facet_cycles_max(facet_cycles_max),
     .delay_table_facet(delay_table_facet),
-    .delay_table_data(delay_table_data)
+    .delay_table_data(delay_table_data),
+    .register_address(register_address),
+    .register_write(register_write),
+    .register_read(register_read),
+    .register_data(register_data),
+    .polarity_read(polarity_read)
   );
 
   // Laser enable
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,7 +33,13 @@
   input  logic [15:0]             facet_cycles_max,
 
   input  logic [3:0]              delay_table_facet,
-  output logic [BEAMS*DELAY_BITS-1:0] delay_table_data
+  output logic [BEAMS*DELAY_BITS-1:0] delay_table_data,
+
+  output logic [6:0]              register_address,
+  output logic                    register_write,
+  output logic                    register_read,
+  output logic [3:0]              register_data,
+  input  logic [3:0]              polarity_read
 );
 
   localparam logic [6:0] ADDRESS_ID = 7'h00;
@@ -101,6 +107,12 @@
     end
   end
 
+  // Share the request with the polarity register
+  assign register_address = address;
+  assign register_write = write_strobe;
+  assign register_read = read_strobe;
+  assign register_data = data[3:0];
+
   // Decode writes
   logic control_write;
   logic status_write;
@@ -245,7 +257,7 @@
       read_data <= '0;
       read_ack_toggle <= 1'b0;
     end else if (read_strobe) begin
-      read_data <= read_value;
+      read_data <= read_value | 16'(polarity_read);
       read_ack_toggle <= read_seen;
     end
   end
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -32,7 +32,13 @@
   input  logic [15:0]                 facet_cycles_max,
 
   input  logic [3:0]                  delay_table_facet,
-  output logic [BEAMS*DELAY_BITS-1:0] delay_table_data
+  output logic [BEAMS*DELAY_BITS-1:0] delay_table_data,
+
+  output logic [6:0]                  register_address,
+  output logic                        register_write,
+  output logic                        register_read,
+  output logic [3:0]                  register_data,
+  input  logic [3:0]                  polarity_read
 );
 
   logic        write_toggle;
@@ -95,7 +101,12 @@
     .facet_cycles_last(facet_cycles_last),
     .facet_cycles_max(facet_cycles_max),
     .delay_table_facet(delay_table_facet),
-    .delay_table_data(delay_table_data)
+    .delay_table_data(delay_table_data),
+    .register_address(register_address),
+    .register_write(register_write),
+    .register_read(register_read),
+    .register_data(register_data),
+    .polarity_read(polarity_read)
   );
 
 endmodule
