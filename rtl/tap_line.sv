// Tap line

module tap_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        clear,
  input  logic [95:0] x_in,
  output logic [95:0] col0,
  output logic [95:0] col1,
  output logic [95:0] col2
);

  logic gclk;

  clock_gate u_cg_tap (.clk(clk), .enable(shift), .scan_en(scan_en), .gclk(gclk));

  // Shift one sample in, clearing the history at the start of a pass
  always_ff @(posedge gclk) begin
    col0 <= x_in;
    col1 <= clear ? 96'd0 : col0;
    col2 <= clear ? 96'd0 : col1;
  end

endmodule
