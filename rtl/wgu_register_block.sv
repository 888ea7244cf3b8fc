// Status and control registers

module wgu_register_block
  import wgu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_req,
  input  logic                                ring_ack,
  output logic                                core_req,
  output logic                                core_ack,
  output logic                                link_up,
  output logic                                write_pop,
  input  logic [34:0]                         write_entry,
  input  logic                                write_empty,
  output logic                                refresh_push,
  output logic [36:0]                         refresh_entry,
  input  logic                                refresh_full,
  input  logic                                act_length_error,
  input  logic                                grad_length_error,
  input  logic                                mask_length_error,
  input  logic [PARTITIONS*ERROR_EVENT_W-1:0] part_event,
  input  logic                                tile_done,
  input  logic                                packet_done,
  output logic                                stream_enable,
  output logic                                drain_enable
);

  logic [1:0]            control;
  logic [5:0]            error;
  logic [PARTITIONS-1:0] part_error;
  logic [31:0]           tile_count;
  logic [31:0]           packet_count;
  logic [31:0]           scratch;
  logic                  write_pending;
  logic [2:0]            write_address;
  logic [31:0]           write_value;
  logic                  echo_pending;
  logic [2:0]            echo_address;
  logic [2:0]            loop_index;
  logic [2:0]            refresh_address;
  logic [31:0]           refresh_value;
  logic                  push_echo;
  logic                  push_loop;
  logic [5:0]            error_set;
  logic [5:0]            error_clear;
  logic [PARTITIONS-1:0] part_error_set;
  logic [PARTITIONS-1:0] bad_mask_events;
  logic [PARTITIONS-1:0] tag_mismatch_events;
  logic [PARTITIONS-1:0] framing_events;
  logic [PARTITIONS-1:0] part_error_clear;

  // Keep the link with the ring node
  wgu_link_handshake u_handshake (
    .clk(clk),
    .rst_n(rst_n),
    .other_req(ring_req),
    .other_ack(ring_ack),
    .req(core_req),
    .ack(core_ack),
    .link_up(link_up)
  );

  // Take one write at a time, apply it, then echo it
  assign write_pop = link_up & ~write_empty & ~write_pending & ~echo_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_value <= '0;
      echo_pending <= 1'b0;
      echo_address <= '0;
    end else begin
      if (write_pop) begin
        write_pending <= 1'b1;
        {write_address, write_value} <= write_entry;
      end else if (write_pending) begin
        write_pending <= 1'b0;
      end
      if (write_pending) begin
        echo_pending <= 1'b1;
        echo_address <= write_address;
      end else if (push_echo || !link_up) begin
        echo_pending <= 1'b0;
      end
    end
  end

  // Gather the error events
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_event
    assign bad_mask_events[p] = part_event[ERROR_EVENT_W*p + EVENT_BAD_MASK];
    assign tag_mismatch_events[p] = part_event[ERROR_EVENT_W*p + EVENT_TAG_MISMATCH];
    assign framing_events[p] = part_event[ERROR_EVENT_W*p + EVENT_FRAMING];
    assign part_error_set[p] = |part_event[ERROR_EVENT_W*p +: ERROR_EVENT_W];
  end

  assign error_set[ERR_ACT_LENGTH] = act_length_error;
  assign error_set[ERR_GRAD_LENGTH] = grad_length_error;
  assign error_set[ERR_MASK_LENGTH] = mask_length_error;
  assign error_set[ERR_BAD_MASK] = |bad_mask_events;
  assign error_set[ERR_TAG_MISMATCH] = |tag_mismatch_events;
  assign error_set[ERR_FRAMING] = |framing_events;

  assign error_clear = (write_pending && write_address == REG_ERROR[2:0]) ? write_value[5:0] : '0;
  assign part_error_clear = (write_pending && write_address == REG_PART_ERROR[2:0])
                            ? write_value[PARTITIONS-1:0] : '0;

  // Update the registers. An event wins over a clear of the same bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_RESET[1:0];
      error <= '0;
      part_error <= '0;
      tile_count <= '0;
      packet_count <= '0;
      scratch <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      part_error <= (part_error & ~part_error_clear) | part_error_set;
      if (tile_done) begin
        tile_count <= tile_count + 32'd1;
      end
      if (packet_done) begin
        packet_count <= packet_count + 32'd1;
      end
      if (write_pending && write_address == REG_CONTROL[2:0]) begin
        control <= write_value[1:0];
      end
      if (write_pending && write_address == REG_SCRATCH[2:0]) begin
        scratch <= write_value;
      end
    end
  end

  assign stream_enable = control[0];
  assign drain_enable = control[1];

  // Refresh the ring copies, echoes first, then the loop and its marker
  assign push_echo = link_up & ~refresh_full & echo_pending;
  assign push_loop = link_up & ~refresh_full & ~echo_pending;
  assign refresh_push = push_echo | push_loop;
  assign refresh_address = echo_pending ? echo_address : loop_index;

  always_comb begin
    case (refresh_address)
      REG_ID[2:0]: refresh_value = ID_VALUE;
      REG_CONTROL[2:0]: refresh_value = {30'd0, control};
      REG_ERROR[2:0]: refresh_value = {26'd0, error};
      REG_PART_ERROR[2:0]: refresh_value = {24'd0, part_error};
      REG_TILE_COUNT[2:0]: refresh_value = tile_count;
      REG_PACKET_COUNT[2:0]: refresh_value = packet_count;
      REG_SCRATCH[2:0]: refresh_value = scratch;
      default: refresh_value = '0;
    endcase
  end

  assign refresh_entry = {~echo_pending && loop_index == 3'd7, echo_pending, refresh_address, refresh_value};

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      loop_index <= '0;
    end else if (push_loop) begin
      loop_index <= loop_index + 3'd1;
    end
  end

endmodule
