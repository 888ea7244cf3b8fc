// Activation tile buffer

module wgu_act_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         fill_end,
  input  logic         fill_discard,
  input  logic         fill_drop,
  input  logic [9:0]   fill_user,
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  input  logic         load,
  input  logic         load_half,
  output logic [255:0] read_word,
  output logic         scale_write,
  output logic         scale_half,
  output logic [2:0]   scale_row,
  output logic         tile_push,
  output logic [12:0]  tile_entry
);

  logic fill_half;
  logic scale_phase;
  logic [7:0] beat_count;
  logic [9:0] tile_user;

  logic [1:0] write_enable;
  logic [1:0] read_select;
  logic [1:0] macro_enable;
  logic [7:0] macro_address [2];
  logic [255:0] macro_data [2];
  logic read_clock;

  // count the scale beats, then the data beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      scale_phase <= 1'b1;
      beat_count <= 8'd0;
    end else if (fill_end) begin
      fill_half <= ~fill_half;
      scale_phase <= 1'b1;
      beat_count <= 8'd0;
    end else if (fill_valid) begin
      if (scale_phase && beat_count == 8'd7) begin
        scale_phase <= 1'b0;
        beat_count <= 8'd0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // keep the tile fields for an end marker without a beat
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      tile_user <= fill_user;
    end
  end

  assign scale_write = fill_valid & scale_phase;
  assign scale_half = fill_half;
  assign scale_row = beat_count[2:0];

  assign tile_push = fill_end;
  assign tile_entry = {fill_half, fill_drop, fill_discard, fill_valid ? fill_user : tile_user};

  // share each half's address pins between fill and read
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign write_enable[half] = fill_valid & ~scale_phase & (fill_half == half[0]);
    assign read_select[half] = read_enable & (read_half == half[0]);
    assign macro_enable[half] = write_enable[half] | read_select[half];
    assign macro_address[half] = read_select[half] ? read_address : beat_count;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      wgu_sram_act u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(macro_enable[half]),
        .we(write_enable[half]),
        .addr(macro_address[half]),
        .wdata(fill_data[64*channel +: 64]),
        .rdata(macro_data[half][64*channel +: 64])
      );
    end
  end

  // load the read-data register only in the cycle after a read
  wgu_clock_gate u_read_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= load_half ? macro_data[1] : macro_data[0];
  end

endmodule
