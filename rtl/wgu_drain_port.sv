// Drain output port

module wgu_drain_port
  import wgu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               offer_enable,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [DRAIN_W+3:0] in_beat,
  output logic               drain_tvalid,
  input  logic               drain_tready,
  output logic               drain_tlast,
  output logic [DRAIN_W-1:0] drain_tdata,
  output logic [2:0]         drain_tid,
  output logic               packet_sent
);

  logic               skid_valid;
  logic [DRAIN_W+3:0] skid_beat;
  logic               accept;
  logic               advance;
  logic               main_free;
  logic               skid_valid_next;
  logic [DRAIN_W+3:0] candidate;
  logic               candidate_valid;

  // Prepare the next beat from flops only, so drain_tready meets just the
  // load enable
  assign accept = in_valid & in_ready;
  assign advance = (~drain_tvalid | drain_tready) & offer_enable;
  assign main_free = ~drain_tvalid | drain_tready;
  assign candidate = skid_valid ? skid_beat : in_beat;
  assign candidate_valid = offer_enable & (skid_valid | accept);
  assign skid_valid_next = skid_valid ? ~advance : accept & ~advance;

  // Offer a new beat only while enabled. An offered beat stays until taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      drain_tvalid <= 1'b0;
      drain_tlast <= 1'b0;
      drain_tdata <= '0;
      drain_tid <= '0;
      packet_sent <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      packet_sent <= drain_tvalid & drain_tready & drain_tlast;
      if (main_free) begin
        drain_tvalid <= candidate_valid;
      end
      if (main_free & candidate_valid) begin
        {drain_tid, drain_tlast, drain_tdata} <= candidate;
      end
    end
  end

  // Capture the input while the skid entry is free
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= in_beat;
    end
  end

endmodule
