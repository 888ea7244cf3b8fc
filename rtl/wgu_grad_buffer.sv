// Gradient buffer

module wgu_grad_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         fill_end,
  input  logic         fill_discard,
  input  logic         fill_drop,
  input  logic [3:0]   fill_tag,
  input  logic         read_enable,
  input  logic         read_slot,
  input  logic [3:0]   read_group,
  input  logic         load,
  output logic [255:0] read_word,
  input  logic         lookup_enable,
  input  logic         lookup_slot,
  input  logic [1:0]   lookup_scale_block,
  output logic [31:0]  grad_exponent,
  output logic         head_valid,
  output logic [3:0]   head_tag,
  output logic         head_slot,
  output logic         head_discard,
  input  logic         pop,
  input  logic         release_valid,
  input  logic         release_slot,
  input  logic         read_done,
  input  logic         free_valid,
  input  logic         free_slot,
  output logic         credit
);

  logic in_packet;
  logic packet_slot;
  logic high_beat;
  logic [3:0] group;
  logic [3:0] packet_tag;
  logic [127:0] low_beat;
  logic [127:0] scale [2];

  logic [255:0] word;
  logic [5:0] word_address;
  logic word_pending;

  logic packet_start;
  logic packet_end;
  logic drop_free;
  logic [1:0] busy;
  logic [1:0] busy_set;
  logic [1:0] busy_clear;
  logic [1:0] busy_next;
  logic [1:0] credit_pending;
  logic [1:0] credit_events;

  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_address;
  logic [255:0] macro_data;
  logic read_clock;
  logic lookup_clock;

  assign packet_start = fill_valid & ~in_packet;
  assign packet_end = fill_end & (in_packet | fill_valid);
  assign drop_free = packet_end & fill_drop;

  // track the packet, the scale beat and the beat pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      high_beat <= 1'b0;
      group <= 4'd0;
      word_pending <= 1'b0;
    end else begin
      if (fill_end) begin
        in_packet <= 1'b0;
      end else if (fill_valid) begin
        in_packet <= 1'b1;
      end

      if (fill_end || packet_start) begin
        high_beat <= 1'b0;
        group <= 4'd0;
      end else if (fill_valid) begin
        high_beat <= ~high_beat;
        if (high_beat) begin
          group <= group + 4'd1;
        end
      end

      if (fill_valid && in_packet && high_beat) begin
        word_pending <= 1'b1;
      end else if (!read_enable) begin
        word_pending <= 1'b0;
      end
    end
  end

  // keep the tag for an end marker without a beat
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      packet_tag <= fill_tag;
    end
  end

  // store the scale beat of the packet's slot
  always_ff @(posedge clk) begin
    if (packet_start) begin
      scale[packet_slot] <= fill_data;
    end
  end

  // pair the data beats into one word
  always_ff @(posedge clk) begin
    if (fill_valid && in_packet && !high_beat) begin
      low_beat <= fill_data;
    end
    if (fill_valid && in_packet && high_beat) begin
      word <= {fill_data, low_beat};
      word_address <= {1'b0, packet_slot, group};
    end
  end

  // mark slots busy from the first beat until they are freed
  assign busy_set = packet_start ? (packet_slot ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    busy_clear = 2'b00;
    if (drop_free) begin
      busy_clear[packet_slot] = 1'b1;
    end
    if (release_valid) begin
      busy_clear[release_slot] = 1'b1;
    end
    if (free_valid) begin
      busy_clear[free_slot] = 1'b1;
    end
  end

  assign busy_next = (busy | busy_set) & ~busy_clear;

  // Choose the next packet's slot from the free ones. Slots are freed out of order when a
  // gradient packet is dropped, so the slots cannot simply alternate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
      packet_slot <= 1'b0;
    end else begin
      busy <= busy_next;
      if (fill_end || !(in_packet || fill_valid)) begin
        packet_slot <= busy_next[packet_slot] ? ~packet_slot : packet_slot;
      end
    end
  end

  // return one credit a cycle
  assign credit_events = {1'b0, drop_free} + {1'b0, release_valid} + {1'b0, free_valid};
  assign credit = credit_pending != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 2'd0;
    end else begin
      credit_pending <= credit_pending + credit_events - {1'b0, credit};
    end
  end

  // Queue every packet that is not dropped. A discarded packet goes in as a marker that keeps
  // its slot and credit until the tag check settles it, so its tile is not left waiting for a
  // later tile's gradient.
  wgu_queue #(
    .WIDTH(6)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(packet_end & ~fill_drop),
    .push_data({fill_discard, fill_valid ? fill_tag : packet_tag, packet_slot}),
    .pop(pop),
    .head_valid(head_valid),
    .head_data({head_discard, head_tag, head_slot})
  );

  // give reads the port and write the buffered word in a free cycle
  assign macro_write = word_pending & ~read_enable;
  assign macro_enable = read_enable | word_pending;
  assign macro_address = read_enable ? {1'b0, read_slot, read_group} : word_address;

  wgu_sram_grad u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_enable),
    .we(macro_write),
    .addr(macro_address),
    .wdata(word),
    .rdata(macro_data)
  );

  wgu_clock_gate u_read_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= macro_data;
  end

  // Load the row scales only at the first op of each scale block, because the slot's credit
  // goes back before the tile's last ops and a refill may then rewrite the scale beat.
  wgu_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    for (int row = 0; row < 4; row++) begin
      grad_exponent[8*row +: 8] <= scale[lookup_slot][8*(4*row + int'(lookup_scale_block)) +: 8];
    end
  end

  // Keep the checks off until a reset edge has cleared the registers they watch.
  // The flag has an initial value because rst_n comes from a register and can
  // start high. Only the assertions read it, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A packet starts only on a credit, so its slot is free.
  start_on_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !packet_start || !busy[packet_slot]);

  // count the packets held in each slot, from their end marker to their tile's last op or free
  logic [1:0] slot_packets [2];
  logic refill_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_packets[0] <= 2'd0;
      slot_packets[1] <= 2'd0;
      refill_written <= 1'b0;
    end else begin
      if (packet_start) begin
        refill_written <= 1'b0;
      end else if (in_packet && macro_write && word_address[4] == packet_slot) begin
        refill_written <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        slot_packets[slot] <= slot_packets[slot] + 2'(packet_end && !fill_drop && packet_slot == 1'(slot))
                              - 2'((read_done && read_slot == 1'(slot)) || (free_valid && free_slot == 1'(slot)));
      end
    end
  end

  // A tile must make its last read of the scale beat and of the SRAM words of its slot before
  // the next packet in that slot writes them. The scale beat is written at the packet's start.
  grad_scale_read_before_refill: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !lookup_enable || (slot_packets[lookup_slot] == 2'd1
                       && !((fill_valid || in_packet) && packet_slot == lookup_slot)));

  grad_sram_read_before_refill: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_enable || (slot_packets[read_slot] == 2'd1
                     && !(in_packet && packet_slot == read_slot && refill_written)));

endmodule
