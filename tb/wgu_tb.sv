// Luangwa-WGU top-level testbench

module wgu_tb;
  import wgu_pkg::*;

  // vector store sizes
  localparam int ACT_DEPTH = 32768;
  localparam int GRAD_DEPTH = 32768;
  localparam int MASK_DEPTH = 8192;
  localparam int DRAIN_DEPTH = 32768;
  localparam int PART_DEPTH = 8192;
  localparam int TILE_DEPTH = 512;
  localparam int GRAD_PACKET_DEPTH = 512;

  // run constants
  localparam int START_RESET_CYCLES = 10;
  localparam int CUT_RESET_CYCLES = 5;
  localparam int ALONE_RESET_CYCLES = 20;
  localparam int RING_SWEEP_CYCLES = 12;
  localparam int RELEASE_SWEEP_CYCLES = 8;
  localparam int SWEEP_WATCH_CYCLES = 8;
  localparam int CORE_SWEEP_FIRST = 16;
  localparam int CORE_SWEEP_LAST = 47;
  localparam int RING_START_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 6;
  localparam int LONG_CORE_RESET_CYCLES = 120;
  localparam int LONG_RING_RESET_CYCLES = 50;
  localparam int WRITE_SWEEP_FIRST = 22;
  localparam int WRITE_SWEEP_LAST = 30;
  localparam int WRITE_ROUNDS_BEFORE = 2;
  localparam int WRITE_ROUNDS_AFTER = 3;
  localparam int SHORT_RESET_CYCLES = 2;
  localparam int CROSSING_WINDOW_CYCLES = 3;
  localparam int PARTITION_RESET_EDGES = 3;
  localparam int WATCH_CYCLES = 30;
  localparam int SETTLE_CYCLES = 400;
  localparam int HOLDOFF_CYCLES = 5000;
  localparam int RETRY_LIMIT = 2000;
  localparam int ERROR_LIMIT = 10;
  localparam int ORDER_SKIP = 32;
  localparam int ORDER_BEATS = 64;
  localparam int SUSTAINED_SKIP = 4;

  // A 2:4 tile keeps 8 blocks of 32 cycles a pass, and the input streams need ACT_BEATS cycles
  // for it, so the slower of the two sets the tile figure (264 at 8 columns, 512 below).
  localparam int SPARSE_COMPUTE_CYCLES = 8 * 32 * PASSES;
  localparam int SUSTAINED_LIMIT = (SPARSE_COMPUTE_CYCLES > ACT_BEATS) ? SPARSE_COMPUTE_CYCLES : ACT_BEATS;

  // The core reset in the ring run lasts ten ring cycles, so the ring node has surely seen it
  // before it ends and a read in the first ring cycle afterwards can never be served from old copies.
  localparam int RING_RUN_CORE_RESET_CYCLES = 40;

  // stream index
  localparam int ACT = 0;
  localparam int GRAD = 1;
  localparam int MASK = 2;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic act_tvalid;
  logic act_tready;
  logic act_tlast;
  logic [255:0] act_tdata;
  logic [9:0] act_tuser;

  logic grad_tvalid;
  logic grad_tready;
  logic grad_tlast;
  logic [127:0] grad_tdata;
  logic [2:0] grad_tdest;
  logic [3:0] grad_tuser;

  logic mask_tvalid;
  logic mask_tready;
  logic mask_tlast;
  logic [31:0] mask_tdata;
  logic [2:0] mask_tdest;
  logic [3:0] mask_tuser;

  logic drain_tvalid;
  logic drain_tready;
  logic drain_tlast;
  logic [63:0] drain_tdata;
  logic [2:0] drain_tid;

  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  logic scan_en;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  // stream sources
  logic [2:0] source_valid;
  logic [266:0] source_beat [3];
  logic [2:0] source_ready;

  assign act_tvalid = source_valid[ACT];
  assign {act_tlast, act_tuser, act_tdata} = source_beat[ACT];
  assign grad_tvalid = source_valid[GRAD];
  assign {grad_tlast, grad_tuser, grad_tdest, grad_tdata} = source_beat[GRAD][135:0];
  assign mask_tvalid = source_valid[MASK];
  assign {mask_tlast, mask_tuser, mask_tdest, mask_tdata} = source_beat[MASK][39:0];
  assign source_ready = {mask_tready, grad_tready, act_tready};

  wgu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .act_tlast(act_tlast),
    .act_tdata(act_tdata),
    .act_tuser(act_tuser),
    .grad_tvalid(grad_tvalid),
    .grad_tready(grad_tready),
    .grad_tlast(grad_tlast),
    .grad_tdata(grad_tdata),
    .grad_tdest(grad_tdest),
    .grad_tuser(grad_tuser),
    .mask_tvalid(mask_tvalid),
    .mask_tready(mask_tready),
    .mask_tlast(mask_tlast),
    .mask_tdata(mask_tdata),
    .mask_tdest(mask_tdest),
    .mask_tuser(mask_tuser),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tlast(drain_tlast),
    .drain_tdata(drain_tdata),
    .drain_tid(drain_tid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors, one set a phase
  logic [266:0] act_mem1 [ACT_DEPTH];
  logic [266:0] act_mem2 [ACT_DEPTH];
  logic [135:0] grad_mem1 [GRAD_DEPTH];
  logic [135:0] grad_mem2 [GRAD_DEPTH];
  logic [39:0] mask_mem1 [MASK_DEPTH];
  logic [39:0] mask_mem2 [MASK_DEPTH];
  logic [67:0] drain_file [DRAIN_DEPTH];
  logic [31:0] meta_file [11];
  logic [31:0] meta [2][11];
  logic [64:0] expected [2][8][PART_DEPTH];
  int expected_count [2][8];
  int expected_total [2];
  int expected_packets [2];

  // test set-up
  string test_name;
  string case_name;
  string case_folder;
  real period_ns;
  int seed;
  int phases;
  int final_phase;
  bit [2:0] cut_streams;
  int cut_index [3];
  int cut_reset_cycles;
  int source_gap;
  int ready_percent;
  int holdoff_at;
  int watchdog_cycles;

  // core-side state
  int cycle;
  int phase;
  int reset_left;
  int reset_edges;
  int release_edges;
  bit reset_acted;
  bit switch_pending;
  int core_reset_request;
  int core_resets_done;
  bit [2:0] source_run;
  bit [2:0] source_no_gap;
  int source_sent [3];
  int source_count [3];
  int source_taken [3];
  int holdoff_left;
  int order_left;
  int order_beats;
  logic [2:0] order_tid [8];
  int drain_next [8];
  int drain_total;
  int drain_beats_all;
  int drain_packets;
  bit drain_stalled;
  logic [67:0] drain_stalled_beat;
  int tiles_sent;
  int tile_end_cycle [TILE_DEPTH];
  int tile_start_cycle [TILE_DEPTH];
  bit [2:0] packet_open;
  int packets_done [3];
  int act_gate [TILE_DEPTH];
  int grad_gate [GRAD_PACKET_DEPTH];
  bit gated;

  // tile classes for the throughput figures
  bit tile_dense [TILE_DEPTH];
  bit tile_sparse [TILE_DEPTH];
  int tile_job [TILE_DEPTH];
  int tile_total;

  // ring-side state
  logic [47:0] ring_request [32];
  logic [47:0] ring_response [32];
  bit ring_response_valid [32];
  bit ring_acted;
  bit ring_sampled_valid;
  bit ring_sampled_reset;
  realtime reset_fell_at;
  realtime reset_rose_at;
  int resets_started;

  // outcome
  int errors;
  string first_error;
  bit finished;
  logic [31:0] random_state;

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // Offset the ring clock by 1.3 ns so that its edges never meet a core clock edge.
  initial begin
    ring_clk = 1'b0;
    #(1.3ns);
    forever begin
      #(2ns);
      ring_clk = ~ring_clk;
    end
  end

  // outcome helpers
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
    $display("CHECK FAILED at %t: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic stop(input string text);
    report(text);
    finish_run();
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [266:0] beat_of(input int from_phase, input int stream, input int index);
    if (stream == ACT) begin
      return (from_phase == 0) ? act_mem1[index] : act_mem2[index];
    end
    if (stream == GRAD) begin
      return {131'b0, (from_phase == 0) ? grad_mem1[index] : grad_mem2[index]};
    end
    return {227'b0, (from_phase == 0) ? mask_mem1[index] : mask_mem2[index]};
  endfunction

  // vector loading
  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop($sformatf("vector file %s is missing", path));
    end else begin
      $fclose(handle);
    end
  endtask

  task automatic load_phase(input int number);
    string suffix;
    int partition;
    suffix = (number == 0) ? "" : "2";
    need_file({case_folder, "meta", suffix, ".hex"});
    need_file({case_folder, "act", suffix, ".hex"});
    need_file({case_folder, "grad", suffix, ".hex"});
    need_file({case_folder, "mask", suffix, ".hex"});
    need_file({case_folder, "drain", suffix, ".hex"});
    if (finished) begin
      return;
    end

    // Words 8 to 10 come only with a reset that cuts several streams.
    for (int i = 0; i < 11; i++) begin
      meta_file[i] = '0;
    end
    $readmemh({case_folder, "meta", suffix, ".hex"}, meta_file);
    for (int i = 0; i < 11; i++) begin
      meta[number][i] = meta_file[i];
    end
    if (meta[number][0] > ACT_DEPTH || meta[number][1] > GRAD_DEPTH || meta[number][2] > MASK_DEPTH
        || meta[number][3] > DRAIN_DEPTH) begin
      stop($sformatf("phase %0d vectors exceed the bench's stores", number + 1));
    end

    if (number == 0) begin
      $readmemh({case_folder, "act.hex"}, act_mem1);
      $readmemh({case_folder, "grad.hex"}, grad_mem1);
      $readmemh({case_folder, "mask.hex"}, mask_mem1);
    end else begin
      $readmemh({case_folder, "act2.hex"}, act_mem2);
      $readmemh({case_folder, "grad2.hex"}, grad_mem2);
      $readmemh({case_folder, "mask2.hex"}, mask_mem2);
    end

    // split the expected drain by partition
    $readmemh({case_folder, "drain", suffix, ".hex"}, drain_file);
    expected_total[number] = meta[number][3];
    expected_packets[number] = 0;
    for (int p = 0; p < 8; p++) begin
      expected_count[number][p] = 0;
    end
    for (int n = 0; n < meta[number][3]; n++) begin
      partition = int'(drain_file[n][66:64]);
      if (expected_count[number][partition] >= PART_DEPTH) begin
        stop("expected drain exceeds the bench's store");
      end
      expected[number][partition][expected_count[number][partition]] = {drain_file[n][67], drain_file[n][63:0]};
      expected_count[number][partition]++;
      if (drain_file[n][67]) begin
        expected_packets[number]++;
      end
    end

    $display("phase %0d vectors: %0d tiles, %0d act, %0d grad, %0d mask beats, %0d drain beats in %0d packets",
             number + 1, meta[number][6], meta[number][0], meta[number][1], meta[number][2],
             meta[number][3], expected_packets[number]);
  endtask

  // Find the first beat of the last packet on a cut stream, so the reset falls before its beat cut_beat.
  task automatic find_cut(input int stream, input int cut_beat);
    int count;
    int start;
    logic [266:0] beat;
    count = int'(meta[0][stream]);
    start = 0;
    for (int n = 0; n < count - 1; n++) begin
      beat = beat_of(0, stream, n);
      if ((stream == ACT && beat[266]) || (stream == GRAD && beat[135]) || (stream == MASK && beat[39])) begin
        start = n + 1;
      end
    end
    cut_index[stream] = start + cut_beat;
    if (cut_beat == 0 || cut_index[stream] >= count) begin
      stop($sformatf("the phase 1 vectors name no cut beat on stream %0d", stream));
    end
    $display("core reset after beat %0d of the last packet on stream %0d (file beat %0d)",
             cut_beat - 1, stream, cut_index[stream] - 1);
  endtask

  // Tile classes: job j takes each partition's next mask packet, because masks come in job order.
  task automatic classify_tiles();
    logic [15:0] outer [8][256];
    logic [3:0] slot [8][256];
    int mask_packets [8];
    int mask_used [8];
    int job;
    int job_slot;
    bit dense;
    bit sparse;
    bit known;
    bit at_start;
    logic [266:0] beat;
    logic [39:0] mask_beat;
    int kept;

    for (int p = 0; p < 8; p++) begin
      mask_packets[p] = 0;
      mask_used[p] = 0;
    end
    at_start = 1;
    for (int n = 0; n < meta[0][2]; n++) begin
      mask_beat = mask_mem1[n];
      if (at_start && mask_packets[mask_beat[34:32]] < 256) begin
        outer[mask_beat[34:32]][mask_packets[mask_beat[34:32]]] = mask_beat[15:0];
        slot[mask_beat[34:32]][mask_packets[mask_beat[34:32]]] = mask_beat[38:35];
        mask_packets[mask_beat[34:32]]++;
      end
      at_start = mask_beat[39];
    end

    job = -1;
    dense = 0;
    sparse = 0;
    tile_total = 0;
    for (int n = 0; n < meta[0][0]; n++) begin
      beat = act_mem1[n];
      if (!beat[266]) begin
        continue;
      end
      if (beat[256 + USER_FIRST]) begin
        job++;
        job_slot = int'(beat[256 +: 4]);
        dense = 1;
        sparse = 1;
        known = 1;
        for (int p = 0; p < 8; p++) begin
          if (mask_used[p] >= mask_packets[p] || slot[p][mask_used[p]] != job_slot[3:0]) begin
            known = 0;
            continue;
          end
          if (outer[p][mask_used[p]] != 16'hFFFF) begin
            dense = 0;
          end
          for (int q = 0; q < 4; q++) begin
            kept = 0;
            for (int b = 0; b < 4; b++) begin
              kept += int'(outer[p][mask_used[p]][4 * q + b]);
            end
            if (kept != 2) begin
              sparse = 0;
            end
          end
          mask_used[p]++;
        end
        dense = dense & known;
        sparse = sparse & known;
      end
      if (tile_total < TILE_DEPTH) begin
        tile_dense[tile_total] = dense;
        tile_sparse[tile_total] = sparse;
        tile_job[tile_total] = job;
      end
      tile_total++;
    end
  endtask

  // Tile n's act_tlast waits for the credit of tile n-2, so the spacing before it is the time of tile n-2.
  task automatic print_figure(input string name, input bit want_dense);
    int spacing;
    int total;
    int count;
    int low;
    int high;
    bit ok;
    total = 0;
    count = 0;
    low = 0;
    high = 0;
    for (int n = 3; n < tile_total && n < tiles_sent && n < TILE_DEPTH; n++) begin
      ok = want_dense ? (tile_dense[n - 2] && tile_dense[n - 3]) : tile_sparse[n - 2];
      if (!ok) begin
        continue;
      end
      spacing = tile_end_cycle[n] - tile_end_cycle[n - 1];
      $display("tile %0d: %0d cycles after tile %0d, paced by tile %0d of job %0d", n, spacing, n - 1, n - 2,
               tile_job[n - 2]);
      if (count == 0 || spacing < low) begin
        low = spacing;
      end
      if (spacing > high) begin
        high = spacing;
      end
      total += spacing;
      count++;
    end
    if (count == 0) begin
      report({"no steady-state tiles for ", name});
      return;
    end
    $display("%s over %0d tiles: mean %0d.%02d, min %0d, max %0d cycles", name, count,
             total / count, (total % count) * 100 / count, low, high);
    $display("FIGURE %s %0d", name, (total + count - 1) / count);
  endtask

  // Check the merge order after a hold-off, while every partition still has beats waiting. The
  // first ORDER_SKIP beats were ordered inside the merge stages while the port was held.
  task automatic start_merge_order();
    order_left = ORDER_SKIP + ORDER_BEATS;
    order_beats = 0;
    for (int p = 0; p < 8; p++) begin
      if (expected_count[phase][p] - drain_next[p] < (ORDER_SKIP + ORDER_BEATS) / 2) begin
        order_left = 0;
      end
    end
    if (order_left > 0) begin
      $display("cycle %0d: hold-off ends, checking the merge order", cycle);
    end else begin
      $display("cycle %0d: hold-off ends, too few beats left to check the merge order", cycle);
    end
  endtask

  // Every eight beats in a row must carry one beat of each partition.
  task automatic check_merge_order(input int partition);
    logic [7:0] seen;
    if (order_left == 0) begin
      return;
    end
    order_left--;
    order_beats++;
    if (order_beats <= ORDER_SKIP) begin
      return;
    end
    order_tid[order_beats % 8] = 3'(partition);
    if (order_beats >= ORDER_SKIP + 8) begin
      seen = '0;
      for (int n = 0; n < 8; n++) begin
        seen[order_tid[n]] = 1'b1;
      end
      if (seen != 8'hFF) begin
        report($sformatf("drain beats %0d to %0d after the hold-off miss partitions %b", order_beats - 8,
                         order_beats - 1, ~seen));
        order_left = 0;
        return;
      end
    end
    if (order_left == 0) begin
      $display("cycle %0d: drain beats %0d to %0d after the hold-off in merge order", cycle, ORDER_SKIP,
               order_beats - 1);
    end
  endtask

  // A packet on a gated stream starts once the other stream has taken the packets its gate names.
  function automatic bit gate_open(input int stream);
    if (stream == ACT) begin
      return packets_done[ACT] >= TILE_DEPTH || packets_done[GRAD] >= act_gate[packets_done[ACT]];
    end
    if (stream == GRAD) begin
      return packets_done[GRAD] >= GRAD_PACKET_DEPTH || packets_done[ACT] >= grad_gate[packets_done[GRAD]];
    end
    return 1'b1;
  endfunction

  // Over the leading run of 2:4 tiles, from its tile SUSTAINED_SKIP on, the first beats of consecutive tiles may be
  // at most SUSTAINED_LIMIT cycles apart on average.
  task automatic print_sustained_figure(input string name);
    int first;
    int last;
    int spacing;
    int total;
    int count;
    int high;
    first = -1;
    last = -1;
    for (int n = 0; n < tile_total && n < tiles_sent && n < TILE_DEPTH; n++) begin
      if (tile_sparse[n] && first < 0) begin
        first = n;
        last = n;
      end else if (tile_sparse[n] && last == n - 1) begin
        last = n;
      end
    end
    total = 0;
    count = 0;
    high = 0;
    for (int n = first + SUSTAINED_SKIP; first >= 0 && n <= last; n++) begin
      spacing = tile_start_cycle[n] - tile_start_cycle[n - 1];
      $display("tile %0d: first beat %0d cycles after tile %0d's", n, spacing, n - 1);
      total += spacing;
      count++;
      if (spacing > high) begin
        high = spacing;
      end
    end
    if (count == 0) begin
      report({"no steady run of 2:4 tiles for ", name});
      return;
    end
    $display("%s over %0d tiles from tile %0d to %0d: mean %0d.%02d, max %0d cycles, limit %0d at %0d columns", name,
             count, first + SUSTAINED_SKIP, last, total / count, (total % count) * 100 / count, high, SUSTAINED_LIMIT,
             COLUMNS);
    $display("FIGURE %s %0d", name, (total + count - 1) / count);
    $display("FIGURE %s_max %0d", name, high);
    if (total > SUSTAINED_LIMIT * count) begin
      report($sformatf("sustained 2:4 tiles start %0d.%02d cycles apart, above %0d", total / count,
                       (total % count) * 100 / count, SUSTAINED_LIMIT));
    end
  endtask

  // core side: resets, sources, drain sink and port checks
  always @(posedge clk) begin
    bit judge;
    bit take;
    bit force_idle;
    bit cut_now;
    bit [2:0] fire;
    int partition;
    int limit;
    logic [266:0] beat;

    cycle++;
    judge = reset_acted;
    if (!rst_n) begin
      reset_acted = 1'b1;
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end

    // Every tready stays low after rst_n rises until the partitions have left reset, which takes two flip-flops in
    // the top and one in each partition.
    if (judge && rst_n && release_edges <= PARTITION_RESET_EDGES) begin
      if (source_ready != 3'b000) begin
        report($sformatf("tready high at edge %0d after the core reset (act %0b grad %0b mask %0b)", release_edges,
                         act_tready, grad_tready, mask_tready));
      end
      if (release_edges == 1 && source_valid != 3'b000) begin
        $display("cycle %0d: first edge after the core reset, beats offered (act %0b grad %0b mask %0b)", cycle,
                 source_valid[ACT], source_valid[GRAD], source_valid[MASK]);
      end
    end

    // A flop output can follow the reset only from its second edge.
    take = judge && (rst_n || reset_edges == 1);

    // check the ports held in reset
    if (judge && !rst_n && reset_edges >= 2) begin
      if (source_ready != 3'b000) begin
        report($sformatf("tready high during reset (act %0b grad %0b mask %0b)", act_tready, grad_tready, mask_tready));
      end
      if (drain_tvalid) begin
        report("drain_tvalid high during reset");
      end
    end

    // check the drain port
    if (drain_stalled && rst_n) begin
      if (!drain_tvalid) begin
        report("drain_tvalid dropped before the beat was taken");
      end else if ({drain_tlast, drain_tid, drain_tdata} != drain_stalled_beat) begin
        report($sformatf("drain beat changed while stalled: %h then %h", drain_stalled_beat,
                         {drain_tlast, drain_tid, drain_tdata}));
      end
    end
    drain_stalled = judge && rst_n && drain_tvalid && !drain_tready;
    drain_stalled_beat = {drain_tlast, drain_tid, drain_tdata};

    if (take && drain_tvalid && drain_tready) begin
      partition = int'(drain_tid);
      if (drain_next[partition] >= expected_count[phase][partition]) begin
        report($sformatf("partition %0d sent beat %0d of phase %0d, only %0d expected (data %h last %0b)",
                         partition, drain_next[partition], phase + 1, expected_count[phase][partition],
                         drain_tdata, drain_tlast));
      end else if ({drain_tlast, drain_tdata} != expected[phase][partition][drain_next[partition]]) begin
        report($sformatf("partition %0d beat %0d of phase %0d: expected %h last %0b, seen %h last %0b",
                         partition, drain_next[partition], phase + 1,
                         expected[phase][partition][drain_next[partition]][63:0],
                         expected[phase][partition][drain_next[partition]][64], drain_tdata, drain_tlast));
      end
      drain_next[partition]++;
      drain_total++;
      drain_beats_all++;
      check_merge_order(partition);
      if (drain_tlast) begin
        drain_packets++;
        $display("cycle %0d: partition %0d packet checked, %0d beats of %0d in phase %0d", cycle, partition,
                 drain_next[partition], expected_count[phase][partition], phase + 1);
      end
      if (holdoff_at > 0 && drain_beats_all == holdoff_at) begin
        holdoff_left = HOLDOFF_CYCLES;
        holdoff_at = 0;
        $display("cycle %0d: drain_tready held low for %0d cycles", cycle, HOLDOFF_CYCLES);
      end
    end

    // take source handshakes
    fire = take ? (source_valid & source_ready) : 3'b000;
    cut_now = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (!fire[s]) begin
        continue;
      end
      source_sent[s]++;
      source_taken[s]++;
      if (s == ACT && !packet_open[ACT] && phase == 0 && tiles_sent < TILE_DEPTH) begin
        tile_start_cycle[tiles_sent] = cycle;
      end
      packet_open[s] = !((s == ACT && source_beat[ACT][266]) || (s == GRAD && source_beat[GRAD][135])
                         || (s == MASK && source_beat[MASK][39]));
      if (!packet_open[s]) begin
        packets_done[s]++;
      end
      if (s == ACT && source_beat[ACT][266]) begin
        if (phase == 0 && tiles_sent < TILE_DEPTH) begin
          tile_end_cycle[tiles_sent] = cycle;
        end
        $display("cycle %0d: tile %0d sent (phase %0d, tuser %h)", cycle, tiles_sent, phase + 1, source_beat[ACT][265:256]);
        tiles_sent++;
      end
      if (cut_streams[s] && phase == 0 && source_sent[s] == cut_index[s]) begin
        cut_now = 1'b1;
      end
    end

    // With several cut streams, the reset waits for the last of them to reach its cut.
    for (int s = 0; s < 3; s++) begin
      if (cut_streams[s] && source_sent[s] != cut_index[s]) begin
        cut_now = 1'b0;
      end
    end

    // sequence the core resets
    force_idle = 1'b0;
    if (cut_now || (core_reset_request > 0 && rst_n && reset_left == 0)) begin
      rst_n <= 1'b0;
      force_idle = 1'b1;
      source_run = 3'b000;
      if (cut_now) begin
        reset_left = cut_reset_cycles;
        switch_pending = 1'b1;
        $display("cycle %0d: core reset after the cut beat (sent act %0d/%0d grad %0d/%0d mask %0d/%0d)", cycle,
                 source_sent[ACT], source_count[ACT], source_sent[GRAD], source_count[GRAD], source_sent[MASK],
                 source_count[MASK]);
      end else begin
        reset_left = core_reset_request;
        $display("cycle %0d: core reset for %0d cycles", cycle, core_reset_request);
      end
      core_reset_request = 0;
    end else if (!rst_n && reset_left > 0) begin
      if (switch_pending && reset_edges == 1) begin
        phase = 1;
        for (int s = 0; s < 3; s++) begin
          source_sent[s] = 0;
          source_count[s] = int'(meta[1][s]);
        end
        for (int p = 0; p < 8; p++) begin
          drain_next[p] = 0;
        end
        drain_total = 0;
        source_run = ~cut_streams;
        $display("cycle %0d: phase 2 sources start, the cut streams wait for the end of reset", cycle);
      end
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        core_resets_done++;
        if (switch_pending) begin
          source_run = source_run | cut_streams;
          source_no_gap = source_no_gap | cut_streams;
          switch_pending = 1'b0;
        end
        $display("cycle %0d: core reset ends", cycle);
      end
    end

    // present the next beats
    for (int s = 0; s < 3; s++) begin
      limit = (phase == 0 && cut_streams[s]) ? cut_index[s] : source_count[s];
      if (force_idle) begin
        source_valid[s] <= 1'b0;
      end else if (!source_valid[s] || fire[s]) begin
        if (source_run[s] && source_sent[s] < limit && (source_no_gap[s] || !chance(source_gap))
            && !(gated && !packet_open[s] && !gate_open(s))) begin
          beat = beat_of(phase, s, source_sent[s]);
          source_valid[s] <= 1'b1;
          source_beat[s] <= beat;
          source_no_gap[s] = 1'b0;
        end else begin
          source_valid[s] <= 1'b0;
        end
      end
    end

    // drive drain_tready
    if (holdoff_left > 0) begin
      drain_tready <= 1'b0;
      holdoff_left--;
      if (holdoff_left == 0) begin
        start_merge_order();
      end
    end else if (ready_percent >= 100) begin
      drain_tready <= 1'b1;
    end else begin
      drain_tready <= chance(ready_percent);
    end

    // watchdog
    if (cycle >= watchdog_cycles) begin
      for (int p = 0; p < 8; p++) begin
        $display("partition %0d: %0d of %0d drain beats in phase %0d", p, drain_next[p], expected_count[phase][p], phase + 1);
      end
      $display("sources: act %0d/%0d grad %0d/%0d mask %0d/%0d", source_sent[ACT], source_count[ACT],
               source_sent[GRAD], source_count[GRAD], source_sent[MASK], source_count[MASK]);
      stop($sformatf("watchdog: run not complete after %0d cycles", cycle));
    end
  end

  // ring side: every flit comes back on the next ring cycle, valid exactly when it went in valid
  always @(posedge ring_clk) begin
    if (ring_acted && ring_rst_n && ring_out_valid != (ring_sampled_valid && ring_sampled_reset)) begin
      report($sformatf("ring_out_valid %0b, the flit before it had valid %0b under ring_rst_n %0b", ring_out_valid,
                       ring_sampled_valid, ring_sampled_reset));
    end
    if (!ring_rst_n) begin
      ring_acted = 1'b1;
    end
    ring_sampled_valid = ring_in_valid;
    ring_sampled_reset = ring_rst_n;
  end

  // core reset edges
  always @(negedge rst_n) begin
    reset_fell_at = $realtime;
    resets_started++;
  end

  always @(posedge rst_n) begin
    reset_rose_at = $realtime;
  end

  // ring master
  function automatic logic [47:0] flit(input logic [3:0] opcode, input logic [3:0] hop, input logic [7:0] address,
                                      input logic [31:0] data);
    return {opcode, hop, address, data};
  endfunction

  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_data = flit(RING_READ, 4'h0, REG_SCRATCH, next_random());
  endtask

  // Send count flits in consecutive ring cycles and collect the flit that comes back for each.
  task automatic ring_burst(input int count);
    for (int i = 0; i <= count; i++) begin
      @(negedge ring_clk);
      if (i >= 1) begin
        ring_response_valid[i - 1] = ring_out_valid;
        ring_response[i - 1] = ring_out_data;
      end
      if (i < count) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_request[i];
      end else begin
        ring_idle();
      end
    end
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_ERROR: return "ERROR";
      REG_PART_ERROR: return "PART_ERROR";
      REG_TILE_COUNT: return "TILE_COUNT";
      REG_PACKET_COUNT: return "PACKET_COUNT";
      REG_SCRATCH: return "SCRATCH";
      default: return $sformatf("address %02h", address);
    endcase
  endfunction

  // Check that response n answers a request at hop 0 and return its status.
  task automatic ring_status(input int n, output logic [3:0] status);
    logic [3:0] opcode;
    opcode = ring_request[n][47:44];
    status = ring_response[n][47:44];
    if (!ring_response_valid[n]) begin
      report($sformatf("no response to ring flit %h", ring_request[n]));
      status = 4'h0;
    end else if (ring_response[n][43:40] != 4'h0) begin
      report($sformatf("response %h to %h has hop %0d", ring_response[n], ring_request[n], ring_response[n][43:40]));
    end else if (status != RING_RETRY && status != RING_ERROR
                 && !(opcode == RING_READ && status == RING_READ_OK) && !(opcode == RING_WRITE && status == RING_WRITE_OK)) begin
      report($sformatf("response %h does not answer %h", ring_response[n], ring_request[n]));
    end
  endtask

  // Repeat one access end_cycle it gets an answer other than retry.
  task automatic ring_access(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data,
                             output logic [3:0] status, output logic [31:0] value);
    int attempts;
    attempts = 0;
    do begin
      ring_request[0] = flit(opcode, 4'h0, address, data);
      ring_burst(1);
      ring_status(0, status);
      value = ring_response[0][31:0];
      attempts++;
    end while (status == RING_RETRY && attempts < RETRY_LIMIT);
    if (status == RING_RETRY) begin
      stop($sformatf("%s still answers retry after %0d attempts", register_name(address), attempts));
    end
  endtask

  task automatic ring_expect_read(input logic [7:0] address, input logic [31:0] want);
    logic [3:0] status;
    logic [31:0] value;
    ring_access(RING_READ, address, 32'h0, status, value);
    if (status != RING_READ_OK) begin
      report($sformatf("read of %s answered %h", register_name(address), status));
    end else if (value != want) begin
      report($sformatf("%s reads %h, expected %h", register_name(address), value, want));
    end else begin
      $display("ring: %s = %h", register_name(address), value);
    end
  endtask

  task automatic ring_expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] want);
    logic [3:0] status;
    logic [31:0] value;
    ring_access(RING_WRITE, address, data, status, value);
    if (status != want) begin
      report($sformatf("write of %h to %s answered %h, expected %h", data, register_name(address), status, want));
    end
  endtask

  task automatic ring_expect_error(input logic [3:0] opcode, input logic [7:0] address);
    logic [3:0] status;
    logic [31:0] value;
    ring_access(opcode, address, 32'h1234_5678, status, value);
    if (status != RING_ERROR) begin
      report($sformatf("%s of %s answered %h, expected an error", (opcode == RING_READ) ? "read" : "write",
                       register_name(address), status));
    end
  endtask

  task automatic wait_core_cycles(input int count);
    int end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle) begin
      @(negedge ring_clk);
    end
  endtask

  // final register check
  task automatic check_registers(input int number);
    $display("reading the status registers");
    ring_expect_read(REG_ERROR, meta[number][4]);
    ring_expect_read(REG_PART_ERROR, meta[number][5]);
    ring_expect_read(REG_TILE_COUNT, meta[number][6]);
    ring_expect_read(REG_PACKET_COUNT, expected_packets[number]);
  endtask

  // Write each value and read the register back in the next ring cycle. The read must answer retry or the
  // value just written, because an accepted write is outstanding until its echo returns.
  task automatic ring_read_after_write(input logic [7:0] address, input logic [31:0] values [4]);
    logic [3:0] status;
    logic [3:0] read_status;
    int attempts;
    int retried;
    int fresh;

    $display("ring: %s read in the ring cycle after each write", register_name(address));
    retried = 0;
    fresh = 0;
    foreach (values[n]) begin
      attempts = 0;
      do begin
        ring_request[0] = flit(RING_WRITE, 4'h0, address, values[n]);
        ring_request[1] = flit(RING_READ, 4'h0, address, 32'h0);
        ring_burst(2);
        ring_status(0, status);
        ring_status(1, read_status);
        attempts++;
      end while (status == RING_RETRY && attempts < RETRY_LIMIT);
      if (status != RING_WRITE_OK) begin
        report($sformatf("write of %h to %s answered %h", values[n], register_name(address), status));
      end else if (read_status == RING_READ_OK && ring_response[1][31:0] != values[n]) begin
        report($sformatf("%s read right after the write of %h answered ok with %h", register_name(address), values[n],
                         ring_response[1][31:0]));
      end else if (read_status == RING_READ_OK) begin
        fresh++;
      end else if (read_status == RING_RETRY) begin
        retried++;
      end
      ring_expect_read(address, values[n]);
    end
    $display("ring: %s reads right after a write: %0d retry, %0d ok with the new value", register_name(address),
             retried, fresh);
  endtask

  // ring run: before traffic
  task automatic ring_registers();
    logic [3:0] status;
    logic [31:0] last_scratch;
    int retried [$];
    int retries;

    $display("ring: registers after reset");
    ring_expect_read(REG_ID, ID_VALUE);
    ring_expect_read(REG_CONTROL, CONTROL_RESET);
    ring_expect_read(REG_ERROR, 32'h0);
    ring_expect_read(REG_PART_ERROR, 32'h0);
    ring_expect_read(REG_TILE_COUNT, 32'h0);
    ring_expect_read(REG_PACKET_COUNT, 32'h0);
    ring_expect_read(REG_SCRATCH, 32'h0);

    $display("ring: unknown addresses and read-only registers");
    ring_expect_error(RING_READ, 8'h07);
    ring_expect_error(RING_READ, 8'h80);
    ring_expect_error(RING_READ, 8'hFF);
    ring_expect_error(RING_WRITE, REG_ID);
    ring_expect_error(RING_WRITE, REG_TILE_COUNT);
    ring_expect_error(RING_WRITE, REG_PACKET_COUNT);
    ring_expect_error(RING_WRITE, 8'h07);
    ring_expect_error(RING_WRITE, 8'h40);
    ring_expect_read(REG_ID, ID_VALUE);

    // read in the ring cycle after an accepted write
    ring_read_after_write(REG_SCRATCH, '{32'h5A5A_0004, 32'h5A5A_0003, 32'h5A5A_0002, 32'h5A5A_0001});
    ring_read_after_write(REG_CONTROL, '{32'h1, 32'h2, 32'h0, CONTROL_RESET});

    // back-to-back writes, retried ones repeated in order
    $display("ring: writes in consecutive ring cycles");
    for (int i = 0; i < 8; i++) begin
      ring_request[i] = flit(RING_WRITE, 4'h0, REG_SCRATCH, 32'h0B0B_0000 + i);
    end
    ring_request[3] = flit(RING_WRITE, 4'h0, REG_CONTROL, CONTROL_RESET);
    ring_request[8] = flit(RING_READ, 4'h0, REG_SCRATCH, 32'h0);
    ring_request[9] = flit(RING_READ, 4'h0, REG_CONTROL, 32'h0);
    ring_burst(10);
    last_scratch = 32'h5A5A_0001;
    retries = 0;
    for (int i = 0; i < 8; i++) begin
      ring_status(i, status);
      if (status == RING_WRITE_OK && ring_request[i][39:32] == REG_SCRATCH) begin
        last_scratch = ring_request[i][31:0];
      end else if (status == RING_RETRY) begin
        retried.push_back(i);
        retries++;
      end
    end
    ring_status(8, status);
    if (status == RING_READ_OK && ring_response[8][31:0] != last_scratch) begin
      report($sformatf("SCRATCH read after writes returned %h with ok, last accepted write %h", ring_response[8][31:0],
                       last_scratch));
    end
    ring_status(9, status);
    if (status == RING_READ_OK && ring_response[9][31:0] != CONTROL_RESET) begin
      report($sformatf("CONTROL read after writes returned %h with ok", ring_response[9][31:0]));
    end
    $display("ring: %0d of 8 back-to-back writes answered retry", retries);
    foreach (retried[k]) begin
      ring_expect_write(ring_request[retried[k]][39:32], ring_request[retried[k]][31:0], RING_WRITE_OK);
      if (ring_request[retried[k]][39:32] == REG_SCRATCH) begin
        last_scratch = ring_request[retried[k]][31:0];
      end
    end
    ring_expect_read(REG_SCRATCH, last_scratch);
    ring_expect_read(REG_CONTROL, CONTROL_RESET);
  endtask

  // Write three values to SCRATCH in consecutive ring cycles. With pulse set, a short core reset starts right after
  // the ring edge that takes the third write, so that the write is still in the FIFO when the core resets.
  task automatic ring_write_three(input logic [31:0] values [3], input bit pulse, output realtime edge_at);
    logic [3:0] status;
    int repeat_from;

    for (int i = 0; i < 3; i++) begin
      ring_request[i] = flit(RING_WRITE, 4'h0, REG_SCRATCH, values[i]);
    end
    edge_at = 0;
    for (int i = 0; i <= 3; i++) begin
      @(negedge ring_clk);
      if (i >= 1) begin
        ring_response_valid[i - 1] = ring_out_valid;
        ring_response[i - 1] = ring_out_data;
      end
      if (i < 3) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_request[i];
      end else begin
        ring_idle();
      end
      if (pulse && i == 2) begin
        @(posedge ring_clk);
        edge_at = $realtime;
        core_reset_request = SHORT_RESET_CYCLES;
      end
    end

    // Repeat from the first retried write on, so that the last value still lands last.
    repeat_from = 3;
    for (int i = 2; i >= 0; i--) begin
      ring_status(i, status);
      if (status == RING_RETRY) begin
        repeat_from = i;
      end else if (status != RING_WRITE_OK) begin
        report($sformatf("write of %h to SCRATCH answered %h", values[i], status));
      end
    end
    if (repeat_from < 3 && pulse) begin
      report($sformatf("write of %h to SCRATCH answered retry with the write FIFO empty", values[repeat_from]));
    end else begin
      for (int i = repeat_from; i < 3; i++) begin
        ring_expect_write(REG_SCRATCH, values[i], RING_WRITE_OK);
      end
    end
    $display("ring: SCRATCH written with %h, %h and %h, %0d repeated after retry", values[0], values[1], values[2],
             3 - repeat_from);
  endtask

  // Read the registers in turn, one read in every ring cycle from the current one on. The first ok answer of each
  // must give its expected value, and so must every ok answer over the next window ring cycles. Times given are
  // those of the rising ring edge that made the answer.
  task automatic ring_watch(input logic [7:0] address [2], input logic [31:0] want [2], input int count,
                            input int window, input string after);
    logic [3:0] status;
    logic [31:0] value;
    int first [2];
    int retries [2];
    int late_retries [2];
    int good [2];
    int wrong [2];
    realtime wrong_at [2];
    logic [31:0] wrong_value [2];
    int settled;
    int k;
    int r;

    for (int j = 0; j < 2; j++) begin
      first[j] = -1;
      retries[j] = 0;
      late_retries[j] = 0;
      good[j] = 0;
      wrong[j] = 0;
    end
    settled = -1;
    for (int i = 0; i <= RETRY_LIMIT; i++) begin

      // judge the answer to flit i - 1
      if (i >= 1) begin
        k = i - 1;
        r = k % count;
        ring_response_valid[k % 32] = ring_out_valid;
        ring_response[k % 32] = ring_out_data;
        ring_status(k % 32, status);
        value = ring_out_data[31:0];
        if (status == RING_RETRY) begin
          if (first[r] < 0) begin
            retries[r]++;
          end else begin
            late_retries[r]++;
          end
        end else if (status == RING_READ_OK && first[r] < 0) begin
          first[r] = k;
          $display("ring: first ok read of %s after the %s, answered at %t, gives %h after %0d retries",
                   register_name(address[r]), after, $realtime - 2ns, value, retries[r]);
          if (value != want[r]) begin
            report($sformatf("first ok read of %s after the %s, answered at %t, gives %h, expected %h",
                             register_name(address[r]), after, $realtime - 2ns, value, want[r]));
          end
        end else if (status == RING_READ_OK && value == want[r]) begin
          good[r]++;
        end else if (status == RING_READ_OK) begin
          if (wrong[r] == 0) begin
            wrong_at[r] = $realtime - 2ns;
            wrong_value[r] = value;
          end
          wrong[r]++;
        end
        if (settled < 0 && first[0] >= 0 && (count == 1 || first[1] >= 0)) begin
          settled = k;
        end
        if (settled >= 0 && k >= settled + window) begin
          break;
        end
      end
      if (i == RETRY_LIMIT) begin
        stop($sformatf("no ok read of %s after the %s within %0d ring cycles", register_name(address[0]), after, i));
        break;
      end

      // send flit i
      ring_request[i % 32] = flit(RING_READ, 4'h0, address[i % count], 32'h0);
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[i % 32];
      @(negedge ring_clk);
    end
    ring_idle();

    for (int j = 0; j < count; j++) begin
      if (wrong[j] > 0) begin
        report($sformatf("%s answered ok with %h at %t after the %s, expected %h (%0d such reads)",
                         register_name(address[j]), wrong_value[j], wrong_at[j], after, want[j], wrong[j]));
      end else if (good[j] == 0) begin
        report($sformatf("no further ok read of %s in the %0d ring cycles after its first", register_name(address[j]),
                         window));
      end
      $display("ring: %s then read %h in %0d ok reads (%0d other, %0d retry) over %0d ring cycles", register_name(address[j]),
               want[j], good[j], wrong[j], late_retries[j], window);
    end
  endtask

  // Wait for the end of a short core reset, at a falling ring edge, and check that no rising ring edge fell in it.
  task automatic ring_pulse_placed(input int done_before, input realtime edge_at);
    while (core_resets_done == done_before) begin
      @(negedge ring_clk);
    end
    $display("ring: core reset from %t to %t, between the ring edges at %t and %t", reset_fell_at, reset_rose_at, edge_at,
             edge_at + 4ns);
    if (!(reset_fell_at > edge_at && reset_rose_at < edge_at + 4ns)) begin
      report("the short core reset was not placed between two rising ring edges");
    end
  endtask

  // ring run: a ring reset alone and a short core reset alone, each with the FIFO pointers away from zero
  task automatic ring_domain_resets();
    logic [7:0] address [2];
    logic [31:0] want [2];
    realtime edge_at;
    int done_before;

    // ring reset after three writes have crossed
    $display("ring: three SCRATCH writes, then a ring reset alone");
    ring_write_three('{32'hCAFE_000A, 32'hCAFE_000B, 32'hCAFE_000C}, 1'b0, edge_at);
    ring_expect_read(REG_SCRATCH, 32'hCAFE_000C);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    $display("ring: ring reset ends at %t, reading SCRATCH from the first ring cycle", $realtime);
    address = '{REG_SCRATCH, REG_SCRATCH};
    want = '{32'hCAFE_000C, 32'hCAFE_000C};
    ring_watch(address, want, 1, WATCH_CYCLES, "ring reset");

    // short core reset with the last write still in the FIFO
    $display("ring: CONTROL and three SCRATCH writes, then a %0d-cycle core reset alone", SHORT_RESET_CYCLES);
    ring_expect_write(REG_CONTROL, 32'h0, RING_WRITE_OK);
    ring_expect_read(REG_CONTROL, 32'h0);
    done_before = core_resets_done;
    ring_write_three('{32'hCAFE_000D, 32'hCAFE_000E, 32'hCAFE_000F}, 1'b1, edge_at);
    ring_pulse_placed(done_before, edge_at);
    address = '{REG_SCRATCH, REG_CONTROL};
    want = '{32'h0, CONTROL_RESET};
    ring_watch(address, want, 2, WATCH_CYCLES, "core reset with a write in flight");

    // short core reset with every write applied and echoed
    $display("ring: CONTROL and SCRATCH written and read back, then a %0d-cycle core reset alone", SHORT_RESET_CYCLES);
    ring_expect_write(REG_CONTROL, 32'h1, RING_WRITE_OK);
    ring_expect_write(REG_SCRATCH, 32'hCAFE_0010, RING_WRITE_OK);
    ring_expect_read(REG_CONTROL, 32'h1);
    ring_expect_read(REG_SCRATCH, 32'hCAFE_0010);
    done_before = core_resets_done;
    @(posedge ring_clk);
    edge_at = $realtime;
    core_reset_request = SHORT_RESET_CYCLES;
    ring_pulse_placed(done_before, edge_at);

    // skip the crossing window, in which a read may still be answered from the state before the reset
    repeat (CROSSING_WINDOW_CYCLES) begin
      @(negedge ring_clk);
    end
    ring_watch(address, want, 2, WATCH_CYCLES, "core reset with no write in flight");
    ring_expect_read(REG_SCRATCH, 32'h0);
    ring_expect_read(REG_CONTROL, CONTROL_RESET);
  endtask

  // ring run: a core reset alone while reads go on in every ring cycle
  task automatic ring_core_reset();
    logic [31:0] old_value [2];
    logic [31:0] reset_value [2];
    logic [7:0] address [2];
    int flit_when [64];
    int done_before;
    int low_cycles;
    int first_after;
    int write_at;
    bit good [2];
    logic [3:0] status;
    int k;

    address[0] = REG_SCRATCH;
    address[1] = REG_CONTROL;
    old_value[0] = 32'h0BAD_0002;
    old_value[1] = 32'h0;
    reset_value[0] = 32'h0;
    reset_value[1] = CONTROL_RESET;
    ring_expect_write(REG_SCRATCH, old_value[0], RING_WRITE_OK);
    ring_expect_write(REG_CONTROL, old_value[1], RING_WRITE_OK);
    ring_expect_read(REG_SCRATCH, old_value[0]);
    ring_expect_read(REG_CONTROL, old_value[1]);

    $display("ring: core reset alone with a read in every ring cycle");
    done_before = core_resets_done;
    low_cycles = 0;
    first_after = -1;
    write_at = -1;
    good[0] = 0;
    good[1] = 0;
    for (int i = 0; i < 400; i++) begin
      @(negedge ring_clk);

      // judge the answer to flit i - 1
      if (i >= 1) begin
        k = i - 1;
        ring_response_valid[k % 32] = ring_out_valid;
        ring_response[k % 32] = ring_out_data;
        ring_status(k % 32, status);
        if (k == write_at && status != RING_RETRY) begin
          report($sformatf("write during the core reset answered %h, expected retry", status));
        end else if (k != write_at && status == RING_READ_OK) begin
          if (flit_when[k % 64] == 2 && ring_out_data[31:0] != reset_value[k % 2]) begin
            report($sformatf("%s reads %h after the core reset, expected %h", register_name(address[k % 2]),
                             ring_out_data[31:0], reset_value[k % 2]));
          end else if (flit_when[k % 64] != 2 && ring_out_data[31:0] != reset_value[k % 2]
                       && ring_out_data[31:0] != old_value[k % 2]) begin
            report($sformatf("%s reads %h around the core reset", register_name(address[k % 2]), ring_out_data[31:0]));
          end
          if (flit_when[k % 64] == 2) begin
            good[k % 2] = 1'b1;
          end
        end
        if (k == first_after) begin
          $display("ring: access in the first ring cycle after the core reset answered %h", status);
        end
      end
      if (good[0] && good[1]) begin
        break;
      end

      // start the reset, and note where each flit falls
      if (i == 4) begin
        core_reset_request = RING_RUN_CORE_RESET_CYCLES;
      end
      if (!rst_n) begin
        low_cycles++;
      end
      flit_when[i % 64] = (core_resets_done > done_before) ? 2 : (rst_n ? 0 : 1);
      if (flit_when[i % 64] == 2 && first_after < 0) begin
        first_after = i;
      end

      // Write once the core has been in reset long enough for the ring node to know it.
      if (low_cycles == 6 && write_at < 0) begin
        write_at = i;
        ring_request[i % 32] = flit(RING_WRITE, 4'h0, REG_SCRATCH, 32'hDEAD_0001);
      end else begin
        ring_request[i % 32] = flit(RING_READ, 4'h0, address[i % 2], 32'h0);
      end
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[i % 32];
    end
    ring_idle();
    @(negedge ring_clk);
    if (write_at < 0 || first_after < 0 || !(good[0] && good[1])) begin
      report("no ok read of SCRATCH and CONTROL after the core reset");
    end
    ring_expect_read(REG_SCRATCH, 32'h0);
    ring_expect_read(REG_CONTROL, CONTROL_RESET);
  endtask

  // ring run: a SCRATCH write offered in every ring cycle until one is answered write ok, then a SCRATCH read in
  // every ring cycle until one is answered read ok, over and over, before, through and after a core reset of
  // core_cycles or a ring reset of ring_cycles. While the reset is held, every ring cycle carries a write. Each read
  // answered ok must give the value of the last write answered ok. A reset that begins between the two may leave
  // the reset value (core) or the value before the write (ring) instead. No access taken while rst_n is low may be
  // answered ok, apart from those in the crossing window after the reset's first edge.
  task automatic ring_writes_through_reset(input int core_cycles, input int ring_cycles, input logic [31:0] base);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] fallback;
    logic [3:0] status;
    bit reading;
    bit started;
    bit ended;
    bit lost_allowed;
    bit taken_low [64];
    bit taken_in_ring_reset [64];
    realtime taken_at [64];
    int taken_resets [64];
    int ok_resets;
    bit ok_in_window;
    int ring_left;
    int done_before;
    int rounds;
    int rounds_after;
    int attempts;
    int writes_ok;
    int k;

    if (core_cycles > 0) begin
      $display("ring: SCRATCH written and read back in every ring cycle through a %0d-cycle core reset", core_cycles);
    end else begin
      $display("ring: SCRATCH written and read back in every ring cycle through a %0d-cycle ring reset", ring_cycles);
    end
    value = base;
    written = base;
    previous = 32'h0;
    reading = 1'b0;
    started = 1'b0;
    ended = 1'b0;
    ring_left = 0;
    done_before = core_resets_done;
    rounds = 0;
    rounds_after = 0;
    attempts = 0;
    writes_ok = 0;
    ok_resets = resets_started;
    ok_in_window = 1'b0;
    lost_allowed = 1'b0;

    for (int i = 0; i <= 4 * RETRY_LIMIT; i++) begin

      // judge the answer to flit i - 1
      if (i >= 1) begin
        k = i - 1;
        ring_response_valid[k % 32] = ring_out_valid;
        ring_response[k % 32] = ring_out_data;
        if (taken_in_ring_reset[k % 64]) begin
          if (ring_out_valid) begin
            report($sformatf("ring answered flit %h sent during a ring reset", ring_request[k % 32]));
          end
        end else begin
          ring_status(k % 32, status);
          if (status != RING_RETRY && taken_low[k % 64]
              && taken_at[k % 64] > reset_fell_at + period_ns * 1ns + CROSSING_WINDOW_CYCLES * 4ns) begin
            report($sformatf("%s of SCRATCH taken at %t answered %h while rst_n is low (core reset from %t)",
                             (ring_request[k % 32][47:44] == RING_READ) ? "read" : "write", taken_at[k % 64], status,
                             reset_fell_at));
          end
          if (ring_request[k % 32][47:44] == RING_WRITE && status == RING_WRITE_OK) begin
            written = ring_request[k % 32][31:0];
            ok_resets = taken_resets[k % 64];
            ok_in_window = taken_low[k % 64];
            lost_allowed = 1'b0;
            reading = 1'b1;
            writes_ok++;
          end else if (ring_request[k % 32][47:44] == RING_READ && status == RING_READ_OK) begin
            fallback = (core_cycles > 0) ? 32'h0 : previous;
            lost_allowed = lost_allowed || ok_in_window || taken_resets[k % 64] != ok_resets;
            if (ring_out_data[31:0] != written && !(lost_allowed && ring_out_data[31:0] == fallback)) begin
              report($sformatf("SCRATCH read at %t gives %h, the write of %h was answered ok", taken_at[k % 64],
                               ring_out_data[31:0], written));
            end
            previous = ring_out_data[31:0];
            reading = 1'b0;
            rounds++;
            if (ended) begin
              rounds_after++;
            end
            attempts = 0;
          end else if (status == RING_RETRY) begin
            attempts++;
          end
        end
      end
      if (rounds_after >= WRITE_ROUNDS_AFTER) begin
        break;
      end
      if (i == 4 * RETRY_LIMIT || attempts >= RETRY_LIMIT) begin
        stop($sformatf("SCRATCH writes and reads around a reset still incomplete after %0d ring cycles", i));
        break;
      end

      // start the reset after a few rounds
      if (!started && rounds >= WRITE_ROUNDS_BEFORE) begin
        started = 1'b1;
        if (core_cycles > 0) begin
          core_reset_request = core_cycles;
        end else begin
          ring_rst_n = 1'b0;
          ring_left = ring_cycles;
          lost_allowed = reading;
        end
      end
      if (started && !ended && core_cycles > 0 && core_resets_done > done_before) begin
        ended = 1'b1;
        $display("ring: core reset from %t to %t", reset_fell_at, reset_rose_at);
      end
      if (started && !ended && core_cycles == 0) begin
        if (ring_left == 0) begin
          ring_rst_n = 1'b1;
          ended = 1'b1;
          $display("ring: ring reset ends at %t", $realtime);
        end else begin
          ring_left--;
        end
      end

      // send flit i, a write of a new value in every ring cycle of the reset
      if (reading && (core_cycles > 0 ? rst_n : ring_rst_n)) begin
        ring_request[i % 32] = flit(RING_READ, 4'h0, REG_SCRATCH, 32'h0);
      end else begin
        value++;
        ring_request[i % 32] = flit(RING_WRITE, 4'h0, REG_SCRATCH, value);
      end
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[i % 32];
      taken_in_ring_reset[i % 64] = !ring_rst_n;
      @(posedge ring_clk);
      taken_low[i % 64] = !rst_n;
      taken_at[i % 64] = $realtime;
      taken_resets[i % 64] = resets_started;
      @(negedge ring_clk);
    end
    ring_idle();
    @(negedge ring_clk);
    $display("ring: %0d writes answered ok and read back, %0d after the reset", rounds, rounds_after);
  endtask

  // ring run: SCRATCH writes through core resets of WRITE_SWEEP_FIRST to WRITE_SWEEP_LAST cycles, so that the
  // resets end in each phase of a link handshake that a held reset might repeat
  task automatic ring_write_sweep();
    for (int length = WRITE_SWEEP_FIRST; length <= WRITE_SWEEP_LAST; length++) begin
      ring_writes_through_reset(length, 0, 32'h7E57_0000 | (length << 8));
    end
  endtask

  // ring run: a ring reset alone in mid-traffic while reads go on in every ring cycle
  task automatic ring_ring_reset(input logic [31:0] scratch);
    logic [31:0] kept [2];
    logic [7:0] address [2];
    bit in_reset [64];
    int end_at;
    bit good [2];
    logic [3:0] status;
    int k;

    address[0] = REG_SCRATCH;
    address[1] = REG_CONTROL;
    kept[0] = scratch;
    kept[1] = CONTROL_RESET;
    $display("ring: ring reset alone at cycle %0d, %0d drain beats so far", cycle, drain_beats_all);
    end_at = -1;
    good[0] = 0;
    good[1] = 0;
    for (int i = 0; i < 400; i++) begin
      @(negedge ring_clk);

      // judge the answer to flit i - 1
      if (i >= 1) begin
        k = i - 1;
        if (in_reset[k % 64]) begin
          if (ring_out_valid) begin
            report("ring answered a flit sent during the ring reset");
          end
        end else begin
          ring_response_valid[k % 32] = ring_out_valid;
          ring_response[k % 32] = ring_out_data;
          ring_status(k % 32, status);
          if (k == end_at) begin
            $display("ring: access in the first ring cycle after the ring reset answered %h", status);
          end
          if (status == RING_READ_OK) begin
            if (ring_out_data[31:0] != kept[k % 2]) begin
              report($sformatf("%s reads %h after the ring reset, expected %h", register_name(address[k % 2]),
                               ring_out_data[31:0], kept[k % 2]));
            end
            if (k >= end_at && end_at >= 0) begin
              good[k % 2] = 1'b1;
            end
          end
        end
      end
      if (good[0] && good[1]) begin
        break;
      end

      // hold the ring reset, then read in the first ring cycle after it
      if (i == 2) begin
        ring_rst_n = 1'b0;
      end
      if (i == 2 + RING_RESET_CYCLES) begin
        ring_rst_n = 1'b1;
        end_at = i;
      end
      in_reset[i % 64] = !ring_rst_n;
      ring_request[i % 32] = flit(RING_READ, 4'h0, address[i % 2], 32'h0);
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[i % 32];
    end
    ring_idle();
    @(negedge ring_clk);
    if (!(good[0] && good[1])) begin
      report("no ok read of SCRATCH and CONTROL after the ring reset");
    end
  endtask

  // ring run: flits for other nodes and non-request flits pass with one cycle of delay
  task automatic ring_pass_through();
    logic [47:0] want [8];
    ring_request[0] = flit(RING_READ, 4'h3, REG_SCRATCH, 32'h1111_2222);
    ring_request[1] = flit(RING_WRITE, 4'h1, REG_SCRATCH, 32'hFFFF_FFFF);
    ring_request[2] = flit(RING_WRITE, 4'hF, REG_CONTROL, 32'h0);
    ring_request[3] = flit(RING_READ_OK, 4'h0, REG_ID, 32'h0102_0304);
    ring_request[4] = flit(RING_RETRY, 4'h5, REG_CONTROL, 32'hAAAA_5555);
    ring_request[5] = flit(4'h0, 4'h0, REG_SCRATCH, 32'h0);
    ring_request[6] = flit(4'h7, 4'h0, REG_CONTROL, 32'h0000_0000);
    ring_request[7] = flit(RING_ERROR, 4'h2, 8'h99, 32'hCAFE_F00D);
    for (int i = 0; i < 8; i++) begin
      want[i] = ring_request[i];
    end
    want[0][43:40] = 4'h2;
    want[1][43:40] = 4'h0;
    want[2][43:40] = 4'hE;
    ring_burst(8);
    for (int i = 0; i < 8; i++) begin
      if (!ring_response_valid[i] || ring_response[i] != want[i]) begin
        report($sformatf("flit %h came out as %h (valid %0b), expected %h", ring_request[i], ring_response[i],
                         ring_response_valid[i], want[i]));
      end
    end
    $display("ring: 8 flits for other nodes passed");
  endtask

  // ring run: write one to clear, with errors added after the vectors
  task automatic ring_clear_errors();
    logic [31:0] error_value;
    logic [31:0] part_value;
    int base;

    // Send a mask that keeps no block (bad_mask in partition 5) and a five-beat gradient (grad_length).
    base = source_count[MASK];
    mask_mem1[base] = {1'b0, 4'd15, 3'd5, 32'h0000_0000};
    for (int i = 1; i < MASK_BEATS; i++) begin
      mask_mem1[base + i] = {i == MASK_BEATS - 1, 4'd15, 3'd5, 32'h0};
    end
    base = source_count[GRAD];
    for (int i = 0; i < 5; i++) begin
      grad_mem1[base + i] = {i == 4, 4'd9, 3'd2, 128'h0};
    end
    source_count[MASK] += MASK_BEATS;
    source_count[GRAD] += 5;
    $display("ring: sending a bad mask to partition 5 and a short gradient packet to partition 2");
    while (source_sent[MASK] < source_count[MASK] || source_sent[GRAD] < source_count[GRAD]) begin
      @(negedge ring_clk);
    end
    wait_core_cycles(SETTLE_CYCLES);

    error_value = meta[0][4] | (32'h1 << ERR_GRAD_LENGTH) | (32'h1 << ERR_BAD_MASK);
    part_value = meta[0][5] | 32'h20;
    ring_expect_read(REG_ERROR, error_value);
    ring_expect_read(REG_PART_ERROR, part_value);

    $display("ring: write one to clear");
    ring_expect_write(REG_ERROR, 32'h0, RING_WRITE_OK);
    ring_expect_read(REG_ERROR, error_value);
    ring_expect_write(REG_ERROR, 32'h1 << ERR_BAD_MASK, RING_WRITE_OK);
    ring_expect_read(REG_ERROR, error_value & ~(32'h1 << ERR_BAD_MASK));
    ring_expect_write(REG_ERROR, 32'hFFFF_FFFF, RING_WRITE_OK);
    ring_expect_read(REG_ERROR, 32'h0);
    ring_expect_write(REG_PART_ERROR, 32'h0000_0001, RING_WRITE_OK);
    ring_expect_read(REG_PART_ERROR, part_value & ~32'h1);
    ring_expect_write(REG_PART_ERROR, 32'h20, RING_WRITE_OK);
    ring_expect_read(REG_PART_ERROR, part_value & ~32'h21);
    ring_expect_write(REG_PART_ERROR, 32'hFFFF_FFFF, RING_WRITE_OK);
    ring_expect_read(REG_PART_ERROR, 32'h0);
    ring_expect_read(REG_TILE_COUNT, meta[0][6]);
    ring_expect_read(REG_PACKET_COUNT, expected_packets[0]);
  endtask

  // ring run: CONTROL gates the streams and the drain
  task automatic ring_control_gates();
    int taken [3];
    $display("ring: stream_enable and drain_enable low, sources start");
    ring_expect_write(REG_CONTROL, 32'h0, RING_WRITE_OK);
    ring_expect_read(REG_CONTROL, 32'h0);
    for (int s = 0; s < 3; s++) begin
      taken[s] = source_taken[s];
    end
    source_run = 3'b111;
    wait_core_cycles(600);

    // The port skid buffer may still take two beats of each stream.
    for (int s = 0; s < 3; s++) begin
      if (source_taken[s] - taken[s] > 2) begin
        report($sformatf("stream %0d took %0d beats with stream_enable low", s, source_taken[s] - taken[s]));
      end
    end
    $display("ring: beats taken with stream_enable low: act %0d grad %0d mask %0d", source_taken[ACT] - taken[ACT],
             source_taken[GRAD] - taken[GRAD], source_taken[MASK] - taken[MASK]);

    ring_expect_write(REG_CONTROL, 32'h1, RING_WRITE_OK);
    ring_expect_read(REG_CONTROL, 32'h1);
    $display("ring: stream_enable high, drain_enable low");
    while (tiles_sent < 2) begin
      @(negedge ring_clk);
    end
    wait_core_cycles(2500);
    if (drain_beats_all != 0) begin
      report($sformatf("%0d drain beats sent with drain_enable low", drain_beats_all));
    end
    ring_expect_write(REG_CONTROL, CONTROL_RESET, RING_WRITE_OK);
    ring_expect_read(REG_CONTROL, CONTROL_RESET);
    $display("ring: drain_enable high at cycle %0d", cycle);
  endtask

  // reset_alone run: read SCRATCH and CONTROL in every ring cycle from the end of the crossing window after the
  // core reset starts. Every ok answer must give the reset value, and the read taken in the first ring cycle after
  // the reset ends must be answered retry, because the core pushes no refresh entry while it is in reset.
  task automatic alone_core_reset(input int window);
    logic [7:0] address [2];
    logic [31:0] want [2];
    bit after [64];
    int done_before;
    int first_after;
    int settled;
    int retries;
    bit good [2];
    logic [3:0] status;
    int k;

    address[0] = REG_SCRATCH;
    address[1] = REG_CONTROL;
    want[0] = 32'h0;
    want[1] = CONTROL_RESET;
    done_before = core_resets_done;
    while (rst_n) begin
      @(negedge ring_clk);
    end
    $display("ring: core reset alone starts at %t, reads from the end of the crossing window", reset_fell_at);
    repeat (CROSSING_WINDOW_CYCLES) begin
      @(negedge ring_clk);
    end

    first_after = -1;
    settled = -1;
    retries = 0;
    good[0] = 1'b0;
    good[1] = 1'b0;
    for (int i = 0; i <= RETRY_LIMIT; i++) begin

      // judge the answer to flit i - 1
      if (i >= 1) begin
        k = i - 1;
        ring_response_valid[k % 32] = ring_out_valid;
        ring_response[k % 32] = ring_out_data;
        ring_status(k % 32, status);
        if (status == RING_READ_OK && ring_out_data[31:0] != want[k % 2]) begin
          report($sformatf("%s reads %h after the core reset, expected %h", register_name(address[k % 2]),
                           ring_out_data[31:0], want[k % 2]));
        end else if (status == RING_READ_OK && after[k % 64]) begin
          good[k % 2] = 1'b1;
        end else if (status == RING_RETRY) begin
          retries++;
        end
        if (k == first_after) begin
          $display("ring: read in the first ring cycle after the core reset answered %h", status);
          if (status != RING_RETRY) begin
            report($sformatf("read in the first ring cycle after the core reset answered %h, expected retry", status));
          end
        end
        if (settled < 0 && good[0] && good[1]) begin
          settled = k;
        end
        if (settled >= 0 && k >= settled + window) begin
          break;
        end
      end
      if (i == RETRY_LIMIT) begin
        stop($sformatf("no ok read of SCRATCH and CONTROL within %0d ring cycles of the core reset", i));
        break;
      end

      // send flit i and note whether the ring edge that takes it follows the end of the reset
      ring_request[i % 32] = flit(RING_READ, 4'h0, address[i % 2], 32'h0);
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[i % 32];
      @(posedge ring_clk);
      after[i % 64] = core_resets_done > done_before;
      if (after[i % 64] && first_after < 0) begin
        first_after = i;
      end
      @(negedge ring_clk);
    end
    ring_idle();
    $display("ring: SCRATCH and CONTROL read their reset values after the core reset (%0d retries), core reset ended at %t",
             retries, reset_rose_at);
  endtask

  // reset_alone run: core resets alone of CORE_SWEEP_FIRST to CORE_SWEEP_LAST cycles before the streams start. The
  // link handshake repeats while the core is held in reset, so the sweep ends a reset in each of its phases.
  task automatic core_reset_sweep();
    $display("ring: core resets of %0d to %0d cycles from cycle %0d", CORE_SWEEP_FIRST, CORE_SWEEP_LAST, cycle);
    for (int length = CORE_SWEEP_FIRST; length <= CORE_SWEEP_LAST; length++) begin
      ring_expect_write(REG_SCRATCH, 32'h5EED_3000 | length, RING_WRITE_OK);
      ring_expect_read(REG_SCRATCH, 32'h5EED_3000 | length);
      core_reset_request = length;
      alone_core_reset(SWEEP_WATCH_CYCLES);
    end
  endtask

  // reset_alone run: ring resets of 1 to RING_SWEEP_CYCLES ring cycles, each right after four SCRATCH writes were
  // answered, while the core streams run. The first flit after each reset is a write, which must be answered retry.
  // Reads then follow in every ring cycle. The first ok read of SCRATCH must give its value before the writes or one
  // of the accepted writes, and every later one the same value.
  task automatic ring_reset_sweep();
    logic [31:0] prior;
    logic [31:0] written [4];
    bit accepted [4];
    logic [31:0] scratch;
    logic [47:0] want;
    int kind [64];
    int reset_end;
    int settled;
    int retries;
    int limit;
    int applied;
    bit good [2];
    bit known;
    logic [3:0] status;
    int k;

    prior = 32'h5EED_0100;
    ring_expect_write(REG_SCRATCH, prior, RING_WRITE_OK);
    ring_expect_read(REG_SCRATCH, prior);
    $display("ring: ring resets of 1 to %0d cycles while the streams run, from cycle %0d", RING_SWEEP_CYCLES, cycle);

    for (int length = 1; length <= RING_SWEEP_CYCLES; length++) begin
      for (int n = 0; n < 4; n++) begin
        written[n] = 32'h5EED_0000 | (length << 8) | (n + 1);
        accepted[n] = 1'b0;
      end
      reset_end = 5 + length;
      limit = reset_end + RETRY_LIMIT;
      settled = -1;
      retries = 0;
      good[0] = 1'b0;
      good[1] = 1'b0;
      known = 1'b0;
      scratch = prior;

      for (int i = 0; i <= limit; i++) begin
        @(negedge ring_clk);

        // judge the answer to flit i - 1
        if (i >= 1) begin
          k = i - 1;
          ring_response_valid[k % 32] = ring_out_valid;
          ring_response[k % 32] = ring_out_data;
          if (kind[k % 64] == 1) begin
            if (ring_out_valid) begin
              report($sformatf("ring answered flit %h sent during a ring reset of %0d cycles", ring_request[k % 32],
                               length));
            end
          end else if (kind[k % 64] == 2) begin
            want = ring_request[k % 32];
            want[43:40] = want[43:40] - 4'h1;
            if (!ring_out_valid || ring_out_data != want) begin
              report($sformatf("flit %h for another node came out as %h (valid %0b)", ring_request[k % 32],
                               ring_out_data, ring_out_valid));
            end
          end else begin
            ring_status(k % 32, status);
            if (k < 4) begin
              accepted[k] = status == RING_WRITE_OK;
            end else if (k == reset_end) begin
              if (status != RING_RETRY) begin
                report($sformatf("write in the first ring cycle after a ring reset of %0d cycles answered %h", length,
                                 status));
              end
            end else if (status == RING_RETRY) begin
              retries++;
            end else if (status == RING_READ_OK && ring_request[k % 32][39:32] == REG_CONTROL) begin
              if (ring_out_data[31:0] != CONTROL_RESET) begin
                report($sformatf("CONTROL reads %h after a ring reset of %0d cycles", ring_out_data[31:0], length));
              end
              good[1] = 1'b1;
            end else if (status == RING_READ_OK && !known) begin
              scratch = ring_out_data[31:0];
              known = 1'b1;
              good[0] = 1'b1;
            end else if (status == RING_READ_OK && ring_out_data[31:0] != scratch) begin
              report($sformatf("SCRATCH reads %h after it read %h, with no write in between", ring_out_data[31:0],
                               scratch));
            end
          end
          if (settled < 0 && good[0] && good[1]) begin
            settled = k;
          end
          if (settled >= 0 && k >= settled + SWEEP_WATCH_CYCLES) begin
            break;
          end
        end
        if (i == limit) begin
          stop($sformatf("no ok read of SCRATCH and CONTROL within %0d ring cycles of a ring reset of %0d cycles",
                         RETRY_LIMIT, length));
          break;
        end

        // four writes, a flit for another node, the reset, a write in its first cycle, then reads
        if (i < 4) begin
          ring_request[i % 32] = flit(RING_WRITE, 4'h0, REG_SCRATCH, written[i]);
          kind[i % 64] = 0;
        end else if (i == 4) begin
          ring_request[i % 32] = flit(RING_READ, 4'h1, REG_SCRATCH, 32'h0);
          kind[i % 64] = 2;
        end else if (i < reset_end) begin
          ring_request[i % 32] = flit(RING_READ, 4'h0, REG_SCRATCH, 32'h0);
          kind[i % 64] = 1;
        end else if (i == reset_end) begin
          ring_request[i % 32] = flit(RING_WRITE, 4'h0, REG_SCRATCH, 32'hBAD0_0000 | length);
          kind[i % 64] = 0;
        end else begin
          ring_request[i % 32] = flit(RING_READ, 4'h0, (i % 2 == 0) ? REG_SCRATCH : REG_CONTROL, 32'h0);
          kind[i % 64] = 0;
        end
        ring_rst_n = !(i >= 5 && i < reset_end);
        ring_in_valid = 1'b1;
        ring_in_data = ring_request[i % 32];
      end
      ring_idle();

      // check the value against the writes that were accepted
      applied = -1;
      if (scratch == prior) begin
        applied = 0;
      end
      for (int n = 0; n < 4; n++) begin
        if (scratch == written[n] && accepted[n]) begin
          applied = n + 1;
        end
      end
      if (applied < 0) begin
        report($sformatf("SCRATCH reads %h after a ring reset of %0d cycles, not a value written before it", scratch,
                         length));
      end
      $display("ring: ring reset of %0d cycles at cycle %0d: SCRATCH %h after %0d retries, %0d of 4 writes applied",
               length, cycle, scratch, retries, applied);

      // a write after the copies are fresh goes through
      prior = 32'h5EED_1000 | length;
      ring_expect_write(REG_SCRATCH, prior, RING_WRITE_OK);
      ring_expect_read(REG_SCRATCH, prior);
    end

    streams_busy($sformatf("ring resets of 1 to %0d cycles", RING_SWEEP_CYCLES));
  endtask

  // reset_alone run: pairs of one-cycle ring resets, the second 1 to RELEASE_SWEEP_CYCLES ring cycles after the
  // first, so that some second resets fall while the core's acknowledge of the first request is still seen. Reads
  // between the two must answer retry. Three SCRATCH writes follow the second reset in consecutive ring cycles, and
  // the first ok read must give the last of them answered write ok, or the value before the resets if none was.
  task automatic ring_release_sweep(input logic [31:0] start_value);
    logic [31:0] prior;
    logic [31:0] written [3];
    logic [31:0] want;
    logic [31:0] scratch;
    logic [3:0] answer [3];
    int kind [64];
    int second;
    int limit;
    int settled;
    int retries;
    bit good [2];
    bit known;
    logic [3:0] status;
    int k;

    prior = start_value;
    $display("ring: ring reset pairs 1 to %0d cycles apart while the streams run, from cycle %0d", RELEASE_SWEEP_CYCLES,
             cycle);

    for (int gap = 1; gap <= RELEASE_SWEEP_CYCLES; gap++) begin
      for (int n = 0; n < 3; n++) begin
        written[n] = 32'h5EED_2000 | (gap << 4) | (n + 1);
        answer[n] = 4'h0;
      end
      want = prior;
      second = gap + 1;
      limit = second + 4 + RETRY_LIMIT;
      settled = -1;
      retries = 0;
      good[0] = 1'b0;
      good[1] = 1'b0;
      known = 1'b0;
      scratch = prior;

      for (int i = 0; i <= limit; i++) begin
        @(negedge ring_clk);

        // judge the answer to flit i - 1
        if (i >= 1) begin
          k = i - 1;
          ring_response_valid[k % 32] = ring_out_valid;
          ring_response[k % 32] = ring_out_data;
          if (kind[k % 64] == 1) begin
            if (ring_out_valid) begin
              report($sformatf("ring answered flit %h sent during a ring reset", ring_request[k % 32]));
            end
          end else if (kind[k % 64] == 2) begin
            ring_status(k % 32, status);
            if (status != RING_RETRY) begin
              report($sformatf("read %0d ring cycles after the first of two ring resets answered %h, expected retry", k,
                             status));
            end
          end else if (kind[k % 64] == 3) begin
            ring_status(k % 32, status);
            answer[k - second - 1] = status;
            if (status == RING_WRITE_OK) begin
              want = written[k - second - 1];
            end else if (status != RING_RETRY) begin
              report($sformatf("write of %h after a ring reset answered %h", written[k - second - 1], status));
            end
          end else begin
            ring_status(k % 32, status);
            if (status == RING_RETRY) begin
              retries++;
            end else if (status == RING_READ_OK && ring_request[k % 32][39:32] == REG_CONTROL) begin
              if (ring_out_data[31:0] != CONTROL_RESET) begin
                report($sformatf("CONTROL reads %h after ring resets %0d cycles apart", ring_out_data[31:0], gap));
              end
              good[1] = 1'b1;
            end else if (status == RING_READ_OK && !known) begin
              scratch = ring_out_data[31:0];
              known = 1'b1;
              good[0] = 1'b1;
              if (scratch != want) begin
                report($sformatf("SCRATCH reads %h after ring resets %0d cycles apart, expected %h", scratch, gap,
                                 want));
              end
            end else if (status == RING_READ_OK && ring_out_data[31:0] != scratch) begin
              report($sformatf("SCRATCH reads %h after it read %h, with no write in between", ring_out_data[31:0],
                               scratch));
            end
          end
          if (settled < 0 && good[0] && good[1]) begin
            settled = k;
          end
          if (settled >= 0 && k >= settled + SWEEP_WATCH_CYCLES) begin
            break;
          end
        end
        if (i == limit) begin
          stop($sformatf("no ok read of SCRATCH and CONTROL within %0d ring cycles of ring resets %0d cycles apart",
                         RETRY_LIMIT, gap));
          break;
        end

        // reset, reads, reset, three writes, then reads
        if (i == 0 || i == second) begin
          ring_request[i % 32] = flit(RING_READ, 4'h0, REG_SCRATCH, 32'h0);
          kind[i % 64] = 1;
        end else if (i < second) begin
          ring_request[i % 32] = flit(RING_READ, 4'h0, REG_SCRATCH, 32'h0);
          kind[i % 64] = 2;
        end else if (i <= second + 3) begin
          ring_request[i % 32] = flit(RING_WRITE, 4'h0, REG_SCRATCH, written[i - second - 1]);
          kind[i % 64] = 3;
        end else begin
          ring_request[i % 32] = flit(RING_READ, 4'h0, (i % 2 == 0) ? REG_SCRATCH : REG_CONTROL, 32'h0);
          kind[i % 64] = 0;
        end
        ring_rst_n = !(i == 0 || i == second);
        ring_in_valid = 1'b1;
        ring_in_data = ring_request[i % 32];
      end
      ring_idle();
      $display("ring: ring resets %0d cycles apart at cycle %0d: writes after the second answered %h %h %h, SCRATCH %h after %0d retries",
               gap, cycle, answer[0], answer[1], answer[2], scratch, retries);
      prior = scratch;
    end

    streams_busy("ring reset pairs");
  endtask

  // A ring reset sweep means something only while the core streams are still busy.
  task automatic streams_busy(input string what);
    if (phase != final_phase || (drain_total == expected_total[phase] && source_sent[ACT] == source_count[ACT]
                                 && source_sent[GRAD] == source_count[GRAD] && source_sent[MASK] == source_count[MASK])) begin
      report({"the core streams finished before the ", what, " did"});
    end
    $display("ring: %s done at cycle %0d, act %0d/%0d grad %0d/%0d mask %0d/%0d, %0d of %0d drain beats", what,
             cycle, source_sent[ACT], source_count[ACT], source_sent[GRAD], source_count[GRAD], source_sent[MASK],
             source_count[MASK], drain_total, expected_total[phase]);
  endtask

  // main sequence
  initial begin
    setup_run();
    while (finished) begin
      @(negedge ring_clk);
    end

    // hold both resets
    repeat (RING_START_RESET_CYCLES) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    while (!(rst_n && core_resets_done > 0)) begin
      @(negedge ring_clk);
    end
    wait_core_cycles(8);
    $display("cycle %0d: resets released", cycle);

    if (test_name == "ring") begin
      ring_registers();
      ring_domain_resets();
      ring_core_reset();
      ring_writes_through_reset(LONG_CORE_RESET_CYCLES, 0, 32'h7E57_A000);
      ring_writes_through_reset(0, LONG_RING_RESET_CYCLES, 32'h7E57_B000);
      ring_write_sweep();
      ring_control_gates();
      ring_expect_write(REG_SCRATCH, 32'h600D_0003, RING_WRITE_OK);
      ring_expect_read(REG_SCRATCH, 32'h600D_0003);
      while (drain_beats_all < expected_total[0] / 3) begin
        @(negedge ring_clk);
      end
      ring_ring_reset(32'h600D_0003);
      ring_pass_through();
      ring_expect_read(REG_SCRATCH, 32'h600D_0003);
      ring_expect_read(REG_CONTROL, CONTROL_RESET);
    end else if (test_name == "reset_alone") begin
      core_reset_sweep();
      ring_expect_write(REG_SCRATCH, 32'h5EED_0001, RING_WRITE_OK);
      ring_expect_read(REG_SCRATCH, 32'h5EED_0001);
      $display("cycle %0d: phase 1 sources start", cycle);
      source_run = 3'b111;
      alone_core_reset(WATCH_CYCLES);
      ring_reset_sweep();
      ring_expect_write(REG_SCRATCH, 32'h5EED_2000, RING_WRITE_OK);
      ring_expect_read(REG_SCRATCH, 32'h5EED_2000);
      ring_release_sweep(32'h5EED_2000);
    end else begin
      $display("cycle %0d: phase 1 sources start", cycle);
      source_run = 3'b111;
    end

    // wait for every beat in and out
    while (!(phase == final_phase && drain_total == expected_total[final_phase]
             && source_sent[ACT] == source_count[ACT] && source_sent[GRAD] == source_count[GRAD]
             && source_sent[MASK] == source_count[MASK])) begin
      @(negedge ring_clk);
    end
    $display("cycle %0d: all %0d expected drain beats of phase %0d seen, settling", cycle, drain_total, final_phase + 1);
    wait_core_cycles(SETTLE_CYCLES);
    for (int p = 0; p < 8; p++) begin
      if (drain_next[p] != expected_count[final_phase][p]) begin
        report($sformatf("partition %0d sent %0d beats, expected %0d", p, drain_next[p], expected_count[final_phase][p]));
      end
    end
    check_registers(final_phase);
    if (test_name == "ring") begin
      ring_clear_errors();
    end

    if (test_name == "workload") begin
      print_figure("tile_cycles", 1'b1);
      print_sustained_figure("tile_cycles_2to4");
    end else if (test_name == "mixed") begin
      print_figure("tile_cycles_sparse", 1'b0);
    end
    $display("%0d drain beats and %0d packets checked in %0d cycles", drain_beats_all, drain_packets, cycle);
    finish_run();
  end

  // Drive every input from time zero and read the run's settings.
  task automatic setup_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    drain_tready = 1'b1;
    source_valid = 3'b000;
    for (int s = 0; s < 3; s++) begin
      source_beat[s] = '0;
      source_sent[s] = 0;
      source_count[s] = 0;
      source_taken[s] = 0;
    end
    source_run = 3'b000;
    source_no_gap = 3'b000;
    for (int p = 0; p < 8; p++) begin
      drain_next[p] = 0;
    end
    cycle = 0;
    phase = 0;
    reset_left = START_RESET_CYCLES;
    reset_edges = 0;
    release_edges = 0;
    reset_acted = 1'b0;
    switch_pending = 1'b0;
    core_reset_request = 0;
    core_resets_done = 0;
    holdoff_left = 0;
    holdoff_at = 0;
    order_left = 0;
    order_beats = 0;
    drain_total = 0;
    drain_beats_all = 0;
    drain_packets = 0;
    drain_stalled = 1'b0;
    tiles_sent = 0;
    tile_total = 0;
    packet_open = 3'b000;
    gated = 1'b0;
    for (int s = 0; s < 3; s++) begin
      packets_done[s] = 0;
    end
    for (int n = 0; n < TILE_DEPTH; n++) begin
      act_gate[n] = 0;
    end
    for (int n = 0; n < GRAD_PACKET_DEPTH; n++) begin
      grad_gate[n] = 0;
    end
    ring_acted = 1'b0;
    resets_started = 0;
    ring_sampled_valid = 1'b0;
    ring_sampled_reset = 1'b0;
    errors = 0;
    first_error = "";
    finished = 1'b0;
    cut_streams = 3'b000;
    cut_reset_cycles = CUT_RESET_CYCLES;
    for (int s = 0; s < 3; s++) begin
      cut_index[s] = 0;
    end
    source_gap = 0;
    ready_percent = 100;
    watchdog_cycles = 1_000_000;

    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // choose the case
    phases = 1;
    case (test_name)
      "workload", "mixed", "mask_order", "bad_mask", "framing", "ring": case_name = test_name;
      "discards": begin
        case_name = test_name;
        gated = 1'b1;
      end
      "backpressure": begin
        case_name = "mixed";
        source_gap = 30;
        ready_percent = 70;
      end
      "reset_tile": begin
        case_name = test_name;
        phases = 2;
        cut_streams = 3'b001;
      end
      "reset_grad": begin
        case_name = test_name;
        phases = 2;
        cut_streams = 3'b010;
      end
      "reset_mask": begin
        case_name = test_name;
        phases = 2;
        cut_streams = 3'b100;
        cut_reset_cycles = SHORT_RESET_CYCLES;
      end
      "reset_alone": begin
        case_name = test_name;
        phases = 2;
        cut_streams = 3'b111;
        cut_reset_cycles = ALONE_RESET_CYCLES;
      end
      default: stop($sformatf("unknown test '%s'", test_name));
    endcase
    final_phase = phases - 1;
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    case_folder = {case_folder, "/", case_name, "/"};
    $display("test %s on case %s, seed %0d, clk period %.3f ns", test_name, case_name, seed, period_ns);

    load_phase(0);
    if (phases == 2) begin
      load_phase(1);
      for (int s = 0; s < 3; s++) begin
        if (cut_streams[s]) begin
          find_cut(s, ($countones(cut_streams) > 1) ? int'(meta[0][8 + s]) : int'(meta[0][7]));
        end
      end
    end
    if (gated) begin
      need_file({case_folder, "act_gate.hex"});
      need_file({case_folder, "grad_gate.hex"});
      if (!finished) begin
        $readmemh({case_folder, "act_gate.hex"}, act_gate);
        $readmemh({case_folder, "grad_gate.hex"}, grad_gate);
      end
    end
    if (finished) begin
      return;
    end
    for (int s = 0; s < 3; s++) begin
      source_count[s] = int'(meta[0][s]);
    end
    if (test_name == "workload" || test_name == "mixed") begin
      classify_tiles();
    end

    // Hold the drain from the start, so that drains queue up behind the first.
    if (test_name == "backpressure" || test_name == "framing") begin
      holdoff_left = HOLDOFF_CYCLES;
      $display("drain_tready held low for the first %0d cycles", HOLDOFF_CYCLES);
    end
    if (test_name == "backpressure") begin
      holdoff_at = expected_total[0] / 3;
    end

    // Allow about four cycles a beat and a margin, tripled under back-pressure, and the hold-offs.
    watchdog_cycles = 20000 + 4 * int'(meta[0][0]) + 2 * int'(meta[0][1] + meta[0][2]) + 4 * int'(meta[0][3]);
    if (phases == 2) begin
      watchdog_cycles += 4 * int'(meta[1][0]) + 2 * int'(meta[1][1] + meta[1][2]) + 4 * int'(meta[1][3]);
    end
    if (source_gap > 0) begin
      watchdog_cycles = 3 * watchdog_cycles;
    end
    if (holdoff_left > 0 || holdoff_at > 0) begin
      watchdog_cycles += 2 * HOLDOFF_CYCLES;
    end
    if (test_name == "ring") begin
      watchdog_cycles += 60000;
    end
    if (test_name == "reset_alone") begin
      watchdog_cycles += 20000;
    end
    $display("watchdog at %0d cycles", watchdog_cycles);
  endtask

endmodule
