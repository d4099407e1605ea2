// Reset and unknown-output bench

`timescale 1ns/10ps

module reset_x_tb;

  localparam int SettleCycles = 600;
  localparam int AloneCycles = 200;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        clocks_on = 1'b0;

  logic        cap1_valid;
  logic [23:0] cap1_data;
  logic        cap2_valid;
  logic [23:0] cap2_data;
  logic        cap3_valid;
  logic [23:0] cap3_data;
  logic        res_valid;
  logic [95:0] res_data;
  logic        ring_out;
  logic [8:0]  scan_out;

  // Inputs idle in functional mode
  cma_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_strobe  (1'b0),
    .in_sample  (96'd0),
    .cap1_valid (cap1_valid),
    .cap1_data  (cap1_data),
    .cap2_valid (cap2_valid),
    .cap2_data  (cap2_data),
    .cap3_valid (cap3_valid),
    .cap3_data  (cap3_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (1'b0),
    .ring_shift (1'b0),
    .ring_load  (1'b0),
    .ring_out   (ring_out),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // Core clock at 137.5 MHz and ring clock at 20 MHz, held low until started
  always #3.636ns clk = clocks_on ? ~clk : 1'b0;
  always #25ns ring_clk = clocks_on ? ~ring_clk : 1'b0;

  localparam int Outputs = 6;
  string names [Outputs] = '{"cap1_valid", "cap2_valid", "cap3_valid", "res_valid", "ring_out", "scan_out"};
  int samples [Outputs];
  int unknown [Outputs];
  bit checking = 1'b0;

  // Sample every control output and count unknown values
  task automatic sample(string where);
    bit flags [Outputs];
    flags = '{$isunknown(cap1_valid), $isunknown(cap2_valid), $isunknown(cap3_valid), $isunknown(res_valid),
              $isunknown(ring_out), $isunknown(scan_out)};
    for (int index = 0; index < Outputs; index++) begin
      samples[index]++;
      if (flags[index]) begin
        unknown[index]++;
        if (unknown[index] <= 3) $display("%s is unknown at %0t (%s)", names[index], $time, where);
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(negedge ring_clk) if (checking) sample("ring_clk");

  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 0);

    // Assert both resets with the clocks stopped
    // Sample before any clock edge, so that a register without reset shows
    // as unknown instead of loading a known value from its reset logic.
    $display("asserting both resets");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #5ns;
    checking = 1'b1;
    sample("both resets asserted, clocks stopped");

    // Run the clocks in reset, then release each reset on its own clock
    clocks_on = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    $display("both resets released at %0t", $time);
    for (int cycle = 0; cycle < SettleCycles; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("ran %0d of %0d cycles after the release", cycle + 100, SettleCycles);
    end

    // Reset the core alone
    @(negedge clk) rst_n = 1'b0;
    $display("core reset asserted at %0t", $time);
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (AloneCycles) @(posedge clk);

    // Reset the ring alone
    @(negedge ring_clk) ring_rst_n = 1'b0;
    $display("ring reset asserted at %0t", $time);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (AloneCycles) @(posedge clk);
    checking = 1'b0;

    // Report each output
    failures = 0;
    $display("    output  samples  unknown");
    for (int index = 0; index < Outputs; index++) begin
      $display("%10s  %7d  %7d", names[index], samples[index], unknown[index]);
      if (unknown[index] != 0 || samples[index] == 0) failures++;
    end
    if (failures) begin
      $error("FAIL %0d of %0d control outputs were unknown after reset", failures, Outputs);
    end else begin
      $display("PASS no control output was unknown after reset");
    end
    $finish;
  end

endmodule
