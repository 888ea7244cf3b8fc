// Drain reader

module wgu_drain_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic         push_half,
  input  logic [15:0]  push_mask,
  output logic         queue_full,
  input  logic         room,
  output logic         read_request,
  output logic [6:0]   read_address,
  output logic         read_last,
  input  logic         read_grant,
  input  logic         entry_half,
  input  logic [3:0]   entry_block,
  input  logic [1:0]   entry_row,
  output logic         entry_pending,
  input  logic         block_half,
  input  logic [3:0]   block_index,
  output logic         block_pending
);

  // job being read
  logic        active;
  logic        active_half;
  logic [15:0] remaining;
  logic [1:0]  row;
  logic [3:0]  block;

  // jobs waiting, entry 0 first
  logic        waiting_valid [2];
  logic        waiting_half [2];
  logic [15:0] waiting_mask [2];

  // find the lowest kept block still to read
  always_comb begin
    block = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (remaining[index]) begin
        block = 4'(index);
      end
    end
  end

  assign read_request = active & room;
  assign read_address = {active_half, block, row};
  assign read_last = (row == 2'd3) & ((remaining & (remaining - 16'd1)) == 16'd0);
  assign queue_full = waiting_valid[0] & waiting_valid[1];

  // advance through the packet and take the next job when done
  always_ff @(posedge clk) begin
    logic finish;
    logic take;
    logic shifted_valid [2];
    logic shifted_half [2];
    logic [15:0] shifted_mask [2];

    finish = read_grant & read_last;
    take = (!active | finish) & waiting_valid[0];

    if (take) begin
      shifted_valid[0] = waiting_valid[1];
      shifted_half[0] = waiting_half[1];
      shifted_mask[0] = waiting_mask[1];
      shifted_valid[1] = 1'b0;
    end else begin
      shifted_valid[0] = waiting_valid[0];
      shifted_half[0] = waiting_half[0];
      shifted_mask[0] = waiting_mask[0];
      shifted_valid[1] = waiting_valid[1];
    end
    shifted_half[1] = waiting_half[1];
    shifted_mask[1] = waiting_mask[1];

    if (push && push_mask != 16'd0) begin
      if (!shifted_valid[0]) begin
        shifted_valid[0] = 1'b1;
        shifted_half[0] = push_half;
        shifted_mask[0] = push_mask;
      end else begin
        shifted_valid[1] = 1'b1;
        shifted_half[1] = push_half;
        shifted_mask[1] = push_mask;
      end
    end

    for (int entry = 0; entry < 2; entry++) begin
      waiting_half[entry] <= shifted_half[entry];
      waiting_mask[entry] <= shifted_mask[entry];
    end

    if (!rst_n) begin
      active <= 1'b0;
      waiting_valid[0] <= 1'b0;
      waiting_valid[1] <= 1'b0;
    end else begin
      waiting_valid[0] <= shifted_valid[0];
      waiting_valid[1] <= shifted_valid[1];
      if (take) begin
        active <= 1'b1;
        active_half <= waiting_half[0];
        remaining <= waiting_mask[0];
        row <= 2'd0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (read_grant) begin
        row <= row + 2'd1;
        if (row == 2'd3) begin
          remaining[block] <= 1'b0;
        end
      end
    end
  end

  // entries the drain has still to read
  always_comb begin
    entry_pending = active && active_half == entry_half && remaining[entry_block]
                 && !(entry_block == block && entry_row < row);
    block_pending = active && active_half == block_half && remaining[block_index];
    for (int entry = 0; entry < 2; entry++) begin
      if (waiting_valid[entry] && waiting_half[entry] == entry_half && waiting_mask[entry][entry_block]) begin
        entry_pending = 1'b1;
      end
      if (waiting_valid[entry] && waiting_half[entry] == block_half && waiting_mask[entry][block_index]) begin
        block_pending = 1'b1;
      end
    end
  end

  // a push never finds the queue full
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !push || !queue_full);

endmodule
