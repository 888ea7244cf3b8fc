// Drain FIFO and port

module wgu_drain_fifo
  import wgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reserve,
  output logic         room,
  input  logic         push,
  input  logic [63:0]  push_data,
  input  logic         push_last,
  output logic         drain_valid,
  output logic [63:0]  drain_data,
  output logic         drain_last,
  input  logic         drain_credit
);

  localparam int DEPTH = DRAIN_FIFO_DEPTH;
  localparam int POINTER_W = 4;

  logic [64:0]          entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   reserved;
  logic [2:0]           credits;
  logic                 send;

  // reads in flight hold a place until their data is sent
  assign room = reserved < (POINTER_W+1)'(DEPTH);
  assign send = (count != '0) & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
      credits <= 3'(DRAIN_CREDITS);
      drain_valid <= 1'b0;
      drain_data <= 64'd0;
      drain_last <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
        drain_data <= entry[read_pointer][63:0];
        drain_last <= entry[read_pointer][64];
      end
      drain_valid <= send;
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(send);
      reserved <= reserved + (POINTER_W+1)'(reserve) - (POINTER_W+1)'(send);
      credits <= credits - 3'(send) + 3'(drain_credit);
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

  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push || count < (POINTER_W+1)'(DEPTH) || send);

  credit_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !drain_credit || credits < 3'(DRAIN_CREDITS) || send);

endmodule
