// Partition port testbench

module wgu_partition_tb;

  // stream and partition shape
  localparam int ACT_SCALE_BEATS = 8;
  localparam int ACT_BEATS = 264;
  localparam int GRAD_BEATS = 33;
  localparam int MASK_BEATS = 9;
  localparam int TOKENS = 128;
  localparam int CHANNELS = 64;
  localparam int ROWS = 4;
  localparam int BLOCKS = 16;
  localparam int SCALE_BLOCKS = 4;
  localparam int SLOTS = 16;
  localparam int ACT_HALVES = 2;
  localparam int GRAD_SLOTS = 2;
  localparam int DRAIN_CREDITS = 4;

  // run plan
  localparam int TILES = 5;
  localparam int JOBS = 4;
  localparam int GRAD_PACKETS = TILES + 2;
  localparam int DRAIN_DEPTH = JOBS * BLOCKS * ROWS;
  localparam int FIRST_TAG = 14;
  localparam int SHORT_BEATS = 17;
  localparam int DROPPED_TILE_BEATS = 30;
  localparam int DROPPED_MASK_BEATS = 4;
  localparam int DROPPED_TAG_STEP = 5;
  localparam int GAP_PERCENT = 10;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LIMIT = 10;

  // The dropped packets go first, while no tile can return a gradient credit, so every
  // credit seen in this window belongs to them.
  localparam int DISCARD_CREDIT_CYCLES = 8;

  // Scale codes stay within 120 to 130, so every product term is a whole multiple of
  // 2^UNIT_EXPONENT and a 64-bit integer holds each accumulator exactly before rounding.
  localparam int SCALE_LOW = 120;
  localparam int SCALE_SPAN = 11;
  localparam int UNIT_EXPONENT = 2 * SCALE_LOW - 266;

  // partition ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic act_in_valid;
  logic [255:0] act_in_data;
  logic act_in_end;
  logic act_in_discard;
  logic act_in_drop;
  logic [9:0] act_in_user;
  logic grad_in_valid;
  logic [127:0] grad_in_data;
  logic grad_in_end;
  logic grad_in_discard;
  logic grad_in_drop;
  logic [3:0] grad_in_tag;
  logic mask_in_valid;
  logic [31:0] mask_in_data;
  logic mask_in_end;
  logic mask_in_discard;
  logic mask_in_drop;
  logic [3:0] mask_in_slot;
  logic act_credit;
  logic grad_credit;
  logic slot_release;
  logic [3:0] slot_release_id;
  logic drain_valid;
  logic [63:0] drain_data;
  logic drain_last;
  logic drain_credit;
  logic [2:0] error_event;

  wgu_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .act_in_valid(act_in_valid),
    .act_in_data(act_in_data),
    .act_in_end(act_in_end),
    .act_in_discard(act_in_discard),
    .act_in_drop(act_in_drop),
    .act_in_user(act_in_user),
    .grad_in_valid(grad_in_valid),
    .grad_in_data(grad_in_data),
    .grad_in_end(grad_in_end),
    .grad_in_discard(grad_in_discard),
    .grad_in_drop(grad_in_drop),
    .grad_in_tag(grad_in_tag),
    .mask_in_valid(mask_in_valid),
    .mask_in_data(mask_in_data),
    .mask_in_end(mask_in_end),
    .mask_in_discard(mask_in_discard),
    .mask_in_drop(mask_in_drop),
    .mask_in_slot(mask_in_slot),
    .act_credit(act_credit),
    .grad_credit(grad_credit),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_credit(drain_credit),
    .error_event(error_event)
  );

  // tile operands
  logic [7:0] act_value [TILES][TOKENS][CHANNELS];
  logic [7:0] act_scale [TILES][CHANNELS][SCALE_BLOCKS];
  logic [7:0] grad_value [TILES][TOKENS][ROWS];
  logic [7:0] grad_scale [TILES][ROWS][SCALE_BLOCKS];
  logic [9:0] tile_user [TILES];
  bit tile_end_alone [TILES];
  bit tile_no_gaps [TILES];

  // jobs and mask packets
  logic [3:0] job_slot [JOBS];
  int job_first_tile [JOBS];
  int job_last_tile [JOBS];
  logic [15:0] job_outer [JOBS];
  logic [1:0] job_index [JOBS][BLOCKS][ROWS][2];
  logic [31:0] mask_beat [JOBS][MASK_BEATS];
  bit mask_end_alone [JOBS];

  // gradient packets, the two dropped ones first
  int packet_tile [GRAD_PACKETS];
  int packet_beats [GRAD_PACKETS];
  bit packet_discard [GRAD_PACKETS];
  bit packet_end_alone [GRAD_PACKETS];
  bit packet_no_gaps [GRAD_PACKETS];

  // expected drain
  logic [64:0] expected [DRAIN_DEPTH];
  int expected_total;

  // source credits, counted on both sides so that each counter has one writer
  int act_started;
  int act_returned;
  int grad_started;
  int grad_returned;
  int mask_started [SLOTS];
  int mask_released [SLOTS];
  int releases;

  // drain sink
  int drain_count;
  int drain_held;
  int credit_due [DRAIN_DEPTH];
  int credits_scheduled;
  int credits_returned;

  // outcome
  int cycle;
  int reset_edges;
  bit judging;
  int errors;
  string first_error;
  bit finished;
  event traffic_start;
  bit act_done;
  int tiles_done;
  bit grad_done;
  bit mask_done;
  logic [31:0] random_state;
  real period_ns;
  int seed;

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // verdict helpers
  // Print the verdict once, because the time step still completes after $finish.
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  task automatic report(input string text);
    if (finished) begin
      return;
    end
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    $display("CHECK FAILED at cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // The bench keeps its own generator, because gate simulation reseeds $urandom.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int span);
    return low + int'(next_random() % span);
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // reference arithmetic
  function automatic int top_bit(input longint unsigned magnitude);
    for (int position = 63; position >= 0; position--) begin
      if (magnitude[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Round a multiple of 2^UNIT_EXPONENT to 24 significant bits, ties to even.
  function automatic longint round_binary32(input longint value);
    longint unsigned magnitude;
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    int shift;

    magnitude = (value < 0) ? longint'(-value) : longint'(value);
    shift = top_bit(magnitude) - 23;
    if (shift <= 0) begin
      return value;
    end
    kept = magnitude >> shift;
    rest = magnitude & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept++;
    end
    magnitude = kept << shift;
    return (value < 0) ? -longint'(magnitude) : longint'(magnitude);
  endfunction

  function automatic logic [31:0] binary32_code(input longint value);
    longint unsigned magnitude;
    longint unsigned fraction;
    int position;

    if (value == 0) begin
      return 32'h0000_0000;
    end
    magnitude = (value < 0) ? longint'(-value) : longint'(value);
    position = top_bit(magnitude);
    fraction = (position >= 23) ? (magnitude >> (position - 23)) : (magnitude << (23 - position));
    return {value < 0, 8'(position + UNIT_EXPONENT + 127), fraction[22:0]};
  endfunction

  // Build the run plan. The long loops run over one flat index, because Verilator unrolls
  // short nested loops and would copy the whole reference into the model.
  task automatic plan_jobs();
    int job;
    int block;
    int row;
    int kept;
    int drop;

    job_slot = '{4'd3, 4'd9, 4'd9, 4'd0};
    job_first_tile = '{0, 1, 2, 4};
    job_last_tile = '{0, 1, 3, 4};

    // each group of four blocks keeps two, three or four, and the last job is dense
    for (int item = 0; item < JOBS * 4; item++) begin
      job = item / 4;
      if (item % 4 == 0) begin
        job_outer[job] = 16'hFFFF;
        mask_end_alone[job] = (job == 1);
      end
      if (job != JOBS - 1) begin
        kept = pick(2, 3);
        for (int dropped = 0; dropped < 4 - kept; dropped++) begin
          drop = pick(0, 4);
          while (!job_outer[job][4 * (item % 4) + drop]) begin
            drop = (drop + 1) % 4;
          end
          job_outer[job][4 * (item % 4) + drop] = 1'b0;
        end
      end
    end

    // beat 0 holds the outer mask, then two blocks a beat
    for (int item = 0; item < JOBS * BLOCKS * ROWS; item++) begin
      job = item / (BLOCKS * ROWS);
      block = (item / ROWS) % BLOCKS;
      row = item % ROWS;
      if (block == 0 && row == 0) begin
        mask_beat[job][0] = {16'(next_random()), job_outer[job]};
      end
      for (int k = 0; k < 2; k++) begin
        job_index[job][block][row][k] = 2'(pick(0, 4));
        mask_beat[job][1 + block / 2][16 * (block % 2) + 4 * row + 2 * k +: 2] = job_index[job][block][row][k];
      end
    end
  endtask

  task automatic plan_tiles();
    int job;
    int tile;
    int token;
    int channel;

    for (tile = 0; tile < TILES; tile++) begin
      job = 0;
      for (int candidate = 0; candidate < JOBS; candidate++) begin
        if (tile >= job_first_tile[candidate] && tile <= job_last_tile[candidate]) begin
          job = candidate;
        end
      end
      tile_user[tile] = {4'((FIRST_TAG + tile) % 16), tile == job_last_tile[job], tile == job_first_tile[job],
                         job_slot[job]};
      tile_end_alone[tile] = (tile == 1);
      tile_no_gaps[tile] = (tile == 1);
    end

    // draw the operands, and the scales in the passes of tokens 0 to 3
    for (int item = 0; item < TILES * TOKENS * CHANNELS; item++) begin
      tile = item / (TOKENS * CHANNELS);
      token = (item / CHANNELS) % TOKENS;
      channel = item % CHANNELS;
      act_value[tile][token][channel] = 8'(next_random());
      if (channel < ROWS) begin
        grad_value[tile][token][channel] = 8'(next_random());
      end
      if (token < SCALE_BLOCKS) begin
        act_scale[tile][channel][token] = 8'(pick(SCALE_LOW, SCALE_SPAN));
        if (channel < ROWS) begin
          grad_scale[tile][channel][token] = 8'(pick(SCALE_LOW, SCALE_SPAN));
        end
      end
    end

    // Packet 3 carries tile 1 and ends on a marker without a beat and with discard low,
    // which only a source at the partition's own ports can send.
    for (int packet = 0; packet < GRAD_PACKETS; packet++) begin
      packet_tile[packet] = (packet < 2) ? 0 : packet - 2;
      packet_beats[packet] = (packet == 0) ? SHORT_BEATS : GRAD_BEATS;
      packet_discard[packet] = (packet < 2);
      packet_end_alone[packet] = (packet == 1 || packet == 3);
      packet_no_gaps[packet] = (packet == 3);
    end
  endtask

  // expected drain, job by job
  task automatic compute_expected();
    longint accumulator [2];
    longint sum [SCALE_BLOCKS];
    int job;
    int block;
    int row;
    int channel;
    int exponent;

    expected_total = 0;
    for (int item = 0; item < JOBS * BLOCKS * ROWS; item++) begin
      job = item / (BLOCKS * ROWS);
      block = (item / ROWS) % BLOCKS;
      row = item % ROWS;
      if (job_outer[job][block]) begin
        for (int k = 0; k < 2; k++) begin
          channel = 4 * block + int'(job_index[job][block][row][k]);
          accumulator[k] = 0;
          for (int tile = job_first_tile[job]; tile <= job_last_tile[job]; tile++) begin
            sum = '{default: 0};
            for (int token = 0; token < TOKENS; token++) begin
              sum[token / 32] += longint'($signed(grad_value[tile][token][row])) *
                                 longint'($signed(act_value[tile][token][channel]));
            end
            for (int scale_block = 0; scale_block < SCALE_BLOCKS; scale_block++) begin
              exponent = int'(act_scale[tile][channel][scale_block]) + int'(grad_scale[tile][row][scale_block]) -
                         2 * SCALE_LOW;
              accumulator[k] = round_binary32(accumulator[k] + (sum[scale_block] <<< exponent));
            end
          end
        end
        expected[expected_total] = {1'b0, binary32_code(accumulator[1]), binary32_code(accumulator[0])};
        expected_total++;
      end

      // mark the job's last beat
      if (item % (BLOCKS * ROWS) == BLOCKS * ROWS - 1) begin
        expected[expected_total - 1][64] = 1'b1;
      end
    end
  endtask

  // stream beats
  function automatic logic [255:0] act_beat(input int tile, input int beat);
    logic [255:0] data;
    int number;
    int block;
    int group;

    if (beat < ACT_SCALE_BEATS) begin
      for (int local_channel = 0; local_channel < 8; local_channel++) begin
        for (int scale_block = 0; scale_block < SCALE_BLOCKS; scale_block++) begin
          data[8 * (4 * local_channel + scale_block) +: 8] =
            act_scale[tile][8 * beat + local_channel][scale_block];
        end
      end
    end else begin
      number = beat - ACT_SCALE_BEATS;
      block = number / 16;
      group = number % 16;
      for (int c = 0; c < 4; c++) begin
        for (int t = 0; t < 8; t++) begin
          data[8 * (8 * c + t) +: 8] = act_value[tile][8 * group + t][4 * block + c];
        end
      end
    end
    return data;
  endfunction

  function automatic logic [127:0] grad_beat(input int tile, input int beat);
    logic [127:0] data;
    int group;
    int half;

    if (beat == 0) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int scale_block = 0; scale_block < SCALE_BLOCKS; scale_block++) begin
          data[8 * (4 * row + scale_block) +: 8] = grad_scale[tile][row][scale_block];
        end
      end
    end else begin
      group = (beat - 1) / 2;
      half = (beat - 1) % 2;
      for (int t = 0; t < 4; t++) begin
        for (int row = 0; row < ROWS; row++) begin
          data[8 * (4 * t + row) +: 8] = grad_value[tile][8 * group + 4 * half + t][row];
        end
      end
    end
    return data;
  endfunction

  // Idle cycles carry a header unlike the next packet's, because the header has no
  // meaning without a beat or an end marker.
  task automatic act_idle(input logic [9:0] next_user);
    act_in_valid = 1'b0;
    act_in_end = 1'b0;
    act_in_discard = 1'(next_random());
    act_in_drop = 1'b0;
    act_in_data = {random_word(), random_word()};
    act_in_user = ~next_user;
  endtask

  task automatic grad_idle(input logic [3:0] next_tag);
    grad_in_valid = 1'b0;
    grad_in_end = 1'b0;
    grad_in_discard = 1'(next_random());
    grad_in_drop = 1'b0;
    grad_in_data = random_word();
    grad_in_tag = ~next_tag;
  endtask

  task automatic mask_idle(input logic [3:0] next_slot);
    mask_in_valid = 1'b0;
    mask_in_end = 1'b0;
    mask_in_discard = 1'(next_random());
    mask_in_drop = 1'b0;
    mask_in_data = 32'(next_random());
    mask_in_slot = ~next_slot;
  endtask

  // activation source
  task automatic send_tile(input int tile);
    logic [9:0] user;

    user = tile_user[tile];
    @(negedge clk);
    act_idle(user);
    while (act_started - act_returned >= ACT_HALVES) begin
      @(negedge clk);
      act_idle(user);
    end
    act_started++;
    $display("cycle %0d: tile %0d starts, tag %0d", cycle, tile, user[9:6]);

    for (int beat = 0; beat < ACT_BEATS; beat++) begin
      while (!tile_no_gaps[tile] && beat > 0 && chance(GAP_PERCENT)) begin
        @(negedge clk);
        act_in_valid = 1'b0;
        act_in_end = 1'b0;
      end
      @(negedge clk);
      act_in_valid = 1'b1;
      act_in_data = act_beat(tile, beat);
      act_in_end = (beat == ACT_BEATS - 1) && !tile_end_alone[tile];
      act_in_discard = 1'b0;
      act_in_drop = 1'b0;
      act_in_user = user;
    end
    if (tile_end_alone[tile]) begin
      @(negedge clk);
      act_in_valid = 1'b0;
      act_in_end = 1'b1;
      act_in_discard = 1'b0;
      act_in_drop = 1'b0;
    end
  endtask

  // Send the remainder of a tile cut by a reset: a short first tile of job 0's slot, with a tag that no gradient
  // packet carries. It must return its credit and run no tag check or job step.
  task automatic send_dropped_tile();
    logic [9:0] user;

    user = {4'((FIRST_TAG + DROPPED_TAG_STEP) % 16), 1'b1, 1'b1, job_slot[0]};
    @(negedge clk);
    act_idle(user);
    act_started++;
    $display("cycle %0d: dropped tile starts, tag %0d, %0d beats", cycle, user[9:6], DROPPED_TILE_BEATS);
    for (int beat = 0; beat < DROPPED_TILE_BEATS; beat++) begin
      @(negedge clk);
      act_in_valid = 1'b1;
      act_in_data = act_beat(0, beat);
      act_in_end = beat == DROPPED_TILE_BEATS - 1;
      act_in_discard = act_in_end;
      act_in_drop = act_in_end;
      act_in_user = user;
    end
  endtask

  // gradient source
  task automatic send_packet(input int packet);
    int tile;
    logic [3:0] tag;
    string notes;

    tile = packet_tile[packet];
    tag = tile_user[tile][9:6];

    @(negedge clk);
    grad_idle(tag);
    while (grad_started - grad_returned >= GRAD_SLOTS) begin
      @(negedge clk);
      grad_idle(tag);
    end
    grad_started++;
    notes = "";
    if (packet_discard[packet]) begin
      notes = {notes, ", dropped"};
    end
    if (packet_end_alone[packet]) begin
      notes = {notes, ", end marker alone"};
    end
    $display("cycle %0d: gradient packet %0d starts, tag %0d, %0d beats%s", cycle, packet, tag, packet_beats[packet],
             notes);

    for (int beat = 0; beat < packet_beats[packet]; beat++) begin
      while (!packet_no_gaps[packet] && beat > 0 && chance(GAP_PERCENT)) begin
        @(negedge clk);
        grad_in_valid = 1'b0;
        grad_in_end = 1'b0;
      end
      @(negedge clk);
      grad_in_valid = 1'b1;
      grad_in_data = grad_beat(tile, beat);
      grad_in_end = (beat == packet_beats[packet] - 1) && !packet_end_alone[packet];
      grad_in_discard = packet_discard[packet];
      grad_in_drop = packet_discard[packet] && grad_in_end;
      grad_in_tag = tag;
    end
    if (packet_end_alone[packet]) begin
      @(negedge clk);
      grad_in_valid = 1'b0;
      grad_in_end = 1'b1;
      grad_in_discard = packet_discard[packet];
      grad_in_drop = packet_discard[packet];
    end

    @(negedge clk);
    grad_idle(tag + 4'd1);
    if (packet_discard[packet]) begin
      check_discard_credit(packet);
    end
  endtask

  // A dropped packet returns its credit at its end marker.
  task automatic check_discard_credit(input int packet);
    int waited;

    waited = 0;
    while (grad_returned < packet + 1 && waited < DISCARD_CREDIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (grad_returned < packet + 1) begin
      report($sformatf("dropped gradient packet %0d: no grad_credit within %0d cycles of its end marker", packet,
                       DISCARD_CREDIT_CYCLES));
    end
  endtask

  // mask source
  task automatic send_mask(input int job);
    logic [3:0] slot;

    slot = job_slot[job];
    @(negedge clk);
    mask_idle(slot);
    while (mask_started[slot] != mask_released[slot]) begin
      @(negedge clk);
      mask_idle(slot);
    end
    mask_started[slot]++;
    $display("cycle %0d: mask packet of job %0d starts, slot %0d, outer mask %04h", cycle, job, slot, job_outer[job]);

    for (int beat = 0; beat < MASK_BEATS; beat++) begin
      while (!mask_end_alone[job] && beat > 0 && chance(GAP_PERCENT)) begin
        @(negedge clk);
        mask_in_valid = 1'b0;
        mask_in_end = 1'b0;
      end
      @(negedge clk);
      mask_in_valid = 1'b1;
      mask_in_data = mask_beat[job][beat];
      mask_in_end = (beat == MASK_BEATS - 1) && !mask_end_alone[job];
      mask_in_discard = 1'b0;
      mask_in_drop = 1'b0;
      mask_in_slot = slot;
    end
    if (mask_end_alone[job]) begin
      @(negedge clk);
      mask_in_valid = 1'b0;
      mask_in_end = 1'b1;
      mask_in_discard = 1'b0;
      mask_in_drop = 1'b0;
    end
  endtask

  // Send the remainder of a mask packet cut by a reset to job 0's slot. It must leave the slot free for job 0's
  // own mask packet, with no bad_mask and no release.
  task automatic send_dropped_mask();
    @(negedge clk);
    mask_idle(job_slot[0]);
    $display("cycle %0d: dropped mask packet starts, slot %0d, %0d beats", cycle, job_slot[0], DROPPED_MASK_BEATS);
    for (int beat = 0; beat < DROPPED_MASK_BEATS; beat++) begin
      @(negedge clk);
      mask_in_valid = 1'b1;
      mask_in_data = mask_beat[JOBS - 1][MASK_BEATS - DROPPED_MASK_BEATS + beat];
      mask_in_end = beat == DROPPED_MASK_BEATS - 1;
      mask_in_discard = mask_in_end;
      mask_in_drop = mask_in_end;
      mask_in_slot = job_slot[0];
    end
  endtask

  // port checks, drain sink and watchdog
  always @(posedge clk) begin
    cycle++;

    // judge outputs only once the reset has reached the output registers
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        judging = 1'b1;
        if (act_credit || grad_credit || slot_release || drain_valid || error_event != 3'b000) begin
          report("an output pulse is high in reset");
        end
      end
    end

    if (judging && rst_n) begin
      if ($isunknown({act_credit, grad_credit, slot_release, drain_valid, error_event})) begin
        report("an output pulse is unknown");
      end

      if (act_credit) begin
        act_returned++;
        if (act_returned > act_started) begin
          report($sformatf("act_credit number %0d for %0d tiles sent", act_returned, act_started));
        end
      end

      if (grad_credit) begin
        grad_returned++;
        if (grad_returned > grad_started) begin
          report($sformatf("grad_credit number %0d for %0d packets sent", grad_returned, grad_started));
        end
      end

      if (slot_release) begin
        if (releases >= JOBS) begin
          report($sformatf("slot_release of slot %0d after every job has released", slot_release_id));
        end else if (slot_release_id != job_slot[releases]) begin
          report($sformatf("slot_release of slot %0d, job %0d holds slot %0d", slot_release_id, releases,
                           job_slot[releases]));
        end else if (mask_started[slot_release_id] == mask_released[slot_release_id]) begin
          report($sformatf("slot_release of slot %0d, which holds no mask packet", slot_release_id));
        end else begin
          $display("cycle %0d: job %0d releases slot %0d", cycle, releases, slot_release_id);
          mask_released[slot_release_id]++;
        end
        releases++;
      end

      if (error_event != 3'b000) begin
        report($sformatf("error_event %03b (framing, tag_mismatch, bad_mask) on legal traffic", error_event));
      end

      if (drain_valid) begin
        if (drain_held >= DRAIN_CREDITS) begin
          report($sformatf("drain beat %0d sent without a drain credit", drain_count));
        end
        if (drain_count >= expected_total) begin
          report($sformatf("drain beat %0d past the %0d expected", drain_count, expected_total));
        end else if ({drain_last, drain_data} !== expected[drain_count]) begin
          report($sformatf("drain beat %0d is %0b %016h, expected %0b %016h", drain_count, drain_last, drain_data,
                           expected[drain_count][64], expected[drain_count][63:0]));
        end
        drain_count++;
        drain_held++;
        credit_due[credits_scheduled] = cycle + pick(1, 8);
        credits_scheduled++;
      end
    end

    // return one drain credit a cycle, each after its own delay
    drain_credit <= 1'b0;
    if (judging && rst_n && credits_returned < credits_scheduled && cycle >= credit_due[credits_returned]) begin
      drain_credit <= 1'b1;
      credits_returned++;
      drain_held--;
    end

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("watchdog: %0d of %0d tiles, %0d of %0d gradient packets, %0d of %0d drain beats, %0d releases",
               act_returned, TILES, grad_returned, GRAD_PACKETS, drain_count, expected_total, releases);
      report($sformatf("watchdog: run not complete after %0d cycles", cycle));
      finish_run();
    end
  end

  // stream processes
  initial begin
    act_done = 1'b0;
    @(traffic_start);
    send_dropped_tile();
    for (int tile = 0; tile < TILES; tile++) begin
      send_tile(tile);
      tiles_done++;
    end
    @(negedge clk);
    act_idle(10'd0);
    act_done = 1'b1;
  end

  initial begin
    grad_done = 1'b0;
    @(traffic_start);
    for (int packet = 0; packet < GRAD_PACKETS; packet++) begin
      send_packet(packet);
    end
    grad_done = 1'b1;
  end

  initial begin
    mask_done = 1'b0;
    @(traffic_start);
    send_dropped_mask();

    // Hold job 0's mask packet until its tile is in, so that the tile finds the slot as the dropped packet left it.
    wait (tiles_done >= 1);
    for (int job = 0; job < JOBS; job++) begin
      send_mask(job);
    end
    @(negedge clk);
    mask_idle(4'd0);
    mask_done = 1'b1;
  end

  // run
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    cycle = 0;
    reset_edges = 0;
    judging = 1'b0;
    errors = 0;
    finished = 1'b0;
    act_started = 0;
    act_returned = 0;
    tiles_done = 0;
    grad_started = 0;
    grad_returned = 0;
    releases = 0;
    drain_count = 0;
    drain_held = 0;
    credits_scheduled = 0;
    credits_returned = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask_started[slot] = 0;
      mask_released[slot] = 0;
    end
    $display("partition port bench, seed %0d, clk period %.3f ns", seed, period_ns);

    plan_jobs();
    plan_tiles();
    compute_expected();
    $display("%0d tiles, %0d jobs, %0d drain beats expected", TILES, JOBS, expected_total);

    // hold the partition in reset
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    drain_credit = 1'b0;
    act_idle(tile_user[0]);
    grad_idle(tile_user[0][9:6]);
    mask_idle(job_slot[0]);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // start the three streams
    -> traffic_start;
    wait (act_done && grad_done && mask_done);

    // wait for every credit, release and drain beat
    while (act_returned < TILES + 1 || grad_returned < GRAD_PACKETS || releases < JOBS || drain_count < expected_total ||
           credits_returned < credits_scheduled) begin
      @(posedge clk);
    end
    $display("cycle %0d: all traffic done", cycle);

    // nothing more may come out
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (act_returned != TILES + 1 || grad_returned != GRAD_PACKETS || releases != JOBS || drain_count != expected_total) begin
      report($sformatf("after settling: %0d act credits, %0d grad credits, %0d releases, %0d drain beats", act_returned,
                       grad_returned, releases, drain_count));
    end
    finish_run();
  end

endmodule
