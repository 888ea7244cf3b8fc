// Broadcast pipeline stage

module wgu_broadcast_stage #(
  parameter int CONTROL_W = 4,
  parameter int DATA_W = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CONTROL_W-1:0] in_control,
  input  logic [DATA_W-1:0]    in_data,
  output logic [CONTROL_W-1:0] out_control,
  output logic [DATA_W-1:0]    out_data
);

  // Reset the control bits only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control <= '0;
    end else begin
      out_control <= in_control;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
