// PE row

module wgu_pe_row
  import wgu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [63:0]         in_act,
  input  logic [63:0]         in_grad,
  input  logic [2:0]          in_pass,
  input  logic                in_k,
  input  logic                in_clear,
  output logic signed [20:0]  sum_k0,
  output logic signed [20:0]  sum_k1
);

  localparam int HALF = COLUMNS / 2;

  logic               operand_valid;
  logic               operand_k;
  logic               operand_clear;
  logic signed [7:0]  operand_act [COLUMNS];
  logic signed [7:0]  operand_grad [COLUMNS];

  logic               product_valid;
  logic               product_k;
  logic               product_clear;
  logic signed [15:0] product [COLUMNS];

  logic               partial_valid;
  logic               partial_k;
  logic               partial_clear;
  logic signed [17:0] partial_low;
  logic signed [17:0] partial_high;

  logic signed [20:0] accumulator [2];

  // control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      partial_valid <= product_valid;
    end
  end

  // register the operands of this pass
  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_k <= in_k;
      operand_clear <= in_clear;
      for (int column = 0; column < COLUMNS; column++) begin
        logic [3:0] token;
        token = 4'(COLUMNS) * {1'b0, in_pass} + 4'(column);
        if (token < 4'd8) begin
          operand_act[column] <= in_act[8*token[2:0] +: 8];
          operand_grad[column] <= in_grad[8*token[2:0] +: 8];
        end else begin
          operand_act[column] <= 8'sd0;
          operand_grad[column] <= 8'sd0;
        end
      end
    end
  end

  // Multiply and add without a load enable. The operands only change with a valid pass,
  // and only the valid flags decide what the accumulator takes, so the hold mux would
  // only lengthen the multiplier's cycle.
  always_ff @(posedge clk) begin
    product_k <= operand_k;
    product_clear <= operand_clear;
    for (int column = 0; column < COLUMNS; column++) begin
      product[column] <= operand_act[column] * operand_grad[column];
    end
  end

  // add the two halves of the row
  always_ff @(posedge clk) begin
    logic signed [17:0] low;
    logic signed [17:0] high;
    low = '0;
    high = '0;
    for (int column = 0; column < HALF; column++) begin
      low = low + 18'(product[column]);
    end
    for (int column = HALF; column < COLUMNS; column++) begin
      high = high + 18'(product[column]);
    end
    partial_k <= product_k;
    partial_clear <= product_clear;
    partial_low <= low;
    partial_high <= high;
  end

  // accumulate over the scale block
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      if (partial_clear) begin
        accumulator[partial_k] <= 21'(partial_low) + 21'(partial_high);
      end else begin
        accumulator[partial_k] <= accumulator[partial_k] + 21'(partial_low) + 21'(partial_high);
      end
    end
  end

  assign sum_k0 = accumulator[0];
  assign sum_k1 = accumulator[1];

endmodule
