// Tile sequencer

module wgu_tile_sequencer
  import wgu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_valid,
  input  logic [12:0] tile_entry,
  output logic        tile_pop,
  input  logic        grad_valid,
  input  logic [3:0]  grad_tag,
  input  logic        grad_slot,
  input  logic        grad_discard,
  output logic        grad_pop,
  output logic        grad_free_valid,
  output logic        grad_free_slot,
  input  logic [15:0] slot_valid,
  input  logic [15:0] slot_bad,
  input  logic [15:0] slot_in_use,
  output logic        claim_valid,
  output logic [3:0]  claim_slot,
  output logic        release_valid,
  output logic [3:0]  release_slot,
  output logic [3:0]  select_slot,
  input  logic [15:0] outer_mask,
  input  logic        issue_idle,
  input  logic        shadow_busy,
  output logic        prepare_valid,
  output logic        prepare_half,
  output logic        prepare_grad_slot,
  output logic [15:0] prepare_outer_mask,
  output logic        prepare_job_first,
  output logic        prepare_job_last,
  output logic        prepare_acc_half,
  output logic [3:0]  prepare_job_slot,
  output logic        act_free,
  output logic        tag_mismatch,
  output logic        framing
);

  typedef enum logic [1:0] {
    STATE_TAG,
    STATE_JOB,
    STATE_DECIDE
  } state_t;

  state_t state;

  logic tile_half;
  logic tile_drop;
  logic tile_discard;
  logic [3:0] tile_slot;
  logic tile_first;
  logic tile_last;
  logic [3:0] tile_tag;

  logic [3:0] tag_distance;
  logic tile_older;
  logic tag_match;

  logic discarded;
  logic paired;
  logic paired_slot;
  logic orphan;
  logic job_open;
  logic job_bad;
  logic [3:0] job_slot;
  logic acc_half;

  logic slot_ready;
  logic claim_bad;
  logic compute;

  assign tile_half = tile_entry[12];
  assign tile_drop = tile_entry[11];
  assign tile_discard = tile_entry[10];
  assign tile_slot = tile_entry[USER_SLOT_LSB +: SLOT_W];
  assign tile_first = tile_entry[USER_FIRST];
  assign tile_last = tile_entry[USER_LAST];
  assign tile_tag = tile_entry[USER_TAG_LSB +: TAG_W];

  // compare tags modulo 16
  assign tag_distance = grad_tag - tile_tag;
  assign tag_match = tag_distance == 4'd0;
  assign tile_older = !tag_match && tag_distance <= 4'd8;

  assign slot_ready = slot_valid[tile_slot] & ~slot_in_use[tile_slot];
  assign claim_bad = slot_bad[tile_slot] | discarded;
  assign compute = ~orphan & ~job_bad;

  assign select_slot = job_slot;

  // decide each tile's outcome, one step a cycle
  always_comb begin
    tile_pop = 1'b0;
    grad_pop = 1'b0;
    grad_free_valid = 1'b0;
    grad_free_slot = grad_slot;
    claim_valid = 1'b0;
    claim_slot = tile_slot;
    release_valid = 1'b0;
    release_slot = job_slot;
    prepare_valid = 1'b0;
    act_free = 1'b0;
    tag_mismatch = 1'b0;
    framing = 1'b0;

    case (state)
      STATE_TAG: begin
        // Free a dropped tile's half only once the tiles ahead are done, so the halves come
        // back in fill order and act_free never meets tile_done.
        if (tile_valid && !shadow_busy && tile_drop) begin
          if (issue_idle) begin
            act_free = 1'b1;
            tile_pop = 1'b1;
          end
        end else if (tile_valid && !shadow_busy && grad_valid) begin
          if (tag_match) begin
            grad_pop = 1'b1;
          end else if (tile_older) begin
            tag_mismatch = ~tile_discard;
          end else begin
            grad_pop = 1'b1;
            grad_free_valid = 1'b1;
            tag_mismatch = 1'b1;
          end
        end
      end

      STATE_JOB: begin
        if (tile_first) begin
          if (job_open) begin
            if (issue_idle) begin
              release_valid = 1'b1;
              framing = 1'b1;
            end
          end else if (slot_ready) begin
            claim_valid = 1'b1;
          end
        end else if (!job_open) begin
          framing = ~discarded;
        end else if (tile_slot != job_slot) begin
          framing = 1'b1;
        end
      end

      STATE_DECIDE: begin
        if (compute) begin
          prepare_valid = 1'b1;
          tile_pop = 1'b1;
        end else if (issue_idle) begin
          act_free = 1'b1;
          grad_free_valid = paired;
          grad_free_slot = paired_slot;
          release_valid = tile_last & ~orphan;
          tile_pop = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // step through tag check, job rules and outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_TAG;
      discarded <= 1'b0;
      paired <= 1'b0;
      paired_slot <= 1'b0;
      orphan <= 1'b0;
      job_open <= 1'b0;
      job_bad <= 1'b0;
      job_slot <= 4'd0;
      acc_half <= 1'b0;
    end else begin
      case (state)
        STATE_TAG: begin
          if (tile_valid && !shadow_busy && !tile_drop) begin
            if (grad_valid && tag_match) begin
              discarded <= tile_discard | grad_discard;
              paired <= 1'b1;
              paired_slot <= grad_slot;
              state <= STATE_JOB;
            end else if (grad_valid && tile_older) begin
              discarded <= 1'b1;
              paired <= 1'b0;
              state <= STATE_JOB;
            end
          end
        end

        STATE_JOB: begin
          if (tile_first) begin
            if (job_open) begin
              if (issue_idle) begin
                job_open <= 1'b0;
              end
            end else if (slot_ready) begin
              job_open <= 1'b1;
              job_bad <= claim_bad;
              job_slot <= tile_slot;
              orphan <= 1'b0;
              if (!claim_bad) begin
                acc_half <= ~acc_half;
              end
              state <= STATE_DECIDE;
            end
          end else begin
            orphan <= ~job_open;
            if (discarded || tile_slot != job_slot) begin
              job_bad <= 1'b1;
            end
            state <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          if (compute || issue_idle) begin
            if (tile_last && !orphan) begin
              job_open <= 1'b0;
            end
            state <= STATE_TAG;
          end
        end

        default: begin
          state <= STATE_TAG;
        end
      endcase
    end
  end

  // hand a computing tile to the shadow registers
  assign prepare_half = tile_half;
  assign prepare_grad_slot = paired_slot;
  assign prepare_outer_mask = outer_mask;
  assign prepare_job_first = tile_first;
  assign prepare_job_last = tile_last;
  assign prepare_acc_half = acc_half;
  assign prepare_job_slot = job_slot;

endmodule
