// Partition compute

module wgu_compute
  import wgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic [255:0] op_act_word,
  input  logic [255:0] op_grad_word,
  input  logic [31:0]  op_sel,
  input  logic         op_k,
  input  logic [2:0]   op_pass,
  input  logic [3:0]   op_g,
  input  logic [3:0]   op_b,
  input  logic         op_block_first,
  input  logic         op_block_last,
  input  logic         op_tile_last,
  input  logic         op_job_first_tile,
  input  logic         op_job_last_tile,
  input  logic         op_acc_half,
  input  logic [15:0]  op_outer_mask,
  input  logic [63:0]  op_act_exp,
  input  logic [31:0]  op_grad_exp,
  output logic         bank_credit,
  output logic         drain_valid,
  output logic [63:0]  drain_data,
  output logic         drain_last,
  input  logic         drain_credit
);

  localparam int HANDOFF_DELAY = 4;

  logic         block_start;
  logic         block_end;
  logic         current_bank;
  logic         op_bank;
  logic         scale_clear;
  logic         scale_last;

  logic         handoff_valid [HANDOFF_DELAY];
  logic         handoff_bank [HANDOFF_DELAY];
  logic         handoff_block_last [HANDOFF_DELAY];
  logic [71:0]  exponent;
  logic [7:0]   exponent_nan;
  logic [167:0] sums;

  logic [1:0]   bank_ready;
  logic [3:0]   read_slot;
  logic [31:0]  read_data;
  logic         update_valid;
  logic [3:0]   update_slot;
  logic [31:0]  update_data;
  logic [15:0]  busy_slots;
  logic         issued_last;
  logic         issued_bank;
  logic         landed_last;
  logic         landed_bank;

  logic         writeback_bank;
  logic [1:0]   writeback_row;
  logic [63:0]  writeback_data;
  logic         load_valid;
  logic         load_bank;
  logic [1:0]   load_row;
  logic [63:0]  load_data;
  logic         clear_valid;
  logic         clear_bank;

  logic         drain_room;
  logic         drain_reserve;
  logic         drain_push;
  logic [63:0]  drain_push_data;
  logic         drain_push_last;

  // decode the op position
  assign block_start = op_valid & op_block_first;
  assign block_end = op_valid & op_block_last;
  assign op_bank = op_block_first ? !current_bank : current_bank;
  assign scale_clear = (op_g[1:0] == 2'd0) & (op_pass == 3'd0);
  assign scale_last = (op_g[1:0] == 2'd3) & op_k & (op_pass == 3'(PASSES - 1));

  // alternate the cache banks at each kept block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank <= 1'b1;
    end else if (block_start) begin
      current_bank <= !current_bank;
    end
  end

  // crossbar and PE array
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [63:0] row_act;
    logic [63:0] row_grad;

    wgu_row_crossbar u_crossbar (
      .act_word(op_act_word),
      .select(op_sel[8*row +: 8]),
      .row_act(row_act)
    );

    for (genvar token = 0; token < 8; token++) begin : g_token
      assign row_grad[8*token +: 8] = op_grad_word[8*(4*token + row) +: 8];
    end

    wgu_pe_row u_pe (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(op_valid),
      .in_act(row_act),
      .in_grad(row_grad),
      .in_pass(op_pass),
      .in_k(op_k),
      .in_clear(scale_clear),
      .sum_k0(sums[21*(2*row) +: 21]),
      .sum_k1(sums[21*(2*row+1) +: 21])
    );
  end

  // latch both scales with the last op of each scale block
  always_ff @(posedge clk) begin
    if (op_valid && scale_last) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int kept = 0; kept < 2; kept++) begin
          logic [7:0] act_scale;
          logic [7:0] grad_scale;
          act_scale = op_act_exp[8*(2*row+kept) +: 8];
          grad_scale = op_grad_exp[8*row +: 8];
          exponent[9*(2*row+kept) +: 9] <= 9'(act_scale) + 9'(grad_scale);
          exponent_nan[2*row+kept] <= (act_scale == 8'hFF) | (grad_scale == 8'hFF);
        end
      end
    end
  end

  // follow the last op of each scale block through the PE array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HANDOFF_DELAY; stage++) begin
        handoff_valid[stage] <= 1'b0;
      end
    end else begin
      handoff_valid[0] <= op_valid & scale_last;
      for (int stage = 1; stage < HANDOFF_DELAY; stage++) begin
        handoff_valid[stage] <= handoff_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    handoff_bank[0] <= op_bank;
    handoff_block_last[0] <= op_g[3:2] == 2'd3;
    for (int stage = 1; stage < HANDOFF_DELAY; stage++) begin
      handoff_bank[stage] <= handoff_bank[stage-1];
      handoff_block_last[stage] <= handoff_block_last[stage-1];
    end
  end

  // scale and accumulate into the cache
  wgu_scale_accumulate u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .handoff_valid(handoff_valid[HANDOFF_DELAY-1]),
    .handoff_sum(sums),
    .handoff_exponent(exponent),
    .handoff_nan(exponent_nan),
    .handoff_bank(handoff_bank[HANDOFF_DELAY-1]),
    .handoff_block_last(handoff_block_last[HANDOFF_DELAY-1]),
    .bank_ready(bank_ready),
    .read_slot(read_slot),
    .read_data(read_data),
    .write_valid(update_valid),
    .write_slot(update_slot),
    .write_data(update_data),
    .busy_slots(busy_slots),
    .issued_last(issued_last),
    .issued_bank(issued_bank),
    .landed_last(landed_last),
    .landed_bank(landed_bank)
  );

  wgu_accumulator_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_data(update_data),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_row(load_row),
    .load_data(load_data),
    .clear_valid(clear_valid),
    .clear_bank(clear_bank),
    .read_slot(read_slot),
    .read_data(read_data),
    .writeback_bank(writeback_bank),
    .writeback_row(writeback_row),
    .writeback_data(writeback_data)
  );

  // write-back, load and drain reads on the accumulator SRAM
  wgu_accumulator_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .block_start(block_start),
    .block_start_bank(op_bank),
    .block_start_half(op_acc_half),
    .block_start_index(op_b),
    .block_start_job_first(op_job_first_tile),
    .block_start_mask(op_outer_mask),
    .block_end(block_end),
    .block_end_bank(op_bank),
    .block_end_job_last(op_tile_last & op_job_last_tile),
    .issued_last(issued_last),
    .issued_bank(issued_bank),
    .landed_last(landed_last),
    .landed_bank(landed_bank),
    .busy_slots(busy_slots),
    .bank_ready(bank_ready),
    .writeback_bank(writeback_bank),
    .writeback_row(writeback_row),
    .writeback_data(writeback_data),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_row(load_row),
    .load_data(load_data),
    .clear_valid(clear_valid),
    .clear_bank(clear_bank),
    .drain_room(drain_room),
    .drain_reserve(drain_reserve),
    .drain_push(drain_push),
    .drain_push_data(drain_push_data),
    .drain_push_last(drain_push_last),
    .bank_credit(bank_credit)
  );

  wgu_drain_fifo u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(drain_reserve),
    .room(drain_room),
    .push(drain_push),
    .push_data(drain_push_data),
    .push_last(drain_push_last),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_credit(drain_credit)
  );

endmodule
