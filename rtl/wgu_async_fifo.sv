// Four-entry asynchronous FIFO

module wgu_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_hold,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_hold,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_binary;
  logic [2:0]       write_gray;
  logic [2:0]       read_binary;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_sync;
  logic [2:0]       write_gray_seen;
  logic [2:0]       read_gray_sync;
  logic [2:0]       read_gray_seen;
  logic [2:0]       write_binary_next;
  logic [2:0]       read_binary_next;

  assign write_binary_next = write_binary + 1'b1;
  assign read_binary_next = read_binary + 1'b1;

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge write_clk) begin
    if (push && !write_hold) begin
      entry[write_binary[1:0]] <= push_data;
    end
  end

  // Bring the read pointer over. The extra register delays a pointer past a
  // link request raised on the same edge, so a reset of the other side is
  // seen before its pointer jumps to zero.
  wgu_sync #(
    .WIDTH(3)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  assign full = write_gray == {~read_gray_seen[2:1], read_gray_seen[0]};

  // Advance the read pointer
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Bring the write pointer over
  wgu_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_seen;
  assign pop_data = entry[read_binary[1:0]];

endmodule
