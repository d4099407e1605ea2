// Sklansky prefix adder, 32 bits

module prefix_add32 (
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  logic [5:0][31:0] gen;
  logic [4:0][31:0] prop;

  // Form bit generate and propagate
  assign gen[0] = x & y;
  assign prop[0] = x ^ y;

  // Combine spans of 2, 4, 8, 16 and 32 bits
  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam int unsigned LOW = ((bit_index >> level) << level) - 1;
      if ((bit_index >> level) % 2 == 1) begin : g_join
        assign gen[level+1][bit_index] = gen[level][bit_index] | (prop[level][bit_index] & gen[level][LOW]);
      end
      else begin : g_pass
        assign gen[level+1][bit_index] = gen[level][bit_index];
      end
      if (level < 4 && (bit_index >> level) % 2 == 1) begin : g_join_prop
        assign prop[level+1][bit_index] = prop[level][bit_index] & prop[level][LOW];
      end
      else if (level < 4) begin : g_pass_prop
        assign prop[level+1][bit_index] = prop[level][bit_index];
      end
    end
  end

  // Add the carries into the half sums
  assign sum = prop[0] ^ {gen[5][30:0], 1'b0};

endmodule
