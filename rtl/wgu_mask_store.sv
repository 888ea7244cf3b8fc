// Mask store and slot state

module wgu_mask_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  input  logic        fill_end,
  input  logic        fill_discard,
  input  logic        fill_drop,
  input  logic [3:0]  fill_slot,
  output logic [15:0] slot_valid,
  output logic [15:0] slot_bad,
  output logic [15:0] slot_in_use,
  input  logic        claim_valid,
  input  logic [3:0]  claim_slot,
  input  logic        release_valid,
  input  logic [3:0]  release_slot,
  input  logic [3:0]  select_slot,
  output logic [15:0] outer_mask,
  input  logic        fetch_request,
  input  logic [7:0]  fetch_address,
  output logic        fetch_grant,
  input  logic        first_request,
  input  logic [7:0]  first_address,
  output logic        first_grant,
  output logic [31:0] read_data,
  output logic        bad_mask
);

  logic [3:0] beat_count;
  logic [2:0] word_index;
  logic check_failed;
  logic group_short;
  logic [15:0] slot_outer_mask [16];

  logic macro_write;
  logic macro_enable;
  logic [7:0] macro_address;

  // count the beats of a packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
    end else if (fill_end) begin
      beat_count <= 4'd0;
    end else if (fill_valid) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // flag a group of four blocks that keeps fewer than two
  logic [3:0] group_pair;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0] kept;

    assign kept = fill_data[4*group +: 4];
    assign group_pair[group] = (kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[0] & kept[3]) |
                               (kept[1] & kept[2]) | (kept[1] & kept[3]) | (kept[2] & kept[3]);
  end

  assign group_short = ~&group_pair;

  // take the outer mask from beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_failed <= 1'b0;
    end else if (fill_end) begin
      check_failed <= 1'b0;
    end else if (fill_valid && beat_count == 4'd0) begin
      check_failed <= group_short;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && beat_count == 4'd0) begin
      slot_outer_mask[fill_slot] <= fill_data[15:0];
    end
  end

  assign outer_mask = slot_outer_mask[select_slot];
  assign bad_mask = fill_end & ~fill_discard & check_failed;

  // update the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 16'd0;
      slot_bad <= 16'd0;
      slot_in_use <= 16'd0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (release_valid && release_slot == slot[3:0]) begin
          slot_valid[slot] <= 1'b0;
          slot_bad[slot] <= 1'b0;
          slot_in_use[slot] <= 1'b0;
        end
        // Leave the slot alone at a dropped end. The words and outer mask that the dropped
        // packet wrote are rewritten by the slot's next packet before any tile reads them.
        if (fill_end && !fill_drop && fill_slot == slot[3:0]) begin
          slot_valid[slot] <= 1'b1;
          slot_bad[slot] <= fill_discard | check_failed;
        end
        if (claim_valid && claim_slot == slot[3:0]) begin
          slot_in_use[slot] <= 1'b1;
        end
      end
    end
  end

  // Give mask writes the port, because the stream cannot wait, then the next-block fetch,
  // then the first block of a prepared tile.
  assign word_index = beat_count[2:0] - 3'd1;
  assign macro_write = fill_valid & (beat_count != 4'd0);
  assign fetch_grant = fetch_request & ~macro_write;
  assign first_grant = first_request & ~macro_write & ~fetch_request;
  assign macro_enable = macro_write | fetch_request | first_request;

  always_comb begin
    if (macro_write) begin
      macro_address = {fill_slot, 1'b0, word_index};
    end else if (fetch_request) begin
      macro_address = fetch_address;
    end else begin
      macro_address = first_address;
    end
  end

  wgu_sram_mask u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_enable),
    .we(macro_write),
    .addr(macro_address),
    .wdata(fill_data),
    .rdata(read_data)
  );

endmodule
