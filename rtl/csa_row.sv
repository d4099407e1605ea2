// Carry-save adder row

module csa_row (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [30:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
  assign carry = {majority, 1'b0};

endmodule
