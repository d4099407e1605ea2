// Ping-pong bank control

module bank_ctrl
  import cma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_valid,
  input  logic        up_first,
  input  cfg_t        up_tag,
  input  logic [95:0] up_data,
  input  logic        take,
  input  logic        done,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        full,
  output cfg_t        full_tag,
  output logic [95:0] rd_data,
  output logic        idle,
  output logic        drop,
  output logic        overrun,
  output logic        a_men,
  output logic        a_wen,
  output logic        a_ren,
  output logic [7:0]  a_addr,
  output logic        b_men,
  output logic        b_wen,
  output logic        b_ren,
  output logic [7:0]  b_addr,
  output logic [95:0] din,
  input  logic [95:0] a_dout,
  input  logic [95:0] b_dout
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    IN_USE  = 2'd3
  } bank_state_t;

  bank_state_t state_a;
  bank_state_t state_b;
  cfg_t        tag_a;
  cfg_t        tag_b;
  logic        last_written;
  logic        proc_bank;
  logic [7:0]  write_index;
  logic [7:0]  discard_left;

  // Decide what an upstream sample does
  logic        target;
  bank_state_t target_state;
  bank_state_t fill_state;
  logic [7:0]  fill_len_m1;
  logic        start_block;
  logic        reject_block;
  logic        continue_block;
  logic        discard_sample;
  logic        write_now;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic        last_sample;

  assign target = ~last_written;
  assign target_state = target ? state_b : state_a;
  assign fill_state = last_written ? state_b : state_a;
  assign fill_len_m1 = last_written ? tag_b.len_m1 : tag_a.len_m1;

  assign start_block = up_valid && up_first && target_state == EMPTY;
  assign reject_block = up_valid && up_first && target_state != EMPTY;
  assign discard_sample = up_valid && !up_first && discard_left != 8'd0;
  assign continue_block = up_valid && !up_first && discard_left == 8'd0 && fill_state == FILLING;
  assign write_now = start_block || continue_block;
  assign write_bank = up_first ? target : last_written;
  assign write_addr = up_first ? 8'd0 : write_index;
  assign last_sample = continue_block && write_index == fill_len_m1;

  // Track bank states and the tag of each block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_a <= EMPTY;
      state_b <= EMPTY;
      tag_a <= CFG_RESET;
      tag_b <= CFG_RESET;
      last_written <= 1'b1;
      proc_bank <= 1'b0;
      write_index <= 8'd0;
      discard_left <= 8'd0;
      drop <= 1'b0;
      overrun <= 1'b0;
    end
    else begin
      if (start_block) begin
        last_written <= target;
        write_index <= 8'd1;
        if (target) begin
          state_b <= FILLING;
          tag_b <= up_tag;
        end
        else begin
          state_a <= FILLING;
          tag_a <= up_tag;
        end
      end

      if (continue_block) begin
        write_index <= write_index + 8'd1;
      end

      if (last_sample && last_written) begin
        state_b <= FULL;
      end
      if (last_sample && !last_written) begin
        state_a <= FULL;
      end

      if (take && proc_bank) begin
        state_b <= IN_USE;
      end
      if (take && !proc_bank) begin
        state_a <= IN_USE;
      end

      if (done) begin
        proc_bank <= ~proc_bank;
        if (proc_bank) begin
          state_b <= EMPTY;
        end
        else begin
          state_a <= EMPTY;
        end
      end

      // Discard a whole block when its first sample finds no empty bank
      if (reject_block) begin
        discard_left <= up_tag.len_m1;
      end
      else if (discard_sample) begin
        discard_left <= discard_left - 8'd1;
      end

      drop <= reject_block || discard_sample;
      overrun <= reject_block;
    end
  end

  assign full = (proc_bank ? state_b : state_a) == FULL;
  assign full_tag = proc_bank ? tag_b : tag_a;
  assign idle = state_a == EMPTY && state_b == EMPTY && discard_left == 8'd0;

  // Drive every macro input from a register
  logic a_read;
  logic b_read;
  logic a_write;
  logic b_write;

  assign a_write = write_now && !write_bank;
  assign b_write = write_now && write_bank;
  assign a_read = rd_req && !proc_bank;
  assign b_read = rd_req && proc_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
    end
    else begin
      a_men <= a_write || a_read;
      a_wen <= a_write;
      a_ren <= a_read;
      b_men <= b_write || b_read;
      b_wen <= b_write;
      b_ren <= b_read;
    end
  end

  always_ff @(posedge clk) begin
    if (a_write) begin
      a_addr <= write_addr;
    end
    else if (a_read) begin
      a_addr <= rd_addr;
    end
    if (b_write) begin
      b_addr <= write_addr;
    end
    else if (b_read) begin
      b_addr <= rd_addr;
    end
    if (write_now) begin
      din <= up_data;
    end
  end

  // Capture read data with no logic in front of the registers
  logic [95:0] a_read_data;
  logic [95:0] b_read_data;

  always_ff @(posedge clk) begin
    a_read_data <= a_dout;
    b_read_data <= b_dout;
  end

  assign rd_data = proc_bank ? b_read_data : a_read_data;

endmodule
