// Drain merge stage of one partition row

module wgu_drain_merge_stage
  import wgu_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               west_valid,
  input  logic [DRAIN_W-1:0] west_data,
  input  logic               west_last,
  output logic               west_credit,
  input  logic               east_valid,
  input  logic [DRAIN_W-1:0] east_data,
  input  logic               east_last,
  output logic               east_credit,
  input  logic               upstream_valid,
  input  logic [DRAIN_W+3:0] upstream_beat,
  output logic               upstream_ready,
  output logic               out_valid,
  output logic [DRAIN_W+3:0] out_beat,
  input  logic               out_ready
);

  localparam int BEAT_W = DRAIN_W + 4;
  localparam logic [2:0] UPSTREAM_WEIGHT = (ROW == 3) ? 3'd1 : 3'(2 * (3 - ROW));
  localparam logic [2:0] WEST_TID = 3'(2 * ROW);
  localparam logic [2:0] EAST_TID = 3'(2 * ROW + 1);
  localparam logic [1:0] UPSTREAM = 2'd0;
  localparam logic [1:0] WEST = 2'd1;
  localparam logic [1:0] EAST = 2'd2;

  logic               west_head_valid;
  logic [DRAIN_W:0]   west_head;
  logic               east_head_valid;
  logic [DRAIN_W:0]   east_head;
  logic               upstream_head_valid;
  logic [BEAT_W-1:0]  upstream_head;
  logic               load;
  logic               grant;
  logic [1:0]         pointer;
  logic [2:0]         remaining;
  logic [1:0]         chosen;
  logic [1:0]         following;
  logic [2:0]         left;
  logic [BEAT_W-1:0]  chosen_beat;

  // Buffer the local partitions
  wgu_drain_buffer #(
    .WIDTH(DRAIN_W + 1),
    .DEPTH(DRAIN_CREDITS)
  ) u_west_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(west_valid),
    .push_data({west_last, west_data}),
    .pop(grant && chosen == WEST),
    .head_valid(west_head_valid),
    .head_data(west_head),
    .credit(west_credit)
  );

  wgu_drain_buffer #(
    .WIDTH(DRAIN_W + 1),
    .DEPTH(DRAIN_CREDITS)
  ) u_east_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(east_valid),
    .push_data({east_last, east_data}),
    .pop(grant && chosen == EAST),
    .head_valid(east_head_valid),
    .head_data(east_head),
    .credit(east_credit)
  );

  // Take the upstream stage through a skid buffer with registered ready
  if (ROW < ROWS - 1) begin : g_upstream
    wgu_skid_buffer #(
      .WIDTH(BEAT_W)
    ) u_upstream_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(upstream_valid),
      .in_ready(upstream_ready),
      .in_data(upstream_beat),
      .out_valid(upstream_head_valid),
      .out_ready(grant && chosen == UPSTREAM),
      .out_data(upstream_head)
    );
  end else begin : g_no_upstream
    assign upstream_ready = 1'b0;
    assign upstream_head_valid = 1'b0;
    assign upstream_head = '0;
  end

  assign load = ~out_valid | out_ready;
  assign grant = load & (upstream_head_valid | west_head_valid | east_head_valid);

  // Pick the first waiting input from the pointer on
  always_comb begin
    case (pointer)
      UPSTREAM: chosen = upstream_head_valid ? UPSTREAM : west_head_valid ? WEST : EAST;
      WEST: chosen = west_head_valid ? WEST : east_head_valid ? EAST : UPSTREAM;
      default: chosen = east_head_valid ? EAST : upstream_head_valid ? UPSTREAM : WEST;
    endcase
  end

  // Weigh the chosen input's turn
  always_comb begin
    following = (chosen == EAST) ? UPSTREAM : chosen + 1'b1;
    if (chosen == pointer) begin
      left = remaining;
    end else if (chosen == UPSTREAM) begin
      left = UPSTREAM_WEIGHT;
    end else begin
      left = 3'd1;
    end
  end

  always_comb begin
    case (chosen)
      UPSTREAM: chosen_beat = upstream_head;
      WEST: chosen_beat = {WEST_TID, west_head};
      default: chosen_beat = {EAST_TID, east_head};
    endcase
  end

  // Advance the round and load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= UPSTREAM;
      remaining <= UPSTREAM_WEIGHT;
      out_valid <= 1'b0;
    end else begin
      if (grant) begin
        out_valid <= 1'b1;
        if (left > 3'd1) begin
          pointer <= chosen;
          remaining <= left - 1'b1;
        end else begin
          pointer <= following;
          remaining <= (following == UPSTREAM) ? UPSTREAM_WEIGHT : 3'd1;
        end
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      out_beat <= chosen_beat;
    end
  end

endmodule
