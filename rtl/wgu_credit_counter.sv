// Credit counter

module wgu_credit_counter #(
  parameter int WIDTH = 2,
  parameter int RESET_VALUE = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (give & ~take) begin
      count_next = count + 1'b1;
    end else if (take & ~give) begin
      count_next = count - 1'b1;
    end
  end

  // Register the nonzero flag from the next count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= WIDTH'(RESET_VALUE);
      available <= RESET_VALUE != 0;
    end else begin
      count <= count_next;
      available <= count_next != '0;
    end
  end

endmodule
