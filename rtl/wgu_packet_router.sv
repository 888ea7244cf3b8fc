// Destination decode of a routed stream

module wgu_packet_router
  import wgu_pkg::*;
#(
  parameter int DATA_W = 8,
  parameter int FIELD_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_end,
  input  logic                  in_discard,
  input  logic                  in_drop,
  input  logic [2:0]            in_dest,
  input  logic [FIELD_W-1:0]      in_tag,
  input  logic [DATA_W-1:0]     in_data,
  output logic [PARTITIONS-1:0] out_valid,
  output logic [PARTITIONS-1:0] out_end,
  output logic [PARTITIONS-1:0] out_discard,
  output logic [PARTITIONS-1:0] out_drop,
  output logic [FIELD_W-1:0]      out_tag,
  output logic [DATA_W-1:0]     out_data
);

  logic [PARTITIONS-1:0] select;

  // Decode the destination
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      select[p] = in_dest == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_end <= '0;
      out_discard <= '0;
      out_drop <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= select & {PARTITIONS{in_valid}};
      out_end <= select & {PARTITIONS{in_end}};
      out_discard <= select & {PARTITIONS{in_discard}};
      out_drop <= select & {PARTITIONS{in_drop}};
      out_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
