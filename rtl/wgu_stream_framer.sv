// Stream framing and length check

module wgu_stream_framer #(
  parameter int DATA_W = 8,
  parameter int HEAD_W = 4,
  parameter int LENGTH = 9
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_take,
  input  logic [DATA_W-1:0] in_data,
  input  logic [HEAD_W-1:0] in_head,
  input  logic              in_last,
  output logic              in_packet,
  output logic              out_valid,
  output logic              out_end,
  output logic              out_discard,
  output logic              out_drop,
  output logic [DATA_W-1:0] out_data,
  output logic [HEAD_W-1:0] out_head
);

  localparam int COUNT_W = $clog2(LENGTH + 1);
  localparam logic [COUNT_W-1:0] LAST_POSITION = COUNT_W'(LENGTH - 1);
  localparam logic [COUNT_W-1:0] END_POSITION = COUNT_W'(LENGTH);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] position;
  logic               in_range;
  logic               exact;
  logic               early;
  logic               first;

  // Find the position of this beat in its packet
  assign position = in_packet ? count : '0;
  assign in_range = position < END_POSITION;
  assign exact = position == LAST_POSITION;
  assign early = position < LAST_POSITION;

  // Count beats and mark the end. The first packet after a reset that ends
  // early is the remainder of a packet cut by the reset, so its end is marked
  // dropped as well as discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      count <= '0;
      first <= 1'b1;
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_discard <= 1'b0;
      out_drop <= 1'b0;
      out_head <= '0;
    end else begin
      out_valid <= in_take & in_range;
      out_end <= in_take & in_last;
      out_discard <= in_take & in_last & ~exact;
      out_drop <= in_take & in_last & first & early;
      if (in_take & in_last) begin
        first <= 1'b0;
      end
      if (in_take) begin
        in_packet <= ~in_last;
        if (in_last) begin
          count <= '0;
        end else if (in_range) begin
          count <= position + 1'b1;
        end
      end
      if (in_take & ~in_packet) begin
        out_head <= in_head;
      end
    end
  end

  // Pass data on every cycle, qualified by out_valid
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
