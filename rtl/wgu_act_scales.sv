// Activation scale file

module wgu_act_scales (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [2:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         lookup_enable,
  input  logic         lookup_half,
  input  logic [3:0]   lookup_block,
  input  logic [1:0]   lookup_scale_block,
  output logic [31:0]  block_scale
);

  logic [255:0] scale_row [2][8];
  logic [255:0] selected_row;
  logic [127:0] selected_block;
  logic [31:0] block_scale_next;
  logic lookup_clock;

  // write one row a scale beat behind its own clock gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic row_enable;
      logic row_clock;
      logic [255:0] row_data;

      assign row_enable = (write_enable & (write_half == half[0]) & (write_row == row[2:0])) | ~rst_n;

      wgu_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_data <= write_data;
      end

      assign scale_row[half][row] = row_data;
    end
  end

  // pick the four channels of the block for one scale block
  assign selected_row = scale_row[lookup_half][lookup_block[3:1]];
  assign selected_block = lookup_block[0] ? selected_row[255:128] : selected_row[127:0];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign block_scale_next[8*channel +: 8] = selected_block[32*channel + 8*lookup_scale_block +: 8];
  end

  // Load the scales only at the first op of each scale block, because the half's credit
  // goes back before the block's last ops and the next tile may then rewrite the rows.
  wgu_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    block_scale <= block_scale_next;
  end

endmodule
