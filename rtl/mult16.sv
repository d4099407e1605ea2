// Signed 16 x 16 multiplier

module mult16 (
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] p
);

  localparam int unsigned ROWS = 9;

  // Add the sign-extension constant of the eight rows to the negation bits.
  // Each row carries its inverted sign bit in place of a sign extension, and
  // the constant subtracts 2^16 at every row offset to make up for it.
  localparam logic [31:0] SIGN_FIX = 32'hAAAB_0000;

  logic [16:0] booth_b;
  logic [16:0] a_ext;
  logic [ROWS-1:0][31:0] row;
  logic [31:0] neg_bits;

  assign booth_b = {b, 1'b0};
  assign a_ext = {a[15], a};

  logic [7:0] one;
  logic [7:0] two;
  logic [7:0] neg;
  logic [7:0][16:0] digit;

  // Encode radix-4 digits and select partial products
  always_comb begin
    neg_bits = SIGN_FIX;
    for (int i = 0; i < 8; i++) begin
      one[i] = booth_b[2*i+1] ^ booth_b[2*i];
      two[i] = (booth_b[2*i+2] & ~booth_b[2*i+1] & ~booth_b[2*i]) | (~booth_b[2*i+2] & booth_b[2*i+1] & booth_b[2*i]);
      neg[i] = booth_b[2*i+2];
      digit[i] = (one[i] ? a_ext : (two[i] ? {a, 1'b0} : 17'd0)) ^ {17{neg[i]}};
      row[i] = 32'd0;
      row[i][2*i +: 17] = {~digit[i][16], digit[i][15:0]};
      neg_bits[2*i] = neg[i];
    end
    row[8] = neg_bits;
  end

  // Reduce nine rows to two with carry-save adders
  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;
  logic [1:0][31:0] level4;

  csa_row u_csa_1a (.x(row[0]), .y(row[1]), .z(row[2]), .sum(level1[0]), .carry(level1[1]));
  csa_row u_csa_1b (.x(row[3]), .y(row[4]), .z(row[5]), .sum(level1[2]), .carry(level1[3]));
  csa_row u_csa_1c (.x(row[6]), .y(row[7]), .z(row[8]), .sum(level1[4]), .carry(level1[5]));

  csa_row u_csa_2a (.x(level1[0]), .y(level1[1]), .z(level1[2]), .sum(level2[0]), .carry(level2[1]));
  csa_row u_csa_2b (.x(level1[3]), .y(level1[4]), .z(level1[5]), .sum(level2[2]), .carry(level2[3]));

  csa_row u_csa_3 (.x(level2[0]), .y(level2[1]), .z(level2[2]), .sum(level3[0]), .carry(level3[1]));
  assign level3[2] = level2[3];

  csa_row u_csa_4 (.x(level3[0]), .y(level3[1]), .z(level3[2]), .sum(level4[0]), .carry(level4[1]));

  // Add the last two rows
  prefix_add32 u_final (.x(level4[0]), .y(level4[1]), .sum(p));

endmodule
