// Accumulator store

module wgu_accumulator_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_start,
  input  logic         block_start_bank,
  input  logic         block_start_half,
  input  logic [3:0]   block_start_index,
  input  logic         block_start_job_first,
  input  logic [15:0]  block_start_mask,
  input  logic         block_end,
  input  logic         block_end_bank,
  input  logic         block_end_job_last,
  input  logic         issued_last,
  input  logic         issued_bank,
  input  logic         landed_last,
  input  logic         landed_bank,
  input  logic [15:0]  busy_slots,
  output logic [1:0]   bank_ready,
  output logic         writeback_bank,
  output logic [1:0]   writeback_row,
  input  logic [63:0]  writeback_data,
  output logic         load_valid,
  output logic         load_bank,
  output logic [1:0]   load_row,
  output logic [63:0]  load_data,
  output logic         clear_valid,
  output logic         clear_bank,
  input  logic         drain_room,
  output logic         drain_reserve,
  output logic         drain_push,
  output logic [63:0]  drain_push_data,
  output logic         drain_push_last,
  output logic         bank_credit
);

  // block held by each bank
  logic        block_half [2];
  logic [3:0]  block_index [2];
  logic [15:0] block_mask [2];
  logic        block_job_last [2];

  // bank progress
  logic [1:0]  dirty;
  logic [1:0]  issued;
  logic [1:0]  landed;
  logic [1:0]  credited;
  logic [1:0]  ready;

  // block held by the write-back bank
  logic        writeback_half;
  logic [3:0]  writeback_index;
  logic [15:0] writeback_mask;
  logic        writeback_job_last;

  // engines
  logic        writeback_pointer;
  logic [1:0]  writeback_count;
  logic        writeback_next;
  logic        credit_pointer;
  logic        load_pending;
  logic        load_target;
  logic [1:0]  load_count;

  // port command and read tags
  logic        port_enable;
  logic        port_write;
  logic [6:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] read_data;
  logic        command_load;
  logic        command_drain;
  logic        command_last;
  logic        command_bank;
  logic [1:0]  command_row;
  logic        return_load;
  logic        return_drain;
  logic        return_last;
  logic        return_bank;
  logic [1:0]  return_row;

  // drain reader
  logic        queue_full;
  logic        drain_request;
  logic [6:0]  drain_address;
  logic        drain_last;
  logic        entry_pending;
  logic        block_pending;

  logic        writeback_hold;
  logic        writeback_go;
  logic        load_go;
  logic        drain_go;
  logic        credit_go;
  logic        job_done;

  // port arbitration: write-back, then load, then drain
  assign writeback_bank = writeback_pointer;
  assign writeback_row = writeback_count;
  assign writeback_hold = entry_pending
                        | ((writeback_count == 2'd3) & writeback_job_last & queue_full);
  assign writeback_go = landed[writeback_pointer] & !writeback_hold;
  assign load_go = !writeback_go & load_pending;
  assign drain_go = !writeback_go & !load_go & drain_request;
  assign job_done = writeback_go & (writeback_count == 2'd3) & writeback_job_last;

  wgu_drain_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .push(job_done),
    .push_half(writeback_half),
    .push_mask(writeback_mask),
    .queue_full(queue_full),
    .room(drain_room),
    .read_request(drain_request),
    .read_address(drain_address),
    .read_last(drain_last),
    .read_grant(drain_go),
    .entry_half(writeback_half),
    .entry_block(writeback_index),
    .entry_row(writeback_count),
    .entry_pending(entry_pending),
    .block_half(block_half[credit_pointer]),
    .block_index(block_index[credit_pointer]),
    .block_pending(block_pending)
  );

  assign drain_reserve = drain_go;

  // register the port command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      command_load <= 1'b0;
      command_drain <= 1'b0;
      return_load <= 1'b0;
      return_drain <= 1'b0;
    end else begin
      port_enable <= writeback_go | load_go | drain_go;
      port_write <= writeback_go;
      command_load <= load_go;
      command_drain <= drain_go;
      return_load <= command_load;
      return_drain <= command_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_go) begin
      port_address <= {writeback_half, writeback_index, writeback_count};
      port_data <= writeback_data;
    end else if (load_go) begin
      port_address <= {block_half[load_target], block_index[load_target], load_count};
    end else if (drain_go) begin
      port_address <= drain_address;
    end
    command_last <= drain_last;
    command_bank <= load_target;
    command_row <= load_count;
    return_last <= command_last;
    return_bank <= command_bank;
    return_row <= command_row;
  end

  wgu_sram_acc u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(port_enable),
    .we(port_write),
    .addr(port_address),
    .wdata(port_data),
    .rdata(read_data)
  );

  // route read data to the cache or the drain FIFO
  assign load_valid = return_load;
  assign load_bank = return_bank;
  assign load_row = return_row;
  assign load_data = read_data;
  assign drain_push = return_drain;
  assign drain_push_data = read_data;
  assign drain_push_last = return_last;

  // return a bank credit once its write-back can no longer be held
  assign credit_go = issued[credit_pointer] & !credited[credit_pointer]
                   & (writeback_pointer == credit_pointer) & !block_pending
                   & !(block_job_last[credit_pointer] & queue_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= credit_go;
    end
  end

  // record each block as it starts
  always_ff @(posedge clk) begin
    if (block_start) begin
      block_half[block_start_bank] <= block_start_half;
      block_index[block_start_bank] <= block_start_index;
      block_mask[block_start_bank] <= block_start_mask;
    end
    if (block_end) begin
      block_job_last[block_end_bank] <= block_end_job_last;
    end
  end

  // Copy the block of the bank that the write-back pointer will hold next cycle. The copy
  // keeps the bank select off the paths through the drain reader to the port.
  assign writeback_next = (writeback_go && writeback_count == 2'd3) ? !writeback_pointer : writeback_pointer;

  always_ff @(posedge clk) begin
    if (block_start && block_start_bank == writeback_next) begin
      writeback_half <= block_start_half;
      writeback_index <= block_start_index;
      writeback_mask <= block_start_mask;
    end else begin
      writeback_half <= block_half[writeback_next];
      writeback_index <= block_index[writeback_next];
      writeback_mask <= block_mask[writeback_next];
    end
    if (block_end && block_end_bank == writeback_next) begin
      writeback_job_last <= block_end_job_last;
    end else begin
      writeback_job_last <= block_job_last[writeback_next];
    end
  end

  // clear the bank for a job's first tile, else load it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= block_start & block_start_job_first;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      clear_bank <= block_start_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_count <= 2'd0;
    end else if (block_start && !block_start_job_first) begin
      load_pending <= 1'b1;
      load_count <= 2'd0;
    end else if (load_go) begin
      load_pending <= load_count != 2'd3;
      load_count <= load_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start && !block_start_job_first) begin
      load_target <= block_start_bank;
    end
  end

  // track every bank from start to write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 2'b00;
      issued <= 2'b00;
      landed <= 2'b00;
      credited <= 2'b00;
      ready <= 2'b00;
      writeback_pointer <= 1'b0;
      writeback_count <= 2'd0;
      credit_pointer <= 1'b0;
    end else begin
      if (issued_last) begin
        issued[issued_bank] <= 1'b1;
      end
      if (landed_last) begin
        landed[landed_bank] <= 1'b1;
      end
      if (clear_valid) begin
        ready[clear_bank] <= 1'b1;
      end
      if (return_load && return_row == 2'd3) begin
        ready[return_bank] <= 1'b1;
      end

      if (credit_go) begin
        credited[credit_pointer] <= 1'b1;
        credit_pointer <= !credit_pointer;
      end

      if (writeback_go) begin
        writeback_count <= writeback_count + 2'd1;
        if (writeback_count == 2'd3) begin
          landed[writeback_pointer] <= 1'b0;
          dirty[writeback_pointer] <= 1'b0;
          writeback_pointer <= !writeback_pointer;
        end
      end

      if (block_start) begin
        dirty[block_start_bank] <= 1'b1;
        issued[block_start_bank] <= 1'b0;
        credited[block_start_bank] <= 1'b0;
        ready[block_start_bank] <= 1'b0;
      end
    end
  end

  assign bank_ready = ready;

  // Keep the checks off until a reset edge has cleared the registers they watch.
  // The flag has an initial value because rst_n comes from a register and can
  // start high. Only the assertions read it, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A block must start on a bank that is written back, and a bank whose credit went
  // back must never be held by the drain.
  start_on_clean_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !block_start || (!dirty[block_start_bank] && !(load_pending && !block_start_job_first)));

  writeback_after_update: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !writeback_go || (!busy_slots[{writeback_pointer, writeback_count, 1'b0}]
                      && !busy_slots[{writeback_pointer, writeback_count, 1'b1}]));

  credited_not_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(landed[writeback_pointer] && credited[writeback_pointer]) || !writeback_hold);

endmodule
