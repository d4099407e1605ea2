// Canceller parameters and types

package cma_pkg;

  // Sizes
  localparam int unsigned STAGES = 3;
  localparam int unsigned BRANCHES = 4;
  localparam int unsigned TAPS = 3;
  localparam int unsigned PES = 2;
  localparam int unsigned SAMPLE_BITS = 12;
  localparam int unsigned WORD_BITS = 16;
  localparam int unsigned ACC_BITS = 36;
  localparam int unsigned ADDR_BITS = 8;

  // Slot lengths in cycles
  localparam int unsigned SAMPLE_SLOT = 72;
  localparam int unsigned ADAPT_SLOT = 44;
  localparam int unsigned APPLY_SLOT = 24;

  // Shortest block, as length minus 1
  localparam logic [7:0] MIN_LEN_M1 = 8'd63;

  // Settings carried with each block
  typedef struct packed {
    logic [15:0]     modulus;
    logic [2:0][3:0] mu_c;
    logic [2:0][3:0] mu_w;
    logic [2:0]      enable;
    logic [7:0]      len_m1;
  } cfg_t;

  localparam int unsigned CFG_BITS = $bits(cfg_t);

  // Ring reset values
  localparam cfg_t CFG_RESET = '{
    modulus: 16'h2000,
    mu_c: {4'd5, 4'd5, 4'd5},
    mu_w: {4'd10, 4'd10, 4'd10},
    enable: 3'b111,
    len_m1: 8'd63
  };

endpackage
