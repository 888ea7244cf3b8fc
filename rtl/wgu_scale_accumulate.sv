// Scale and accumulate

module wgu_scale_accumulate (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          handoff_valid,
  input  logic [167:0]  handoff_sum,
  input  logic [71:0]   handoff_exponent,
  input  logic [7:0]    handoff_nan,
  input  logic          handoff_bank,
  input  logic          handoff_block_last,
  input  logic [1:0]    bank_ready,
  output logic [3:0]    read_slot,
  input  logic [31:0]   read_data,
  output logic          write_valid,
  output logic [3:0]    write_slot,
  output logic [31:0]   write_data,
  output logic [15:0]   busy_slots,
  output logic          issued_last,
  output logic          issued_bank,
  output logic          landed_last,
  output logic          landed_bank
);

  localparam int LATENCY = 5;

  // hand-off register, one entry per row and kept weight
  logic               queue_valid;
  logic [2:0]         queue_index;
  logic               queue_bank;
  logic               queue_block_last;
  logic               queue_sign [8];
  logic [19:0]        queue_magnitude [8];
  logic [8:0]         queue_exponent [8];
  logic               queue_nan [8];

  // normalized term and the cached sum it adds to
  logic               term_valid;
  logic [31:0]        term_sum;
  logic [3:0]         term_slot;
  logic               term_last;
  logic               term_sign;
  logic [23:0]        term_significand;
  logic signed [10:0] term_lead;
  logic               term_zero;
  logic               term_nan;

  // slots in the adder
  logic               flight_valid [LATENCY];
  logic [3:0]         flight_slot [LATENCY];
  logic               flight_last [LATENCY];
  logic [3:0]         queue_slot;

  // load the hand-off register at the end of every scale block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_index <= 3'd0;
    end else if (handoff_valid) begin
      queue_valid <= 1'b1;
      queue_index <= 3'd0;
    end else if (queue_valid) begin
      queue_valid <= queue_index != 3'd7;
      queue_index <= queue_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      queue_bank <= handoff_bank;
      queue_block_last <= handoff_block_last;
      for (int entry = 0; entry < 8; entry++) begin
        logic signed [20:0] sum;
        sum = handoff_sum[21*entry +: 21];
        queue_sign[entry] <= sum[20];
        queue_magnitude[entry] <= sum[20] ? 20'(-sum) : sum[19:0];
        queue_exponent[entry] <= handoff_exponent[9*entry +: 9];
        queue_nan[entry] <= handoff_nan[entry];
      end
    end
  end

  // normalize the integer sum and apply both scales
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= queue_valid;
    end
  end

  // Read the cached sum here rather than in the adder, to keep the cache mux out of the
  // adder's first stage.
  assign queue_slot = {queue_bank, queue_index};
  assign read_slot = queue_slot;

  always_ff @(posedge clk) begin
    if (queue_valid) begin
      logic [19:0] magnitude;
      logic [4:0]  zeros;
      magnitude = queue_magnitude[queue_index];
      zeros = 5'd20;
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if (magnitude[bit_index]) begin
          zeros = 5'(19 - bit_index);
        end
      end
      term_sum <= read_data;
      term_slot <= queue_slot;
      term_last <= queue_block_last & (queue_index == 3'd7);
      term_sign <= queue_sign[queue_index];
      term_significand <= {magnitude << zeros, 4'd0};
      term_lead <= 11'(queue_exponent[queue_index]) - 11'sd247 - 11'(zeros);
      term_zero <= magnitude == 20'd0;
      term_nan <= queue_nan[queue_index];
    end
  end

  wgu_fp32_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(term_valid),
    .in_sum(term_sum),
    .in_term_sign(term_sign),
    .in_term_significand(term_significand),
    .in_term_lead(term_lead),
    .in_term_zero(term_zero),
    .in_term_nan(term_nan),
    .out_valid(write_valid),
    .out_sum(write_data)
  );

  // track each slot until its result lands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        flight_valid[stage] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= term_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        flight_valid[stage] <= flight_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_slot[0] <= term_slot;
    flight_last[0] <= term_last;
    for (int stage = 1; stage < LATENCY; stage++) begin
      flight_slot[stage] <= flight_slot[stage-1];
      flight_last[stage] <= flight_last[stage-1];
    end
  end

  always_comb begin
    busy_slots = '0;
    if (term_valid) begin
      busy_slots[term_slot] = 1'b1;
    end
    for (int stage = 0; stage < LATENCY; stage++) begin
      if (flight_valid[stage]) begin
        busy_slots[flight_slot[stage]] = 1'b1;
      end
    end
  end

  assign write_slot = flight_slot[LATENCY-1];
  assign issued_last = term_valid & term_last;
  assign issued_bank = term_slot[3];
  assign landed_last = flight_valid[LATENCY-1] & flight_last[LATENCY-1];
  assign landed_bank = flight_slot[LATENCY-1][3];

  // Keep the checks off until a reset edge has cleared the registers they watch.
  // The flag has an initial value because rst_n comes from a register and can
  // start high. Only the assertions read it, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A slot must never be read while its previous update is still in the adder,
  // and never before its bank is loaded.
  read_after_update: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !queue_valid || !busy_slots[queue_slot]);

  read_after_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !queue_valid || bank_ready[queue_bank]);

  handoff_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !handoff_valid || !queue_valid || queue_index == 3'd7);

endmodule
