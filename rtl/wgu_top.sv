// Luangwa-WGU top

module wgu_top
  import wgu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       act_tvalid,
  output logic                       act_tready,
  input  logic                       act_tlast,
  input  logic [ACT_W-1:0]           act_tdata,
  input  logic [ACT_USER_W-1:0]      act_tuser,
  input  logic                       grad_tvalid,
  output logic                       grad_tready,
  input  logic                       grad_tlast,
  input  logic [GRAD_W-1:0]          grad_tdata,
  input  logic [2:0]                 grad_tdest,
  input  logic [TAG_W-1:0]           grad_tuser,
  input  logic                       mask_tvalid,
  output logic                       mask_tready,
  input  logic                       mask_tlast,
  input  logic [MASK_W-1:0]          mask_tdata,
  input  logic [2:0]                 mask_tdest,
  input  logic [SLOT_W-1:0]          mask_tuser,
  output logic                       drain_tvalid,
  input  logic                       drain_tready,
  output logic                       drain_tlast,
  output logic [DRAIN_W-1:0]         drain_tdata,
  output logic [2:0]                 drain_tid,
  input  logic                       ring_in_valid,
  input  logic [RING_W-1:0]          ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_W-1:0]          ring_out_data,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int BEAT_W = DRAIN_W + 4;
  localparam int ACT_CONTROL_W = 4 + ACT_USER_W;
  localparam int ACT_HALF_W = ACT_W / 2;
  localparam int GRAD_CONTROL_W = 4 * 2 + TAG_W;
  localparam int MASK_CONTROL_W = 4 * 2 + SLOT_W;
  localparam int MERGE_STAGES = PARTITIONS / 2;

  // Core reset pipeline
  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;
  logic core_rst_n;
  logic port_rst_n;
  logic part_rst_n;

  // Register settings
  logic stream_enable;
  logic drain_enable;

  // Activation path
  logic                  act_head_valid;
  logic                  act_head_ready;
  logic                  act_head_last;
  logic [ACT_USER_W-1:0] act_head_user;
  logic [ACT_W-1:0]      act_head_data;
  logic                  act_take;
  logic                  act_in_packet;
  logic [PARTITIONS-1:0] act_available;
  logic                  act_start;
  logic                  act_valid;
  logic                  act_end;
  logic                  act_discard;
  logic                  act_drop;
  logic [ACT_USER_W-1:0] act_user;
  logic [ACT_W-1:0]      act_data;
  logic [ACT_HALF_W-1:0]              act_south_high;
  // The upper half carries no control, so its copy's one control bit is tied low and unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic                               act_south_high_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][ACT_CONTROL_W-1:0]      act_south_control;
  logic [1:0][ACT_HALF_W-1:0]         act_south_low;
  logic [1:0][1:0][ACT_CONTROL_W-1:0] act_channel_control;
  logic [1:0][1:0][ACT_W-1:0]         act_channel_data;

  // Gradient path
  logic                  grad_head_valid;
  logic                  grad_head_ready;
  logic                  grad_head_last;
  logic [TAG_W-1:0]      grad_head_tag;
  logic [2:0]            grad_head_dest;
  logic [GRAD_W-1:0]     grad_head_data;
  logic                  grad_take;
  logic                  grad_in_packet;
  logic [PARTITIONS-1:0] grad_available;
  logic                  grad_start;
  logic                  grad_valid;
  logic                  grad_end;
  logic                  grad_discard;
  logic                  grad_drop;
  logic [TAG_W-1:0]      grad_tag;
  logic [2:0]            grad_dest;
  logic [GRAD_W-1:0]     grad_data;
  // Each fork serves one column, so the other column's selects stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][PARTITIONS-1:0] grad_fork_valid;
  logic [1:0][PARTITIONS-1:0] grad_fork_end;
  logic [1:0][PARTITIONS-1:0] grad_fork_discard;
  logic [1:0][PARTITIONS-1:0] grad_fork_drop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][TAG_W-1:0]       grad_fork_tag;
  logic [1:0][GRAD_W-1:0]      grad_fork_data;
  logic [1:0][1:0][1:0]        grad_channel_valid;
  logic [1:0][1:0][1:0]        grad_channel_end;
  logic [1:0][1:0][1:0]        grad_channel_discard;
  logic [1:0][1:0][1:0]        grad_channel_drop;
  logic [1:0][1:0][TAG_W-1:0]  grad_channel_tag;
  logic [1:0][1:0][GRAD_W-1:0] grad_channel_data;

  // Mask path
  logic                  mask_head_valid;
  logic                  mask_head_ready;
  logic                  mask_head_last;
  logic [SLOT_W-1:0]     mask_head_slot;
  logic [2:0]            mask_head_dest;
  logic [MASK_W-1:0]     mask_head_data;
  logic                  mask_take;
  logic                  mask_in_packet;
  logic                  mask_slot_free;
  logic                  mask_start;
  logic                  mask_valid;
  logic                  mask_end;
  logic                  mask_discard;
  logic                  mask_drop;
  logic [SLOT_W-1:0]     mask_slot;
  logic [2:0]            mask_dest;
  logic [MASK_W-1:0]     mask_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][PARTITIONS-1:0] mask_fork_valid;
  logic [1:0][PARTITIONS-1:0] mask_fork_end;
  logic [1:0][PARTITIONS-1:0] mask_fork_discard;
  logic [1:0][PARTITIONS-1:0] mask_fork_drop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][SLOT_W-1:0]      mask_fork_slot;
  logic [1:0][MASK_W-1:0]      mask_fork_data;
  logic [1:0][1:0][1:0]        mask_channel_valid;
  logic [1:0][1:0][1:0]        mask_channel_end;
  logic [1:0][1:0][1:0]        mask_channel_discard;
  logic [1:0][1:0][1:0]        mask_channel_drop;
  logic [1:0][1:0][SLOT_W-1:0] mask_channel_slot;
  logic [1:0][1:0][MASK_W-1:0] mask_channel_data;

  // Partition inputs
  logic [PARTITIONS-1:0]                 part_act_valid;
  logic [PARTITIONS-1:0][ACT_W-1:0]      part_act_data;
  logic [PARTITIONS-1:0]                 part_act_end;
  logic [PARTITIONS-1:0]                 part_act_discard;
  logic [PARTITIONS-1:0]                 part_act_drop;
  logic [PARTITIONS-1:0][ACT_USER_W-1:0] part_act_user;
  logic [PARTITIONS-1:0]                 part_grad_valid;
  logic [PARTITIONS-1:0][GRAD_W-1:0]     part_grad_data;
  logic [PARTITIONS-1:0]                 part_grad_end;
  logic [PARTITIONS-1:0]                 part_grad_discard;
  logic [PARTITIONS-1:0]                 part_grad_drop;
  logic [PARTITIONS-1:0][TAG_W-1:0]      part_grad_tag;
  logic [PARTITIONS-1:0]                 part_mask_valid;
  logic [PARTITIONS-1:0][MASK_W-1:0]     part_mask_data;
  logic [PARTITIONS-1:0]                 part_mask_end;
  logic [PARTITIONS-1:0]                 part_mask_discard;
  logic [PARTITIONS-1:0]                 part_mask_drop;
  logic [PARTITIONS-1:0][SLOT_W-1:0]     part_mask_slot;
  logic [PARTITIONS-1:0]                 part_drain_credit;

  // Partition outputs
  logic [PARTITIONS-1:0]                    part_act_credit;
  logic [PARTITIONS-1:0]                    part_grad_credit;
  logic [PARTITIONS-1:0]                    part_slot_release;
  logic [PARTITIONS-1:0][SLOT_W-1:0]        part_slot_release_id;
  logic [PARTITIONS-1:0]                    part_drain_valid;
  logic [PARTITIONS-1:0][DRAIN_W-1:0]       part_drain_data;
  logic [PARTITIONS-1:0]                    part_drain_last;
  logic [PARTITIONS-1:0][ERROR_EVENT_W-1:0] part_error_event;

  // Returns registered in the spine
  logic [PARTITIONS-1:0]                    act_credit_return;
  logic [PARTITIONS-1:0]                    grad_credit_return;
  logic [PARTITIONS-1:0]                    slot_release_return;
  logic [PARTITIONS-1:0][SLOT_W-1:0]        slot_release_id_return;
  logic [PARTITIONS-1:0][ERROR_EVENT_W-1:0] error_event_return;

  // Drain merge chain by position, 0 at the port. Position 3 has no upstream, so its ready is
  // left open.
  logic [MERGE_STAGES:0]             merge_valid;
  logic [MERGE_STAGES:0][BEAT_W-1:0] merge_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MERGE_STAGES:0]             merge_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              packet_sent;

  // Ring crossing
  logic        core_req;
  logic        core_ack;
  logic        core_link_up;
  logic        ring_req;
  logic        ring_ack;
  logic        ring_link_up;
  logic        write_push;
  logic [34:0] write_push_entry;
  logic        write_full;
  logic        write_pop;
  logic [34:0] write_pop_entry;
  logic        write_empty;
  logic        refresh_push;
  logic [36:0] refresh_push_entry;
  logic        refresh_full;
  logic        refresh_pop;
  logic [36:0] refresh_pop_entry;
  logic        refresh_empty;

  // Stretch the core reset past the partitions' own reset register, so pulses
  // a partition sends before its reset are never counted. Port flops also
  // take rst_n directly to drop tready and drain_tvalid on the first edge.
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
    core_rst_n <= rst_n & reset_stage1 & reset_stage2 & reset_stage3;
  end

  assign port_rst_n = rst_n & core_rst_n;
  assign part_rst_n = reset_stage2;

  // Take the activation port
  wgu_skid_buffer #(
    .WIDTH(1 + ACT_USER_W + ACT_W)
  ) u_act_skid (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(act_tvalid),
    .in_ready(act_tready),
    .in_data({act_tlast, act_tuser, act_tdata}),
    .out_valid(act_head_valid),
    .out_ready(act_head_ready),
    .out_data({act_head_last, act_head_user, act_head_data})
  );

  // Start a tile only when every partition holds a free half
  assign act_head_ready = act_in_packet | (stream_enable & (&act_available));
  assign act_take = act_head_valid & act_head_ready;
  assign act_start = act_take & ~act_in_packet;

  wgu_stream_framer #(
    .DATA_W(ACT_W),
    .HEAD_W(ACT_USER_W),
    .LENGTH(ACT_BEATS)
  ) u_act_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_take(act_take),
    .in_data(act_head_data),
    .in_head(act_head_user),
    .in_last(act_head_last),
    .in_packet(act_in_packet),
    .out_valid(act_valid),
    .out_end(act_end),
    .out_discard(act_discard),
    .out_drop(act_drop),
    .out_data(act_data),
    .out_head(act_user)
  );

  // Take the gradient port
  wgu_skid_buffer #(
    .WIDTH(1 + TAG_W + 3 + GRAD_W)
  ) u_grad_skid (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(grad_tvalid),
    .in_ready(grad_tready),
    .in_data({grad_tlast, grad_tuser, grad_tdest, grad_tdata}),
    .out_valid(grad_head_valid),
    .out_ready(grad_head_ready),
    .out_data({grad_head_last, grad_head_tag, grad_head_dest, grad_head_data})
  );

  // Start a packet only when its partition holds a free slot
  assign grad_head_ready = grad_in_packet | (stream_enable & grad_available[grad_head_dest]);
  assign grad_take = grad_head_valid & grad_head_ready;
  assign grad_start = grad_take & ~grad_in_packet;

  wgu_stream_framer #(
    .DATA_W(GRAD_W),
    .HEAD_W(TAG_W + 3),
    .LENGTH(GRAD_BEATS)
  ) u_grad_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_take(grad_take),
    .in_data(grad_head_data),
    .in_head({grad_head_tag, grad_head_dest}),
    .in_last(grad_head_last),
    .in_packet(grad_in_packet),
    .out_valid(grad_valid),
    .out_end(grad_end),
    .out_discard(grad_discard),
    .out_drop(grad_drop),
    .out_data(grad_data),
    .out_head({grad_tag, grad_dest})
  );

  // Take the mask port
  wgu_skid_buffer #(
    .WIDTH(1 + SLOT_W + 3 + MASK_W)
  ) u_mask_skid (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(mask_tvalid),
    .in_ready(mask_tready),
    .in_data({mask_tlast, mask_tuser, mask_tdest, mask_tdata}),
    .out_valid(mask_head_valid),
    .out_ready(mask_head_ready),
    .out_data({mask_head_last, mask_head_slot, mask_head_dest, mask_head_data})
  );

  // Start a packet only on a slot that is not busy
  assign mask_head_ready = mask_in_packet | (stream_enable & mask_slot_free);
  assign mask_take = mask_head_valid & mask_head_ready;
  assign mask_start = mask_take & ~mask_in_packet;

  wgu_mask_slot_table u_mask_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .query_dest(mask_head_dest),
    .query_slot(mask_head_slot),
    .slot_free(mask_slot_free),
    .claim(mask_start),
    .drop(mask_drop),
    .drop_dest(mask_dest),
    .drop_slot(mask_slot),
    .release_valid(slot_release_return),
    .release_slot(slot_release_id_return)
  );

  wgu_stream_framer #(
    .DATA_W(MASK_W),
    .HEAD_W(SLOT_W + 3),
    .LENGTH(MASK_BEATS)
  ) u_mask_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_take(mask_take),
    .in_data(mask_head_data),
    .in_head({mask_head_slot, mask_head_dest}),
    .in_last(mask_head_last),
    .in_packet(mask_in_packet),
    .out_valid(mask_valid),
    .out_end(mask_end),
    .out_discard(mask_discard),
    .out_drop(mask_drop),
    .out_data(mask_data),
    .out_head({mask_slot, mask_dest})
  );

  // Copy the upper activation half once for both columns
  wgu_broadcast_stage #(
    .CONTROL_W(1),
    .DATA_W(ACT_HALF_W)
  ) u_act_south_high (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_control(1'b0),
    .in_data(act_data[ACT_W-1:ACT_HALF_W]),
    .out_control(act_south_high_control),
    .out_data(act_south_high)
  );

  // Tie off the far end of the drain chain
  assign merge_valid[MERGE_STAGES] = 1'b0;
  assign merge_beat[MERGE_STAGES] = '0;

  // Give each column its own register set in each pin channel
  // Channel A lies between rows 0 and 1 and channel B between rows 2 and 3, so column c's copies
  // in channel A drive partitions c and c+2 and those in channel B partitions c+4 and c+6. The
  // layout places each set under the pins that it drives.
  for (genvar c = 0; c < 2; c++) begin : g_column
    // The drain chain runs north through column 0 and back south through column 1 to the port,
    // so the merged bus crosses the spine only between the two channel B stages.
    localparam int CHANNEL_A_POSITION = (c == 0) ? 3 : 0;
    localparam int CHANNEL_B_POSITION = 2 - c;

    // Copy the activation beat into the south channel
    wgu_broadcast_stage #(
      .CONTROL_W(ACT_CONTROL_W),
      .DATA_W(ACT_HALF_W)
    ) u_act_south (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control({act_valid, act_end, act_discard, act_drop, act_user}),
      .in_data(act_data[ACT_HALF_W-1:0]),
      .out_control(act_south_control[c]),
      .out_data(act_south_low[c])
    );

    // Relay it through channels A and B
    wgu_broadcast_stage #(
      .CONTROL_W(ACT_CONTROL_W),
      .DATA_W(ACT_W)
    ) u_act_channel_a (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control(act_south_control[c]),
      .in_data({act_south_high, act_south_low[c]}),
      .out_control(act_channel_control[0][c]),
      .out_data(act_channel_data[0][c])
    );

    wgu_broadcast_stage #(
      .CONTROL_W(ACT_CONTROL_W),
      .DATA_W(ACT_W)
    ) u_act_channel_b (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control(act_channel_control[0][c]),
      .in_data(act_channel_data[0][c]),
      .out_control(act_channel_control[1][c]),
      .out_data(act_channel_data[1][c])
    );

    // Route the gradient stream
    wgu_packet_router #(
      .DATA_W(GRAD_W),
      .FIELD_W(TAG_W)
    ) u_grad_fork (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_valid(grad_valid),
      .in_end(grad_end),
      .in_discard(grad_discard),
      .in_drop(grad_drop),
      .in_dest(grad_dest),
      .in_tag(grad_tag),
      .in_data(grad_data),
      .out_valid(grad_fork_valid[c]),
      .out_end(grad_fork_end[c]),
      .out_discard(grad_fork_discard[c]),
      .out_drop(grad_fork_drop[c]),
      .out_tag(grad_fork_tag[c]),
      .out_data(grad_fork_data[c])
    );

    wgu_broadcast_stage #(
      .CONTROL_W(GRAD_CONTROL_W),
      .DATA_W(GRAD_W)
    ) u_grad_channel_a (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control({grad_fork_valid[c][c+2], grad_fork_valid[c][c],
                   grad_fork_end[c][c+2], grad_fork_end[c][c],
                   grad_fork_discard[c][c+2], grad_fork_discard[c][c],
                   grad_fork_drop[c][c+2], grad_fork_drop[c][c],
                   grad_fork_tag[c]}),
      .in_data(grad_fork_data[c]),
      .out_control({grad_channel_valid[0][c], grad_channel_end[0][c], grad_channel_discard[0][c],
                    grad_channel_drop[0][c], grad_channel_tag[0][c]}),
      .out_data(grad_channel_data[0][c])
    );

    wgu_broadcast_stage #(
      .CONTROL_W(GRAD_CONTROL_W),
      .DATA_W(GRAD_W)
    ) u_grad_channel_b (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control({grad_fork_valid[c][c+6], grad_fork_valid[c][c+4],
                   grad_fork_end[c][c+6], grad_fork_end[c][c+4],
                   grad_fork_discard[c][c+6], grad_fork_discard[c][c+4],
                   grad_fork_drop[c][c+6], grad_fork_drop[c][c+4],
                   grad_fork_tag[c]}),
      .in_data(grad_fork_data[c]),
      .out_control({grad_channel_valid[1][c], grad_channel_end[1][c], grad_channel_discard[1][c],
                    grad_channel_drop[1][c], grad_channel_tag[1][c]}),
      .out_data(grad_channel_data[1][c])
    );

    // Route the mask stream
    wgu_packet_router #(
      .DATA_W(MASK_W),
      .FIELD_W(SLOT_W)
    ) u_mask_fork (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_valid(mask_valid),
      .in_end(mask_end),
      .in_discard(mask_discard),
      .in_drop(mask_drop),
      .in_dest(mask_dest),
      .in_tag(mask_slot),
      .in_data(mask_data),
      .out_valid(mask_fork_valid[c]),
      .out_end(mask_fork_end[c]),
      .out_discard(mask_fork_discard[c]),
      .out_drop(mask_fork_drop[c]),
      .out_tag(mask_fork_slot[c]),
      .out_data(mask_fork_data[c])
    );

    wgu_broadcast_stage #(
      .CONTROL_W(MASK_CONTROL_W),
      .DATA_W(MASK_W)
    ) u_mask_channel_a (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control({mask_fork_valid[c][c+2], mask_fork_valid[c][c],
                   mask_fork_end[c][c+2], mask_fork_end[c][c],
                   mask_fork_discard[c][c+2], mask_fork_discard[c][c],
                   mask_fork_drop[c][c+2], mask_fork_drop[c][c],
                   mask_fork_slot[c]}),
      .in_data(mask_fork_data[c]),
      .out_control({mask_channel_valid[0][c], mask_channel_end[0][c], mask_channel_discard[0][c],
                    mask_channel_drop[0][c], mask_channel_slot[0][c]}),
      .out_data(mask_channel_data[0][c])
    );

    wgu_broadcast_stage #(
      .CONTROL_W(MASK_CONTROL_W),
      .DATA_W(MASK_W)
    ) u_mask_channel_b (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_control({mask_fork_valid[c][c+6], mask_fork_valid[c][c+4],
                   mask_fork_end[c][c+6], mask_fork_end[c][c+4],
                   mask_fork_discard[c][c+6], mask_fork_discard[c][c+4],
                   mask_fork_drop[c][c+6], mask_fork_drop[c][c+4],
                   mask_fork_slot[c]}),
      .in_data(mask_fork_data[c]),
      .out_control({mask_channel_valid[1][c], mask_channel_end[1][c], mask_channel_discard[1][c],
                    mask_channel_drop[1][c], mask_channel_slot[1][c]}),
      .out_data(mask_channel_data[1][c])
    );

    // Merge the drains of the partitions facing each other across each channel
    wgu_drain_merge_stage #(
      .POSITION(CHANNEL_A_POSITION),
      .FIRST_TID(3'(c)),
      .SECOND_TID(3'(c + 2))
    ) u_merge_channel_a (
      .clk(clk),
      .rst_n(core_rst_n),
      .first_valid(part_drain_valid[c]),
      .first_data(part_drain_data[c]),
      .first_last(part_drain_last[c]),
      .first_credit(part_drain_credit[c]),
      .second_valid(part_drain_valid[c+2]),
      .second_data(part_drain_data[c+2]),
      .second_last(part_drain_last[c+2]),
      .second_credit(part_drain_credit[c+2]),
      .upstream_valid(merge_valid[CHANNEL_A_POSITION+1]),
      .upstream_beat(merge_beat[CHANNEL_A_POSITION+1]),
      .upstream_ready(merge_ready[CHANNEL_A_POSITION+1]),
      .out_valid(merge_valid[CHANNEL_A_POSITION]),
      .out_beat(merge_beat[CHANNEL_A_POSITION]),
      .out_ready(merge_ready[CHANNEL_A_POSITION])
    );

    wgu_drain_merge_stage #(
      .POSITION(CHANNEL_B_POSITION),
      .FIRST_TID(3'(c + 4)),
      .SECOND_TID(3'(c + 6))
    ) u_merge_channel_b (
      .clk(clk),
      .rst_n(core_rst_n),
      .first_valid(part_drain_valid[c+4]),
      .first_data(part_drain_data[c+4]),
      .first_last(part_drain_last[c+4]),
      .first_credit(part_drain_credit[c+4]),
      .second_valid(part_drain_valid[c+6]),
      .second_data(part_drain_data[c+6]),
      .second_last(part_drain_last[c+6]),
      .second_credit(part_drain_credit[c+6]),
      .upstream_valid(merge_valid[CHANNEL_B_POSITION+1]),
      .upstream_beat(merge_beat[CHANNEL_B_POSITION+1]),
      .upstream_ready(merge_ready[CHANNEL_B_POSITION+1]),
      .out_valid(merge_valid[CHANNEL_B_POSITION]),
      .out_beat(merge_beat[CHANNEL_B_POSITION]),
      .out_ready(merge_ready[CHANNEL_B_POSITION])
    );
  end

  // Fan the streams out to the partitions, each from its channel's copies
  // Index the copies by channel (p/4), column (p%2) and row within the channel ((p/2)%2)
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fan_out
    assign {part_act_valid[p], part_act_end[p], part_act_discard[p], part_act_drop[p], part_act_user[p]} =
      act_channel_control[p/4][p%2];
    assign part_act_data[p] = act_channel_data[p/4][p%2];
    assign part_grad_valid[p] = grad_channel_valid[p/4][p%2][(p/2)%2];
    assign part_grad_end[p] = grad_channel_end[p/4][p%2][(p/2)%2];
    assign part_grad_discard[p] = grad_channel_discard[p/4][p%2][(p/2)%2];
    assign part_grad_drop[p] = grad_channel_drop[p/4][p%2][(p/2)%2];
    assign part_grad_tag[p] = grad_channel_tag[p/4][p%2];
    assign part_grad_data[p] = grad_channel_data[p/4][p%2];
    assign part_mask_valid[p] = mask_channel_valid[p/4][p%2][(p/2)%2];
    assign part_mask_end[p] = mask_channel_end[p/4][p%2][(p/2)%2];
    assign part_mask_discard[p] = mask_channel_discard[p/4][p%2][(p/2)%2];
    assign part_mask_drop[p] = mask_channel_drop[p/4][p%2][(p/2)%2];
    assign part_mask_slot[p] = mask_channel_slot[p/4][p%2];
    assign part_mask_data[p] = mask_channel_data[p/4][p%2];
  end

  // Register the partition returns
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      act_credit_return <= '0;
      grad_credit_return <= '0;
      slot_release_return <= '0;
      slot_release_id_return <= '0;
      error_event_return <= '0;
    end else begin
      act_credit_return <= part_act_credit;
      grad_credit_return <= part_grad_credit;
      slot_release_return <= part_slot_release;
      slot_release_id_return <= part_slot_release_id;
      error_event_return <= part_error_event;
    end
  end

  // Count credits per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    wgu_credit_counter #(
      .WIDTH(2),
      .RESET_VALUE(ACT_HALVES)
    ) u_act_credit (
      .clk(clk),
      .rst_n(core_rst_n),
      .take(act_start),
      .give(act_credit_return[p]),
      .available(act_available[p])
    );

    wgu_credit_counter #(
      .WIDTH(2),
      .RESET_VALUE(GRAD_SLOTS)
    ) u_grad_credit (
      .clk(clk),
      .rst_n(core_rst_n),
      .take(grad_start && grad_head_dest == 3'(p)),
      .give(grad_credit_return[p]),
      .available(grad_available[p])
    );
  end

  wgu_drain_port u_drain_port (
    .clk(clk),
    .rst_n(port_rst_n),
    .offer_enable(drain_enable),
    .in_valid(merge_valid[0]),
    .in_ready(merge_ready[0]),
    .in_beat(merge_beat[0]),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tlast(drain_tlast),
    .drain_tdata(drain_tdata),
    .drain_tid(drain_tid),
    .packet_sent(packet_sent)
  );

  // Apply and refresh the registers
  wgu_register_block u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_req(ring_req),
    .ring_ack(ring_ack),
    .core_req(core_req),
    .core_ack(core_ack),
    .link_up(core_link_up),
    .write_pop(write_pop),
    .write_entry(write_pop_entry),
    .write_empty(write_empty),
    .refresh_push(refresh_push),
    .refresh_entry(refresh_push_entry),
    .refresh_full(refresh_full),
    .act_length_error(act_end & act_discard),
    .grad_length_error(grad_end & grad_discard),
    .mask_length_error(mask_end & mask_discard),
    .part_event(error_event_return),
    .tile_done(act_end),
    .packet_done(packet_sent),
    .stream_enable(stream_enable),
    .drain_enable(drain_enable)
  );

  // Carry writes from the ring
  wgu_async_fifo #(
    .WIDTH(35)
  ) u_write_fifo (
    .write_clk(ring_clk),
    .write_rst_n(ring_rst_n),
    .write_hold(~ring_link_up),
    .push(write_push),
    .push_data(write_push_entry),
    .full(write_full),
    .read_clk(clk),
    .read_rst_n(core_rst_n),
    .read_hold(~core_link_up),
    .pop(write_pop),
    .pop_data(write_pop_entry),
    .empty(write_empty)
  );

  // Carry refresh entries to the ring
  wgu_async_fifo #(
    .WIDTH(37)
  ) u_refresh_fifo (
    .write_clk(clk),
    .write_rst_n(core_rst_n),
    .write_hold(~core_link_up),
    .push(refresh_push),
    .push_data(refresh_push_entry),
    .full(refresh_full),
    .read_clk(ring_clk),
    .read_rst_n(ring_rst_n),
    .read_hold(~ring_link_up),
    .pop(refresh_pop),
    .pop_data(refresh_pop_entry),
    .empty(refresh_empty)
  );

  wgu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_req(core_req),
    .core_ack(core_ack),
    .ring_req(ring_req),
    .ring_ack(ring_ack),
    .link_up(ring_link_up),
    .write_push(write_push),
    .write_entry(write_push_entry),
    .write_full(write_full),
    .refresh_pop(refresh_pop),
    .refresh_entry(refresh_pop_entry),
    .refresh_empty(refresh_empty)
  );

  // Place partition p at row p/2, column p%2
  wgu_partition u_part0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .act_in_valid(part_act_valid[0]),
    .act_in_data(part_act_data[0]),
    .act_in_end(part_act_end[0]),
    .act_in_discard(part_act_discard[0]),
    .act_in_drop(part_act_drop[0]),
    .act_in_user(part_act_user[0]),
    .grad_in_valid(part_grad_valid[0]),
    .grad_in_data(part_grad_data[0]),
    .grad_in_end(part_grad_end[0]),
    .grad_in_discard(part_grad_discard[0]),
    .grad_in_drop(part_grad_drop[0]),
    .grad_in_tag(part_grad_tag[0]),
    .mask_in_valid(part_mask_valid[0]),
    .mask_in_data(part_mask_data[0]),
    .mask_in_end(part_mask_end[0]),
    .mask_in_discard(part_mask_discard[0]),
    .mask_in_drop(part_mask_drop[0]),
    .mask_in_slot(part_mask_slot[0]),
    .act_credit(part_act_credit[0]),
    .grad_credit(part_grad_credit[0]),
    .slot_release(part_slot_release[0]),
    .slot_release_id(part_slot_release_id[0]),
    .drain_valid(part_drain_valid[0]),
    .drain_data(part_drain_data[0]),
    .drain_last(part_drain_last[0]),
    .drain_credit(part_drain_credit[0]),
    .error_event(part_error_event[0])
  );

  wgu_partition u_part1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .act_in_valid(part_act_valid[1]),
    .act_in_data(part_act_data[1]),
    .act_in_end(part_act_end[1]),
    .act_in_discard(part_act_discard[1]),
    .act_in_drop(part_act_drop[1]),
    .act_in_user(part_act_user[1]),
    .grad_in_valid(part_grad_valid[1]),
    .grad_in_data(part_grad_data[1]),
    .grad_in_end(part_grad_end[1]),
    .grad_in_discard(part_grad_discard[1]),
    .grad_in_drop(part_grad_drop[1]),
    .grad_in_tag(part_grad_tag[1]),
    .mask_in_valid(part_mask_valid[1]),
    .mask_in_data(part_mask_data[1]),
    .mask_in_end(part_mask_end[1]),
    .mask_in_discard(part_mask_discard[1]),
    .mask_in_drop(part_mask_drop[1]),
    .mask_in_slot(part_mask_slot[1]),
    .act_credit(part_act_credit[1]),
    .grad_credit(part_grad_credit[1]),
    .slot_release(part_slot_release[1]),
    .slot_release_id(part_slot_release_id[1]),
    .drain_valid(part_drain_valid[1]),
    .drain_data(part_drain_data[1]),
    .drain_last(part_drain_last[1]),
    .drain_credit(part_drain_credit[1]),
    .error_event(part_error_event[1])
  );

  wgu_partition u_part2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .act_in_valid(part_act_valid[2]),
    .act_in_data(part_act_data[2]),
    .act_in_end(part_act_end[2]),
    .act_in_discard(part_act_discard[2]),
    .act_in_drop(part_act_drop[2]),
    .act_in_user(part_act_user[2]),
    .grad_in_valid(part_grad_valid[2]),
    .grad_in_data(part_grad_data[2]),
    .grad_in_end(part_grad_end[2]),
    .grad_in_discard(part_grad_discard[2]),
    .grad_in_drop(part_grad_drop[2]),
    .grad_in_tag(part_grad_tag[2]),
    .mask_in_valid(part_mask_valid[2]),
    .mask_in_data(part_mask_data[2]),
    .mask_in_end(part_mask_end[2]),
    .mask_in_discard(part_mask_discard[2]),
    .mask_in_drop(part_mask_drop[2]),
    .mask_in_slot(part_mask_slot[2]),
    .act_credit(part_act_credit[2]),
    .grad_credit(part_grad_credit[2]),
    .slot_release(part_slot_release[2]),
    .slot_release_id(part_slot_release_id[2]),
    .drain_valid(part_drain_valid[2]),
    .drain_data(part_drain_data[2]),
    .drain_last(part_drain_last[2]),
    .drain_credit(part_drain_credit[2]),
    .error_event(part_error_event[2])
  );

  wgu_partition u_part3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .act_in_valid(part_act_valid[3]),
    .act_in_data(part_act_data[3]),
    .act_in_end(part_act_end[3]),
    .act_in_discard(part_act_discard[3]),
    .act_in_drop(part_act_drop[3]),
    .act_in_user(part_act_user[3]),
    .grad_in_valid(part_grad_valid[3]),
    .grad_in_data(part_grad_data[3]),
    .grad_in_end(part_grad_end[3]),
    .grad_in_discard(part_grad_discard[3]),
    .grad_in_drop(part_grad_drop[3]),
    .grad_in_tag(part_grad_tag[3]),
    .mask_in_valid(part_mask_valid[3]),
    .mask_in_data(part_mask_data[3]),
    .mask_in_end(part_mask_end[3]),
    .mask_in_discard(part_mask_discard[3]),
    .mask_in_drop(part_mask_drop[3]),
    .mask_in_slot(part_mask_slot[3]),
    .act_credit(part_act_credit[3]),
    .grad_credit(part_grad_credit[3]),
    .slot_release(part_slot_release[3]),
    .slot_release_id(part_slot_release_id[3]),
    .drain_valid(part_drain_valid[3]),
    .drain_data(part_drain_data[3]),
    .drain_last(part_drain_last[3]),
    .drain_credit(part_drain_credit[3]),
    .error_event(part_error_event[3])
  );

  wgu_partition u_part4 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .act_in_valid(part_act_valid[4]),
    .act_in_data(part_act_data[4]),
    .act_in_end(part_act_end[4]),
    .act_in_discard(part_act_discard[4]),
    .act_in_drop(part_act_drop[4]),
    .act_in_user(part_act_user[4]),
    .grad_in_valid(part_grad_valid[4]),
    .grad_in_data(part_grad_data[4]),
    .grad_in_end(part_grad_end[4]),
    .grad_in_discard(part_grad_discard[4]),
    .grad_in_drop(part_grad_drop[4]),
    .grad_in_tag(part_grad_tag[4]),
    .mask_in_valid(part_mask_valid[4]),
    .mask_in_data(part_mask_data[4]),
    .mask_in_end(part_mask_end[4]),
    .mask_in_discard(part_mask_discard[4]),
    .mask_in_drop(part_mask_drop[4]),
    .mask_in_slot(part_mask_slot[4]),
    .act_credit(part_act_credit[4]),
    .grad_credit(part_grad_credit[4]),
    .slot_release(part_slot_release[4]),
    .slot_release_id(part_slot_release_id[4]),
    .drain_valid(part_drain_valid[4]),
    .drain_data(part_drain_data[4]),
    .drain_last(part_drain_last[4]),
    .drain_credit(part_drain_credit[4]),
    .error_event(part_error_event[4])
  );

  wgu_partition u_part5 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .act_in_valid(part_act_valid[5]),
    .act_in_data(part_act_data[5]),
    .act_in_end(part_act_end[5]),
    .act_in_discard(part_act_discard[5]),
    .act_in_drop(part_act_drop[5]),
    .act_in_user(part_act_user[5]),
    .grad_in_valid(part_grad_valid[5]),
    .grad_in_data(part_grad_data[5]),
    .grad_in_end(part_grad_end[5]),
    .grad_in_discard(part_grad_discard[5]),
    .grad_in_drop(part_grad_drop[5]),
    .grad_in_tag(part_grad_tag[5]),
    .mask_in_valid(part_mask_valid[5]),
    .mask_in_data(part_mask_data[5]),
    .mask_in_end(part_mask_end[5]),
    .mask_in_discard(part_mask_discard[5]),
    .mask_in_drop(part_mask_drop[5]),
    .mask_in_slot(part_mask_slot[5]),
    .act_credit(part_act_credit[5]),
    .grad_credit(part_grad_credit[5]),
    .slot_release(part_slot_release[5]),
    .slot_release_id(part_slot_release_id[5]),
    .drain_valid(part_drain_valid[5]),
    .drain_data(part_drain_data[5]),
    .drain_last(part_drain_last[5]),
    .drain_credit(part_drain_credit[5]),
    .error_event(part_error_event[5])
  );

  wgu_partition u_part6 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .act_in_valid(part_act_valid[6]),
    .act_in_data(part_act_data[6]),
    .act_in_end(part_act_end[6]),
    .act_in_discard(part_act_discard[6]),
    .act_in_drop(part_act_drop[6]),
    .act_in_user(part_act_user[6]),
    .grad_in_valid(part_grad_valid[6]),
    .grad_in_data(part_grad_data[6]),
    .grad_in_end(part_grad_end[6]),
    .grad_in_discard(part_grad_discard[6]),
    .grad_in_drop(part_grad_drop[6]),
    .grad_in_tag(part_grad_tag[6]),
    .mask_in_valid(part_mask_valid[6]),
    .mask_in_data(part_mask_data[6]),
    .mask_in_end(part_mask_end[6]),
    .mask_in_discard(part_mask_discard[6]),
    .mask_in_drop(part_mask_drop[6]),
    .mask_in_slot(part_mask_slot[6]),
    .act_credit(part_act_credit[6]),
    .grad_credit(part_grad_credit[6]),
    .slot_release(part_slot_release[6]),
    .slot_release_id(part_slot_release_id[6]),
    .drain_valid(part_drain_valid[6]),
    .drain_data(part_drain_data[6]),
    .drain_last(part_drain_last[6]),
    .drain_credit(part_drain_credit[6]),
    .error_event(part_error_event[6])
  );

  wgu_partition u_part7 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .act_in_valid(part_act_valid[7]),
    .act_in_data(part_act_data[7]),
    .act_in_end(part_act_end[7]),
    .act_in_discard(part_act_discard[7]),
    .act_in_drop(part_act_drop[7]),
    .act_in_user(part_act_user[7]),
    .grad_in_valid(part_grad_valid[7]),
    .grad_in_data(part_grad_data[7]),
    .grad_in_end(part_grad_end[7]),
    .grad_in_discard(part_grad_discard[7]),
    .grad_in_drop(part_grad_drop[7]),
    .grad_in_tag(part_grad_tag[7]),
    .mask_in_valid(part_mask_valid[7]),
    .mask_in_data(part_mask_data[7]),
    .mask_in_end(part_mask_end[7]),
    .mask_in_discard(part_mask_discard[7]),
    .mask_in_drop(part_mask_drop[7]),
    .mask_in_slot(part_mask_slot[7]),
    .act_credit(part_act_credit[7]),
    .grad_credit(part_grad_credit[7]),
    .slot_release(part_slot_release[7]),
    .slot_release_id(part_slot_release_id[7]),
    .drain_valid(part_drain_valid[7]),
    .drain_data(part_drain_data[7]),
    .drain_last(part_drain_last[7]),
    .drain_credit(part_drain_credit[7]),
    .error_event(part_error_event[7])
  );

  // Tie off the top's own chains, which are stitched in layout
  assign scan_out[SCAN_CHAINS_TOP-1:SCAN_CHAINS_PARTITION*PARTITIONS] = '0;

endmodule
