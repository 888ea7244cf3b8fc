// FP32 accumulate adder

module wgu_fp32_add (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [31:0]         in_sum,
  input  logic                in_term_sign,
  input  logic [23:0]         in_term_significand,
  input  logic signed [10:0]  in_term_lead,
  input  logic                in_term_zero,
  input  logic                in_term_nan,
  output logic                out_valid,
  output logic [31:0]         out_sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand order, stage 1
  logic               order_valid;
  logic               order_nan;
  logic               order_infinity;
  logic               order_infinity_sign;
  logic               order_big_sign;
  logic               order_small_sign;
  logic [23:0]        order_big;
  logic [23:0]        order_small;
  logic signed [10:0] order_lead;
  logic [4:0]         order_shift;

  // alignment, stage 2
  logic               align_valid;
  logic               align_nan;
  logic               align_infinity;
  logic               align_infinity_sign;
  logic               align_big_sign;
  logic               align_small_sign;
  logic [23:0]        align_big;
  logic [26:0]        align_small;
  logic signed [10:0] align_lead;

  // add, stage 3
  logic               add_valid;
  logic               add_nan;
  logic               add_infinity;
  logic               add_infinity_sign;
  logic               add_sign;
  logic [27:0]        add_result;
  logic signed [10:0] add_lead;

  // normalize, stage 4
  logic               norm_valid;
  logic               norm_nan;
  logic               norm_infinity;
  logic               norm_infinity_sign;
  logic               norm_sign;
  logic               norm_zero;
  logic [27:0]        norm_result;
  logic signed [10:0] norm_lead;

  // round and pack, stage 5
  logic               round_valid;
  logic [31:0]        round_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      align_valid <= 1'b0;
      add_valid <= 1'b0;
      norm_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      order_valid <= in_valid;
      align_valid <= order_valid;
      add_valid <= align_valid;
      norm_valid <= add_valid;
      round_valid <= norm_valid;
    end
  end

  // decode the sum and order the operands by magnitude
  always_ff @(posedge clk) begin
    if (in_valid) begin
      logic [7:0]         sum_exponent;
      logic               sum_zero;
      logic               sum_special;
      logic signed [10:0] sum_lead;
      logic [23:0]        sum_significand;
      logic signed [10:0] distance;
      logic               sum_bigger;

      sum_exponent = in_sum[30:23];
      sum_zero = sum_exponent == 8'd0;
      sum_special = sum_exponent == 8'd255;
      sum_lead = 11'(sum_exponent) - 11'sd127;
      sum_significand = {1'b1, in_sum[22:0]};

      order_nan <= in_term_nan | (sum_special & (in_sum[22:0] != 23'd0));
      order_infinity <= sum_special & (in_sum[22:0] == 23'd0);
      order_infinity_sign <= in_sum[31];

      if (sum_zero) begin
        sum_bigger = 1'b0;
        distance = '0;
      end else if (in_term_zero) begin
        sum_bigger = 1'b1;
        distance = '0;
      end else if (sum_lead >= in_term_lead) begin
        sum_bigger = 1'b1;
        distance = sum_lead - in_term_lead;
      end else begin
        sum_bigger = 1'b0;
        distance = in_term_lead - sum_lead;
      end

      if (sum_bigger) begin
        order_big <= sum_significand;
        order_big_sign <= in_sum[31];
        order_lead <= sum_lead;
        order_small <= in_term_zero ? 24'd0 : in_term_significand;
        order_small_sign <= in_term_sign;
      end else begin
        order_big <= in_term_zero ? 24'd0 : in_term_significand;
        order_big_sign <= in_term_sign;
        order_lead <= in_term_lead;
        order_small <= sum_zero ? 24'd0 : sum_significand;
        order_small_sign <= in_sum[31];
      end

      // a shift of 28 or more leaves only sticky bits
      order_shift <= (distance > 11'sd28) ? 5'd28 : distance[4:0];
    end
  end

  // shift the smaller operand right, keeping guard, round and sticky
  always_ff @(posedge clk) begin
    if (order_valid) begin
      logic [58:0] shifted;
      shifted = {order_small, 3'b000, 32'd0} >> order_shift;
      align_small <= {shifted[58:33], shifted[32] | (shifted[31:0] != 32'd0)};
      align_big <= order_big;
      align_big_sign <= order_big_sign;
      align_small_sign <= order_small_sign;
      align_lead <= order_lead;
      align_nan <= order_nan;
      align_infinity <= order_infinity;
      align_infinity_sign <= order_infinity_sign;
    end
  end

  // Add or subtract. Only an unshifted operand can exceed the bigger one, so the reverse
  // difference is exact when taken.
  always_ff @(posedge clk) begin
    if (align_valid) begin
      logic [28:0] larger;
      logic [28:0] smaller;
      logic [28:0] forward;
      logic [27:0] backward;
      larger = {2'b00, align_big, 3'b000};
      smaller = {2'b00, align_small};
      forward = larger - smaller;
      backward = 28'(smaller - larger);
      if (align_big_sign == align_small_sign) begin
        add_result <= 28'(larger + smaller);
        add_sign <= align_big_sign;
      end else if (forward[28]) begin
        add_result <= backward;
        add_sign <= align_small_sign;
      end else begin
        add_result <= forward[27:0];
        add_sign <= align_big_sign;
      end
      add_lead <= align_lead;
      add_nan <= align_nan;
      add_infinity <= align_infinity;
      add_infinity_sign <= align_infinity_sign;
    end
  end

  // normalize so the leading one sits at bit 27
  always_ff @(posedge clk) begin
    if (add_valid) begin
      logic [4:0] zeros;
      zeros = 5'd28;
      for (int bit_index = 0; bit_index < 28; bit_index++) begin
        if (add_result[bit_index]) begin
          zeros = 5'(27 - bit_index);
        end
      end
      norm_result <= add_result << zeros;
      norm_lead <= add_lead + 11'sd1 - 11'(zeros);
      norm_zero <= add_result == 28'd0;
      norm_sign <= add_sign;
      norm_nan <= add_nan;
      norm_infinity <= add_infinity;
      norm_infinity_sign <= add_infinity_sign;
    end
  end

  // Round to nearest even, then flush, saturate and pack. The result is registered
  // here because the cache write behind it fans out to every slot.
  always_ff @(posedge clk) begin
    if (norm_valid) begin
      logic [23:0]        significand;
      logic               round_up;
      logic [24:0]        rounded;
      logic signed [10:0] lead;
      logic [22:0]        fraction;

      significand = norm_result[27:4];
      round_up = norm_result[3] & ((norm_result[2:0] != 3'd0) | significand[0]);
      rounded = {1'b0, significand} + 25'(round_up);
      lead = norm_lead + 11'(rounded[24]);
      fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

      if (norm_nan) begin
        round_sum <= QUIET_NAN;
      end else if (norm_infinity) begin
        round_sum <= {norm_infinity_sign, 8'hFF, 23'd0};
      end else if (norm_zero || lead < -11'sd126) begin
        round_sum <= 32'd0;
      end else if (lead > 11'sd127) begin
        round_sum <= {norm_sign, 8'hFF, 23'd0};
      end else begin
        round_sum <= {norm_sign, 8'(lead + 11'sd127), fraction};
      end
    end
  end

  assign out_valid = round_valid;
  assign out_sum = round_sum;

endmodule
