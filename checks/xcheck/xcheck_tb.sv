// Reset X-propagation check

`timescale 1ns / 1ps

module xcheck_tb #(
  parameter bit PARTITION_ONLY = 1'b0
);
  import wgu_pkg::*;

  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_ATTEMPTS = 200;
  localparam int READ_SPACING = 4;
  localparam logic [31:0] ID_VALUE = 32'h57470100;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Start the ring clock off the core edges to keep the two domains visibly asynchronous.
  initial begin
    #0.3;
    forever #2 ring_clk = ~ring_clk;
  end

  // stop on a check or a hang
  task automatic fail(input string name);
    $display("XCHECK FAIL %s", name);
    $fatal(1, "%s is unknown or wrong at %0t", name, $realtime);
  endtask

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail(name);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100000;
    fail("timeout");
  end

  // hold both resets
  task automatic reset_both();
    $display("xcheck: resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);
  endtask

  if (PARTITION_ONLY) begin : g_partition
    logic [3:0] scan_out;
    logic act_credit;
    logic grad_credit;
    logic slot_release;
    logic [3:0] slot_release_id;
    logic drain_valid;
    logic [63:0] drain_data;
    logic drain_last;
    logic [2:0] error_event;

    wgu_partition dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .scan_in(4'd0),
      .scan_out(scan_out),
      .act_in_valid(1'b0),
      .act_in_data(256'd0),
      .act_in_end(1'b0),
      .act_in_discard(1'b0),
      .act_in_drop(1'b0),
      .act_in_user(10'd0),
      .grad_in_valid(1'b0),
      .grad_in_data(128'd0),
      .grad_in_end(1'b0),
      .grad_in_discard(1'b0),
      .grad_in_drop(1'b0),
      .grad_in_tag(4'd0),
      .mask_in_valid(1'b0),
      .mask_in_data(32'd0),
      .mask_in_end(1'b0),
      .mask_in_discard(1'b0),
      .mask_in_drop(1'b0),
      .mask_in_slot(4'd0),
      .act_credit(act_credit),
      .grad_credit(grad_credit),
      .slot_release(slot_release),
      .slot_release_id(slot_release_id),
      .drain_valid(drain_valid),
      .drain_data(drain_data),
      .drain_last(drain_last),
      .drain_credit(1'b0),
      .error_event(error_event)
    );

    task automatic check_outputs();
      expect_known("act_credit", act_credit);
      expect_known("grad_credit", grad_credit);
      expect_known("slot_release", slot_release);
      expect_known("slot_release_id", slot_release_id);
      expect_known("drain_valid", drain_valid);
      expect_known("drain_last", drain_last);
      expect_known("error_event", error_event);
      expect_known("scan_out", scan_out);
    endtask

    initial begin
      $display("xcheck: wgu_partition alone");
      reset_both();

      // check every idle cycle
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        check_outputs();
      end
      $display("xcheck: %0d idle cycles with known outputs", IDLE_CYCLES);

      $display("XCHECK PASS");
      $finish;
    end
  end else begin : g_top
    logic act_tready;
    logic grad_tready;
    logic mask_tready;
    logic drain_tvalid;
    logic drain_tlast;
    logic [DRAIN_W-1:0] drain_tdata;
    logic [2:0] drain_tid;
    logic ring_in_valid = 1'b0;
    logic [RING_W-1:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [RING_W-1:0] ring_out_data;
    logic [SCAN_CHAINS_TOP-1:0] scan_out;

    wgu_top dut (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .act_tvalid(1'b0),
      .act_tready(act_tready),
      .act_tlast(1'b0),
      .act_tdata('0),
      .act_tuser('0),
      .grad_tvalid(1'b0),
      .grad_tready(grad_tready),
      .grad_tlast(1'b0),
      .grad_tdata('0),
      .grad_tdest(3'd0),
      .grad_tuser('0),
      .mask_tvalid(1'b0),
      .mask_tready(mask_tready),
      .mask_tlast(1'b0),
      .mask_tdata('0),
      .mask_tdest(3'd0),
      .mask_tuser('0),
      .drain_tvalid(drain_tvalid),
      .drain_tready(1'b1),
      .drain_tlast(drain_tlast),
      .drain_tdata(drain_tdata),
      .drain_tid(drain_tid),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out)
    );

    task automatic check_outputs();
      expect_known("act_tready", act_tready);
      expect_known("grad_tready", grad_tready);
      expect_known("mask_tready", mask_tready);
      expect_known("drain_tvalid", drain_tvalid);
      expect_known("drain_tlast", drain_tlast);
      expect_known("drain_tid", drain_tid);
      expect_known("ring_out_valid", ring_out_valid);
      expect_known("scan_out", scan_out);
    endtask

    // send one read of ID and return the answer
    task automatic read_id(output logic [RING_W-1:0] answer);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {RING_READ, 4'd0, 8'h00, 32'd0};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_out_valid !== 1'b1) begin
        fail("ring_out_valid");
      end
      answer = ring_out_data;
    endtask

    initial begin
      logic [RING_W-1:0] answer;
      int attempts;

      $display("xcheck: wgu_top");
      reset_both();

      // check every idle cycle
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        check_outputs();
      end
      $display("xcheck: %0d idle cycles with known outputs", IDLE_CYCLES);

      // read ID until the link is up
      attempts = 0;
      do begin
        read_id(answer);
        if ($isunknown(answer)) begin
          $display("xcheck: ID read answered %h", answer);
        end
        expect_known("ring_out_data", answer);
        attempts++;
        repeat (READ_SPACING) @(negedge ring_clk);
      end while (answer[47:44] == RING_RETRY && attempts < READ_ATTEMPTS);
      $display("xcheck: ID read answered %h after %0d attempts", answer, attempts);
      if (answer[47:44] != RING_READ_OK || answer[31:0] != ID_VALUE) begin
        fail("ring_out_data");
      end

      // check once more with the ring data
      @(negedge clk);
      check_outputs();
      expect_known("ring_out_data", ring_out_data);

      $display("XCHECK PASS");
      $finish;
    end
  end

endmodule
