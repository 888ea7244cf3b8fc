// Port skid buffer

module wgu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_valid_next = skid_valid ? ~main_free : accept & ~main_free;

  // Track occupancy and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
    end
  end

  // Load data on free entries. The enables never depend on in_valid, so a
  // late port input only meets a 2:1 mux before its flop.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
