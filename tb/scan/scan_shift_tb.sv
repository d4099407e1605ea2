// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 9;
  localparam int RingChain = 8;
  localparam int Margin = 16;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        cap1_valid;
  logic [23:0] cap1_data;
  logic        cap2_valid;
  logic [23:0] cap2_data;
  logic        cap3_valid;
  logic [23:0] cap3_data;
  logic        res_valid;
  logic [95:0] res_data;
  logic        ring_out;

  cma_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .ring_rst_n (1'b1),
    .ring_in    (1'b0),
    .ring_shift (1'b0),
    .ring_load  (1'b0),
    .ring_out   (ring_out),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clocks, 20 MHz in both domains
  // The ring clock runs a quarter period behind, so the two domains never
  // share an edge.
  always #25ns clk = ~clk;
  initial begin
    #12.5ns;
    forever #25ns ring_clk = ~ring_clk;
  end

  int expected [Chains];
  string domain [Chains];
  int longest;
  int cycles;
  int injected;

  // Read the stitch report
  // Each line is "scan_in[BIT] DOMAIN LENGTH" after a comment line.
  task automatic read_chains(string path);
    int file;
    string line;
    int bit_index;
    string clock_name;
    int length;
    bit seen [Chains];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open the stitch report %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "scan_in[%d] %s %d", bit_index, clock_name, length) != 3) begin
        $fatal(1, "FAIL unparsed line in %s: %s", path, line);
      end
      if (bit_index < 0 || bit_index >= Chains || seen[bit_index]) begin
        $fatal(1, "FAIL chain %0d is out of range or listed twice in %s", bit_index, path);
      end
      seen[bit_index] = 1'b1;
      expected[bit_index] = length;
      domain[bit_index] = clock_name;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) $fatal(1, "FAIL chain %0d is missing from %s", chain, path);
      if (domain[chain] != (chain == RingChain ? "ring_clk" : "clk")) begin
        $fatal(1, "FAIL chain %0d is on %s in %s", chain, domain[chain], path);
      end
    end
  endtask

  // Stimulus bit of a cycle, the same on every chain
  // Zeros flush the chain, then come a walking one, alternating bits, pairs
  // and a pseudo-random run, each longer than the longest chain, and a final
  // flush that brings the tail of the stream out.
  bit random_bits [];

  function automatic bit stimulus(int cycle);
    int span = longest + Margin;
    if (cycle < span) return 1'b0;
    if (cycle == span) return 1'b1;
    if (cycle < 2 * span + Margin) return 1'b0;
    cycle -= 2 * span + Margin;
    if (cycle < span) return cycle[0];
    cycle -= span;
    if (cycle < span) return cycle[1];
    cycle -= span;
    if (cycle < span) return random_bits[cycle];
    return 1'b0;
  endfunction

  // Shift one chain and compare what leaves it
  // The bit driven before rising edge k reaches scan_out after edge k + L - 1
  // in a chain of L flip-flops.
  int measured [Chains];
  int compared [Chains];
  int errors [Chains];
  bit done [Chains];

  task automatic shift_chain(int chain);
    int length = expected[chain];
    bit history [] = new[cycles];
    logic sampled;
    measured[chain] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      history[cycle] = stimulus(cycle);
      scan_in[chain] = history[cycle];
      if (chain == RingChain) @(posedge ring_clk); else @(posedge clk);
      if (chain == RingChain) @(negedge ring_clk); else @(negedge clk);
      sampled = scan_out[chain];
      if (measured[chain] < 0 && cycle >= injected && sampled === 1'b1) begin
        measured[chain] = cycle - injected + 1;
      end
      if (cycle >= length - 1) begin
        compared[chain]++;
        if (sampled !== history[cycle - length + 1]) begin
          errors[chain]++;
          if (errors[chain] <= 5) begin
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, sampled, history[cycle - length + 1]);
          end
        end
      end
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    string path;
    int failures;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no stitch report given (+chains=FILE)");
    read_chains(path);
    longest = 0;
    foreach (expected[chain]) longest = expected[chain] > longest ? expected[chain] : longest;
    injected = longest + Margin;
    cycles = 2 * (longest + Margin) + Margin + 4 * (longest + Margin);
    random_bits = new[longest + Margin];
    foreach (random_bits[index]) random_bits[index] = $urandom;
    $timeformat(-9, 1, " ns", 0);
    $display("checking %0d chains, longest %0d, over %0d shift cycles", Chains, longest, cycles);

    for (int chain = 0; chain < Chains; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end

    // Report progress until every chain is done
    for (int cycle = 0; ; cycle += 500) begin
      repeat (500) @(posedge clk);
      if (done.and()) break;
      $display("shifted %0d of %0d cycles", cycle + 500, cycles);
    end
    wait (done.and());

    // Report each chain
    failures = 0;
    $display("chain    domain  stitched  measured  compared  errors");
    foreach (expected[chain]) begin
      $display("%5d  %8s  %8d  %8d  %8d  %6d", chain, domain[chain], expected[chain], measured[chain],
               compared[chain], errors[chain]);
      if (measured[chain] != expected[chain] || errors[chain] != 0 || compared[chain] == 0) failures++;
    end
    if (failures) begin
      $error("FAIL %0d of %0d chains lost or changed bits", failures, Chains);
    end else begin
      $display("PASS all %0d chains shift every bit", Chains);
    end
    $finish;
  end

endmodule
