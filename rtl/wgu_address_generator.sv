// Address generator and op pipeline

module wgu_address_generator
  import wgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_ready,
  output logic         block_start,
  input  logic [3:0]   block_number,
  input  logic [15:0]  block_index,
  input  logic         block_last,
  input  logic         tile_pending,
  input  logic         tile_half,
  input  logic [15:0]  tile_outer_mask,
  input  logic         tile_job_first,
  input  logic         tile_job_last,
  input  logic         tile_acc_half,
  input  logic         bank_credit,
  output logic         read_enable,
  output logic [3:0]   read_block,
  output logic [3:0]   read_group,
  output logic         load,
  output logic         load_half,
  output logic         tile_done,
  output logic         half_release,
  output logic         issue_idle,
  input  logic [31:0]  block_scale,
  input  logic [31:0]  grad_exponent,
  output logic         op_valid,
  output logic [31:0]  op_sel,
  output logic         op_k,
  output logic [2:0]   op_pass,
  output logic [3:0]   op_g,
  output logic [3:0]   op_b,
  output logic         op_block_first,
  output logic         op_block_last,
  output logic         op_tile_last,
  output logic         op_job_first_tile,
  output logic         op_job_last_tile,
  output logic         op_acc_half,
  output logic [15:0]  op_outer_mask,
  output logic [63:0]  op_act_exp,
  output logic [31:0]  op_grad_exp
);

  // issue stage, which holds the SRAM read address
  logic issue_valid;
  logic [3:0] issue_block;
  logic [3:0] issue_group;
  logic issue_k;
  logic [PASS_W-1:0] issue_pass;
  logic issue_read;
  logic issue_block_first;
  logic issue_last_block;
  logic [15:0] issue_index;

  // SRAM output stage
  logic read_valid;
  logic [3:0] read_stage_block;
  logic [3:0] read_stage_group;
  logic read_stage_k;
  logic [PASS_W-1:0] read_stage_pass;
  logic read_stage_block_first;
  logic read_stage_block_last;
  logic read_stage_tile_last;
  logic read_stage_job_first;
  logic read_stage_job_last;
  logic read_stage_acc_half;
  logic [15:0] read_stage_outer_mask;
  logic [15:0] read_stage_index;

  // The half and the gradient slot are freed this many ops ahead of the tile's last op, see wgu_partition.
  localparam int RELEASE_LEAD = 8;
  localparam int RELEASE_OP = 2 * GROUPS * PASSES - 1 - RELEASE_LEAD;
  localparam int RELEASE_GROUP = RELEASE_OP / (2 * PASSES);
  localparam int RELEASE_K = (RELEASE_OP / PASSES) % 2;
  localparam int RELEASE_PASS = RELEASE_OP % PASSES;

  logic [1:0] credits;
  logic pass_last;
  logic block_end;
  logic in_block;

  assign pass_last = issue_pass == PASS_W'(PASSES - 1);
  assign block_end = issue_valid & (issue_group == 4'd15) & issue_k & pass_last;
  assign in_block = issue_valid & ~block_end;
  assign block_start = ~in_block & block_ready & (credits != 2'd0);

  assign tile_done = block_end & issue_last_block;
  assign half_release = issue_valid & issue_last_block & (issue_group == 4'(RELEASE_GROUP))
                        & (issue_k == 1'(RELEASE_K)) & (issue_pass == PASS_W'(RELEASE_PASS));
  assign issue_idle = ~issue_valid & ~tile_pending;

  assign read_enable = issue_read;
  assign read_block = issue_block;
  assign read_group = issue_group;

  // take a bank credit at each kept block's first op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, block_start} + {1'b0, bank_credit};
    end
  end

  // step through g, k and pass within a kept block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_block <= 4'd0;
      issue_group <= 4'd0;
      issue_k <= 1'b0;
      issue_pass <= '0;
      issue_read <= 1'b0;
      issue_block_first <= 1'b0;
      issue_last_block <= 1'b0;
      issue_index <= 16'd0;
    end else if (in_block) begin
      issue_block_first <= 1'b0;
      if (pass_last) begin
        issue_pass <= '0;
        issue_k <= ~issue_k;
        issue_read <= issue_k;
        if (issue_k) begin
          issue_group <= issue_group + 4'd1;
        end
      end else begin
        issue_pass <= issue_pass + PASS_W'(1);
        issue_read <= 1'b0;
      end
    end else if (block_start) begin
      issue_valid <= 1'b1;
      issue_block <= block_number;
      issue_group <= 4'd0;
      issue_k <= 1'b0;
      issue_pass <= '0;
      issue_read <= 1'b1;
      issue_block_first <= 1'b1;
      issue_last_block <= block_last;
      issue_index <= block_index;
    end else begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_block_first <= 1'b0;
    end
  end

  // carry the op through the SRAM cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      load <= 1'b0;
      load_half <= 1'b0;
      read_stage_block <= 4'd0;
      read_stage_group <= 4'd0;
      read_stage_k <= 1'b0;
      read_stage_pass <= '0;
      read_stage_block_first <= 1'b0;
      read_stage_block_last <= 1'b0;
      read_stage_tile_last <= 1'b0;
      read_stage_job_first <= 1'b0;
      read_stage_job_last <= 1'b0;
      read_stage_acc_half <= 1'b0;
      read_stage_outer_mask <= 16'd0;
      read_stage_index <= 16'd0;
    end else begin
      read_valid <= issue_valid;
      load <= issue_read;
      load_half <= tile_half;
      read_stage_block <= issue_block;
      read_stage_group <= issue_group;
      read_stage_k <= issue_k;
      read_stage_pass <= issue_pass;
      read_stage_block_first <= issue_block_first;
      read_stage_block_last <= block_end;
      read_stage_tile_last <= tile_done;
      read_stage_job_first <= tile_job_first;
      read_stage_job_last <= tile_job_last;
      read_stage_acc_half <= tile_acc_half;
      read_stage_outer_mask <= tile_outer_mask;
      read_stage_index <= issue_index;
    end
  end

  // register the op for the back, with four copies of each row select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_k <= 1'b0;
      op_pass <= 3'd0;
      op_g <= 4'd0;
      op_b <= 4'd0;
      op_block_first <= 1'b0;
      op_block_last <= 1'b0;
      op_tile_last <= 1'b0;
      op_job_first_tile <= 1'b0;
      op_job_last_tile <= 1'b0;
      op_acc_half <= 1'b0;
      op_outer_mask <= 16'd0;
      op_sel <= 32'd0;
    end else begin
      op_valid <= read_valid;
      op_k <= read_stage_k;
      op_pass <= 3'(read_stage_pass);
      op_g <= read_stage_group;
      op_b <= read_stage_block;
      op_block_first <= read_stage_block_first;
      op_block_last <= read_stage_block_last;
      op_tile_last <= read_stage_tile_last;
      op_job_first_tile <= read_stage_job_first;
      op_job_last_tile <= read_stage_job_last;
      op_acc_half <= read_stage_acc_half;
      op_outer_mask <= read_stage_outer_mask;
      for (int row = 0; row < 4; row++) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          op_sel[2*(4*row + copy) +: 2] <= read_stage_index[4*row + 2*read_stage_k +: 2];
        end
      end
    end
  end

  // pick each row's activation scales by its kept channels
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int k = 0; k < 2; k++) begin
        op_act_exp[8*(2*row + k) +: 8] <= block_scale[8*read_stage_index[4*row + 2*k +: 2] +: 8];
      end
    end
    op_grad_exp <= grad_exponent;
  end

endmodule
