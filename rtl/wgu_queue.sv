// Two-entry queue

module wgu_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0] count;
  logic read_pointer;
  logic write_pointer;

  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

  // store on push
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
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

  // Every entry holds a slot or a half of which there are two, so the queue never overflows.
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push || pop || count != 2'd2);

  queue_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop || head_valid);

endmodule
