// Weight-gradient partition

module wgu_partition
  import wgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         act_in_valid,
  input  logic [255:0] act_in_data,
  input  logic         act_in_end,
  input  logic         act_in_discard,
  input  logic         act_in_drop,
  input  logic [9:0]   act_in_user,
  input  logic         grad_in_valid,
  input  logic [127:0] grad_in_data,
  input  logic         grad_in_end,
  input  logic         grad_in_discard,
  input  logic         grad_in_drop,
  input  logic [3:0]   grad_in_tag,
  input  logic         mask_in_valid,
  input  logic [31:0]  mask_in_data,
  input  logic         mask_in_end,
  input  logic         mask_in_discard,
  input  logic         mask_in_drop,
  input  logic [3:0]   mask_in_slot,
  output logic         act_credit,
  output logic         grad_credit,
  output logic         slot_release,
  output logic [3:0]   slot_release_id,
  output logic         drain_valid,
  output logic [63:0]  drain_data,
  output logic         drain_last,
  input  logic         drain_credit,
  output logic [2:0]   error_event
);

  // Scan chains are stitched in layout, so the RTL drives the outputs low and leaves
  // scan_in unread.
  assign scan_out = '0;

  // register the reset once more
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // input registers
  logic act_valid;
  logic [255:0] act_data;
  logic act_end;
  logic act_discard;
  logic act_drop;
  logic [9:0] act_user;
  logic grad_valid;
  logic [127:0] grad_data;
  logic grad_end;
  logic grad_discard;
  logic grad_drop;
  logic [3:0] grad_tag;
  logic mask_valid;
  logic [31:0] mask_data;
  logic mask_end;
  logic mask_discard;
  logic mask_drop;
  logic [3:0] mask_slot;
  logic drain_credit_in;
  logic act_data_clock;
  logic grad_data_clock;
  logic mask_data_clock;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      act_valid <= 1'b0;
      act_end <= 1'b0;
      act_discard <= 1'b0;
      act_drop <= 1'b0;
      act_user <= '0;
      grad_valid <= 1'b0;
      grad_end <= 1'b0;
      grad_discard <= 1'b0;
      grad_drop <= 1'b0;
      grad_tag <= '0;
      mask_valid <= 1'b0;
      mask_end <= 1'b0;
      mask_discard <= 1'b0;
      mask_drop <= 1'b0;
      mask_slot <= '0;
      drain_credit_in <= 1'b0;
    end else begin
      act_valid <= act_in_valid;
      act_end <= act_in_end;
      act_discard <= act_in_discard;
      act_drop <= act_in_drop;
      act_user <= act_in_user;
      grad_valid <= grad_in_valid;
      grad_end <= grad_in_end;
      grad_discard <= grad_in_discard;
      grad_drop <= grad_in_drop;
      grad_tag <= grad_in_tag;
      mask_valid <= mask_in_valid;
      mask_end <= mask_in_end;
      mask_discard <= mask_in_discard;
      mask_drop <= mask_in_drop;
      mask_slot <= mask_in_slot;
      drain_credit_in <= drain_credit;
    end
  end

  // gate the data input registers by their valid
  wgu_clock_gate u_act_data_gate (
    .clk(clk),
    .enable(act_in_valid | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(act_data_clock)
  );

  wgu_clock_gate u_grad_data_gate (
    .clk(clk),
    .enable(grad_in_valid | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(grad_data_clock)
  );

  wgu_clock_gate u_mask_data_gate (
    .clk(clk),
    .enable(mask_in_valid | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_data_clock)
  );

  always_ff @(posedge act_data_clock) begin
    act_data <= act_in_data;
  end

  always_ff @(posedge grad_data_clock) begin
    grad_data <= grad_in_data;
  end

  always_ff @(posedge mask_data_clock) begin
    mask_data <= mask_in_data;
  end

  // activation buffer and scale file
  logic act_read_enable;
  logic [3:0] read_block;
  logic [3:0] read_group;
  logic read_load;
  logic read_load_half;
  logic scale_lookup;
  logic [255:0] act_word;
  logic scale_write;
  logic scale_half;
  logic [2:0] scale_row;
  logic tile_push;
  logic [12:0] tile_push_entry;
  logic [31:0] block_scale;

  logic tile_pending;
  logic tile_half;
  logic tile_grad_slot;
  logic [15:0] tile_outer_mask;
  logic tile_job_first;
  logic tile_job_last;
  logic tile_acc_half;
  logic [3:0] tile_job_slot;

  wgu_act_buffer u_act_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(act_valid),
    .fill_data(act_data),
    .fill_end(act_end),
    .fill_discard(act_discard),
    .fill_drop(act_drop),
    .fill_user(act_user),
    .read_enable(act_read_enable),
    .read_half(tile_half),
    .read_address({read_block, read_group}),
    .load(read_load),
    .load_half(read_load_half),
    .read_word(act_word),
    .scale_write(scale_write),
    .scale_half(scale_half),
    .scale_row(scale_row),
    .tile_push(tile_push),
    .tile_entry(tile_push_entry)
  );

  // read the scale file at the first op of each scale block
  assign scale_lookup = act_read_enable & (read_group[1:0] == 2'd0);

  wgu_act_scales u_act_scales (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_enable(scale_write),
    .write_half(scale_half),
    .write_row(scale_row),
    .write_data(act_data),
    .lookup_enable(scale_lookup),
    .lookup_half(tile_half),
    .lookup_block(read_block),
    .lookup_scale_block(read_group[3:2]),
    .block_scale(block_scale)
  );

  // tile queue
  logic tile_valid;
  logic [12:0] tile_entry;
  logic tile_pop;

  wgu_queue #(
    .WIDTH(13)
  ) u_tile_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(tile_push),
    .push_data(tile_push_entry),
    .pop(tile_pop),
    .head_valid(tile_valid),
    .head_data(tile_entry)
  );

  // gradient buffer and queue
  logic [255:0] grad_word;
  logic [31:0] grad_exponent;
  logic grad_head_valid;
  logic [3:0] grad_head_tag;
  logic grad_head_discard;
  logic grad_head_slot;
  logic grad_pop;
  logic grad_free_valid;
  logic grad_free_slot;
  logic tile_done;
  logic half_release;
  logic grad_credit_event;

  wgu_grad_buffer u_grad_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(grad_valid),
    .fill_data(grad_data),
    .fill_end(grad_end),
    .fill_discard(grad_discard),
    .fill_drop(grad_drop),
    .fill_tag(grad_tag),
    .read_enable(act_read_enable),
    .read_slot(tile_grad_slot),
    .read_group(read_group),
    .load(read_load),
    .read_word(grad_word),
    .lookup_enable(scale_lookup),
    .lookup_slot(tile_grad_slot),
    .lookup_scale_block(read_group[3:2]),
    .grad_exponent(grad_exponent),
    .head_valid(grad_head_valid),
    .head_tag(grad_head_tag),
    .head_slot(grad_head_slot),
    .head_discard(grad_head_discard),
    .pop(grad_pop),
    .release_valid(half_release),
    .release_slot(tile_grad_slot),
    .read_done(tile_done),
    .free_valid(grad_free_valid),
    .free_slot(grad_free_slot),
    .credit(grad_credit_event)
  );

  // mask store
  logic [15:0] slot_valid;
  logic [15:0] slot_bad;
  logic [15:0] slot_in_use;
  logic claim_valid;
  logic [3:0] claim_slot;
  logic job_release;
  logic close_valid;
  logic [3:0] close_slot;
  logic release_valid;
  logic [3:0] release_slot;
  logic [3:0] select_slot;
  logic [15:0] outer_mask;
  logic fetch_request;
  logic [7:0] fetch_address;
  logic fetch_grant;
  logic [31:0] mask_read_data;
  logic bad_mask;

  // release a slot at the last op of a job's last tile, or from the sequencer
  assign job_release = tile_done & tile_job_last;
  assign release_valid = job_release | close_valid;
  assign release_slot = job_release ? tile_job_slot : close_slot;

  wgu_mask_store u_mask_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(mask_valid),
    .fill_data(mask_data),
    .fill_end(mask_end),
    .fill_discard(mask_discard),
    .fill_drop(mask_drop),
    .fill_slot(mask_slot),
    .slot_valid(slot_valid),
    .slot_bad(slot_bad),
    .slot_in_use(slot_in_use),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .select_slot(select_slot),
    .outer_mask(outer_mask),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_grant(fetch_grant),
    .first_request(1'b0),
    .first_address(8'd0),
    .first_grant(),
    .read_data(mask_read_data),
    .bad_mask(bad_mask)
  );

  // tile sequencer
  logic issue_idle;
  logic shadow_busy;
  logic prepare_valid;
  logic prepare_half;
  logic prepare_grad_slot;
  logic [15:0] prepare_outer_mask;
  logic prepare_job_first;
  logic prepare_job_last;
  logic prepare_acc_half;
  logic [3:0] prepare_job_slot;
  logic act_free;
  logic tag_mismatch;
  logic framing;

  wgu_tile_sequencer u_tile_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_valid(tile_valid),
    .tile_entry(tile_entry),
    .tile_pop(tile_pop),
    .grad_valid(grad_head_valid),
    .grad_tag(grad_head_tag),
    .grad_slot(grad_head_slot),
    .grad_discard(grad_head_discard),
    .grad_pop(grad_pop),
    .grad_free_valid(grad_free_valid),
    .grad_free_slot(grad_free_slot),
    .slot_valid(slot_valid),
    .slot_bad(slot_bad),
    .slot_in_use(slot_in_use),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .release_valid(close_valid),
    .release_slot(close_slot),
    .select_slot(select_slot),
    .outer_mask(outer_mask),
    .issue_idle(issue_idle),
    .shadow_busy(shadow_busy),
    .prepare_valid(prepare_valid),
    .prepare_half(prepare_half),
    .prepare_grad_slot(prepare_grad_slot),
    .prepare_outer_mask(prepare_outer_mask),
    .prepare_job_first(prepare_job_first),
    .prepare_job_last(prepare_job_last),
    .prepare_acc_half(prepare_acc_half),
    .prepare_job_slot(prepare_job_slot),
    .act_free(act_free),
    .tag_mismatch(tag_mismatch),
    .framing(framing)
  );

  // metadata decoder
  logic block_ready;
  logic block_start;
  logic [3:0] block_number;
  logic [15:0] block_index;
  logic block_last;

  wgu_metadata_decoder u_metadata_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .prepare_valid(prepare_valid),
    .prepare_half(prepare_half),
    .prepare_grad_slot(prepare_grad_slot),
    .prepare_outer_mask(prepare_outer_mask),
    .prepare_job_first(prepare_job_first),
    .prepare_job_last(prepare_job_last),
    .prepare_acc_half(prepare_acc_half),
    .prepare_job_slot(prepare_job_slot),
    .shadow_busy(shadow_busy),
    .fill_valid(mask_valid),
    .fill_data(mask_data),
    .fill_end(mask_end),
    .fill_slot(mask_slot),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_grant(fetch_grant),
    .read_data(mask_read_data),
    .block_ready(block_ready),
    .block_start(block_start),
    .block_number(block_number),
    .block_index(block_index),
    .block_last(block_last),
    .tile_pending(tile_pending),
    .tile_half(tile_half),
    .tile_grad_slot(tile_grad_slot),
    .tile_outer_mask(tile_outer_mask),
    .tile_job_first(tile_job_first),
    .tile_job_last(tile_job_last),
    .tile_acc_half(tile_acc_half),
    .tile_job_slot(tile_job_slot)
  );

  // address generator and op registers
  logic bank_credit;
  logic op_valid;
  logic [31:0] op_sel;
  logic op_k;
  logic [2:0] op_pass;
  logic [3:0] op_g;
  logic [3:0] op_b;
  logic op_block_first;
  logic op_block_last;
  logic op_tile_last;
  logic op_job_first_tile;
  logic op_job_last_tile;
  logic op_acc_half;
  logic [15:0] op_outer_mask;
  logic [63:0] op_act_exp;
  logic [31:0] op_grad_exp;

  wgu_address_generator u_address_generator (
    .clk(clk),
    .rst_n(core_rst_n),
    .block_ready(block_ready),
    .block_start(block_start),
    .block_number(block_number),
    .block_index(block_index),
    .block_last(block_last),
    .tile_pending(tile_pending),
    .tile_half(tile_half),
    .tile_outer_mask(tile_outer_mask),
    .tile_job_first(tile_job_first),
    .tile_job_last(tile_job_last),
    .tile_acc_half(tile_acc_half),
    .bank_credit(bank_credit),
    .read_enable(act_read_enable),
    .read_block(read_block),
    .read_group(read_group),
    .load(read_load),
    .load_half(read_load_half),
    .tile_done(tile_done),
    .half_release(half_release),
    .issue_idle(issue_idle),
    .block_scale(block_scale),
    .grad_exponent(grad_exponent),
    .op_valid(op_valid),
    .op_sel(op_sel),
    .op_k(op_k),
    .op_pass(op_pass),
    .op_g(op_g),
    .op_b(op_b),
    .op_block_first(op_block_first),
    .op_block_last(op_block_last),
    .op_tile_last(op_tile_last),
    .op_job_first_tile(op_job_first_tile),
    .op_job_last_tile(op_job_last_tile),
    .op_acc_half(op_acc_half),
    .op_outer_mask(op_outer_mask),
    .op_act_exp(op_act_exp),
    .op_grad_exp(op_grad_exp)
  );

  // compute back
  wgu_compute u_compute (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_act_word(act_word),
    .op_grad_word(grad_word),
    .op_sel(op_sel),
    .op_k(op_k),
    .op_pass(op_pass),
    .op_g(op_g),
    .op_b(op_b),
    .op_block_first(op_block_first),
    .op_block_last(op_block_last),
    .op_tile_last(op_tile_last),
    .op_job_first_tile(op_job_first_tile),
    .op_job_last_tile(op_job_last_tile),
    .op_acc_half(op_acc_half),
    .op_outer_mask(op_outer_mask),
    .op_act_exp(op_act_exp),
    .op_grad_exp(op_grad_exp),
    .bank_credit(bank_credit),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_credit(drain_credit_in)
  );

  // The activation credit and the gradient slot's credit go back 8 ops before a computing
  // tile's last op. The tile's last scale lookups then come in the credit cycle at the latest,
  // and its last SRAM reads at most 6 cycles after it. A source that answers the credits in the
  // next cycle writes the next tile's first scale row and the next packet's scale beat 2 cycles
  // after the credit, the first activation word 10 cycles after, and the gradient word of token
  // group g no sooner than 5 + 2g cycles after, when the tile has read that group. Through the
  // top the scale row and the scale beat land 6 and 7 cycles after the credit.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      act_credit <= 1'b0;
      grad_credit <= 1'b0;
      slot_release <= 1'b0;
      slot_release_id <= 4'd0;
      error_event <= '0;
    end else begin
      act_credit <= half_release | act_free;
      grad_credit <= grad_credit_event;
      slot_release <= release_valid;
      slot_release_id <= release_slot;
      error_event[EVENT_BAD_MASK] <= bad_mask;
      error_event[EVENT_TAG_MISMATCH] <= tag_mismatch;
      error_event[EVENT_FRAMING] <= framing;
    end
  end

  // Keep the checks off until a reset edge has cleared the registers they watch.
  // The flag has an initial value because rst_n can start high. Only the assertions
  // read these registers, and synthesis removes them.
  logic reset_seen = 1'b0;
  logic act_filling;
  logic act_data_written;
  logic scale_touched;
  logic sram_touched;
  logic [1:0] half_tiles [2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A drop marks only a discarded end marker.
  act_drop_discarded: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    !(act_end && act_drop) || act_discard);

  grad_drop_discarded: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    !(grad_end && grad_drop) || grad_discard);

  mask_drop_discarded: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    !(mask_end && mask_drop) || mask_discard);

  // count the tiles held in each half, from their end marker to their last op or free
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      act_filling <= 1'b0;
      act_data_written <= 1'b0;
      half_tiles[0] <= 2'd0;
      half_tiles[1] <= 2'd0;
    end else begin
      if (act_end) begin
        act_filling <= 1'b0;
        act_data_written <= 1'b0;
      end else if (act_valid) begin
        act_filling <= 1'b1;
        act_data_written <= act_data_written | ~scale_write;
      end
      for (int half = 0; half < 2; half++) begin
        half_tiles[half] <= half_tiles[half] + 2'(act_end && scale_half == 1'(half))
                            - 2'((tile_done && tile_half == 1'(half)) || (act_free && tile_entry[12] == 1'(half)));
      end
    end
  end

  // find whether the tile being filled has written its half's scale rows or SRAM yet
  assign scale_touched = (act_valid | act_filling) & (scale_half == tile_half);
  assign sram_touched = ((act_valid & ~scale_write) | act_data_written) & (scale_half == tile_half);

  // A tile must make its last read of the scale rows and of the SRAM of its half before
  // the next tile in that half writes them.
  scale_read_before_refill: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    !scale_lookup || (half_tiles[tile_half] == 2'd1 && !scale_touched));

  sram_read_before_refill: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    !act_read_enable || (half_tiles[tile_half] == 2'd1 && !sram_touched));

endmodule
