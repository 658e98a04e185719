// Set-clear scan flip-flop for Verilator

// The kit model's timing-check nets stay undriven under Verilator, so that
// model never clocks. This one takes its place in the project's own benches.
// A set wins over a clear, as in the kit's Liberty.
module sg13g2_sdfbbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic SET_B,
  input  logic RESET_B
);

  // Start once at time 0, since a set or clear held from the start makes no edge
  bit powered = 1'b0;

  initial powered = 1'b1;

  always @(posedge CLK or negedge SET_B or negedge RESET_B or posedge powered) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else if (!RESET_B) begin
      Q <= 1'b0;
    end else if (powered) begin
      Q <= SCE ? SCD : D;
    end
  end

  assign Q_N = !Q;

endmodule
