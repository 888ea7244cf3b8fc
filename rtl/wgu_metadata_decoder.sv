// Metadata decoder

module wgu_metadata_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prepare_valid,
  input  logic        prepare_half,
  input  logic        prepare_grad_slot,
  input  logic [15:0] prepare_outer_mask,
  input  logic        prepare_job_first,
  input  logic        prepare_job_last,
  input  logic        prepare_acc_half,
  input  logic [3:0]  prepare_job_slot,
  output logic        shadow_busy,
  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  input  logic        fill_end,
  input  logic [3:0]  fill_slot,
  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic [31:0] read_data,
  output logic        block_ready,
  input  logic        block_start,
  output logic [3:0]  block_number,
  output logic [15:0] block_index,
  output logic        block_last,
  output logic        tile_pending,
  output logic        tile_half,
  output logic        tile_grad_slot,
  output logic [15:0] tile_outer_mask,
  output logic        tile_job_first,
  output logic        tile_job_last,
  output logic        tile_acc_half,
  output logic [3:0]  tile_job_slot
);

  logic shadow_full;
  logic shadow_half;
  logic shadow_grad_slot;
  logic [15:0] shadow_outer_mask;
  logic shadow_job_first;
  logic shadow_job_last;
  logic shadow_acc_half;
  logic [3:0] shadow_job_slot;
  logic [3:0] shadow_first_block;
  logic [15:0] shadow_remaining;
  logic [15:0] shadow_index;

  logic [3:0] fill_beat;
  logic [3:0] fill_first_block;
  logic [15:0] first_index [16];

  logic [15:0] remaining;
  logic [3:0] next_block;
  logic [15:0] next_index;
  logic next_index_valid;
  logic fetch_wait;
  logic fetch_pending;

  logic [3:0] prepare_lowest;
  logic [3:0] remaining_lowest;
  logic [15:0] remaining_after;

  // find the lowest set bit of four, the top bit being taken as set
  function automatic logic [1:0] lowest_of_four(input logic [2:0] lower_bits);
    if (lower_bits[0]) begin
      lowest_of_four = 2'd0;
    end else if (lower_bits[1]) begin
      lowest_of_four = 2'd1;
    end else if (lower_bits[2]) begin
      lowest_of_four = 2'd2;
    end else begin
      lowest_of_four = 2'd3;
    end
  endfunction

  // find the lowest kept block, group of four first
  function automatic logic [3:0] lowest_block(input logic [15:0] mask);
    logic [2:0] group_kept;
    logic [1:0] group;
    for (int index = 0; index < 3; index++) begin
      group_kept[index] = |mask[4*index +: 4];
    end
    group = lowest_of_four(group_kept[2:0]);
    lowest_block = {group, lowest_of_four(mask[4*group +: 3])};
  endfunction

  // pick a block's 16 index bits out of its mask word
  function automatic logic [15:0] block_word(input logic [31:0] data, input logic odd);
    block_word = odd ? data[31:16] : data[15:0];
  endfunction

  assign prepare_lowest = lowest_block(prepare_outer_mask);
  assign remaining_lowest = lowest_block(remaining);

  // Copy each slot's first kept block indices from its mask packet as it passes. A prepared
  // tile then needs no mask SRAM read, which mask writes could hold off for 8 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 4'd0;
    end else if (fill_end) begin
      fill_beat <= 4'd0;
    end else if (fill_valid) begin
      fill_beat <= fill_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_beat == 4'd0) begin
      fill_first_block <= lowest_block(fill_data[15:0]);
    end
    if (fill_valid && fill_beat == 4'd1 + 4'(fill_first_block[3:1])) begin
      first_index[fill_slot] <= block_word(fill_data, fill_first_block[0]);
    end
  end

  // prepare the next tile while the current one runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
    end else if (prepare_valid) begin
      shadow_full <= 1'b1;
    end else if (block_start && !tile_pending) begin
      shadow_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_valid) begin
      shadow_half <= prepare_half;
      shadow_grad_slot <= prepare_grad_slot;
      shadow_outer_mask <= prepare_outer_mask;
      shadow_job_first <= prepare_job_first;
      shadow_job_last <= prepare_job_last;
      shadow_acc_half <= prepare_acc_half;
      shadow_job_slot <= prepare_job_slot;
      shadow_first_block <= prepare_lowest;
      shadow_remaining <= prepare_outer_mask & ~(16'd1 << prepare_lowest);
      shadow_index <= first_index[prepare_job_slot];
    end
  end

  assign shadow_busy = shadow_full;

  // offer the next block of this tile, or the shadow tile's first block
  assign tile_pending = remaining != 16'd0;
  assign remaining_after = remaining & ~(16'd1 << next_block);

  assign block_ready = tile_pending ? next_index_valid : shadow_full;
  assign block_number = tile_pending ? next_block : shadow_first_block;
  assign block_index = tile_pending ? next_index : shadow_index;
  assign block_last = tile_pending ? (remaining_after == 16'd0) : (shadow_remaining == 16'd0);

  // swap in the shadow tile at its first block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      tile_half <= 1'b0;
      tile_grad_slot <= 1'b0;
      tile_outer_mask <= 16'd0;
      tile_job_first <= 1'b0;
      tile_job_last <= 1'b0;
      tile_acc_half <= 1'b0;
      tile_job_slot <= 4'd0;
    end else if (block_start) begin
      if (tile_pending) begin
        remaining <= remaining_after;
      end else begin
        remaining <= shadow_remaining;
        tile_half <= shadow_half;
        tile_grad_slot <= shadow_grad_slot;
        tile_outer_mask <= shadow_outer_mask;
        tile_job_first <= shadow_job_first;
        tile_job_last <= shadow_job_last;
        tile_acc_half <= shadow_acc_half;
        tile_job_slot <= shadow_job_slot;
      end
    end
  end

  // Read the next kept block's indices ahead. The block number is registered, so the fetch
  // waits one cycle after each block start for it to settle.
  always_ff @(posedge clk) begin
    next_block <= remaining_lowest;
  end

  assign fetch_request = tile_pending & ~next_index_valid & ~fetch_wait & ~fetch_pending;
  assign fetch_address = {tile_job_slot, 1'b0, next_block[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_valid <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_pending <= 1'b0;
    end else if (block_start) begin
      next_index_valid <= 1'b0;
      fetch_wait <= 1'b1;
      fetch_pending <= 1'b0;
    end else begin
      fetch_wait <= 1'b0;
      if (fetch_grant) begin
        fetch_pending <= 1'b1;
      end
      if (fetch_pending) begin
        fetch_pending <= 1'b0;
        next_index_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      next_index <= block_word(read_data, next_block[0]);
    end
  end

endmodule
