// Accumulator cache

module wgu_accumulator_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         update_valid,
  input  logic [3:0]   update_slot,
  input  logic [31:0]  update_data,
  input  logic         load_valid,
  input  logic         load_bank,
  input  logic [1:0]   load_row,
  input  logic [63:0]  load_data,
  input  logic         clear_valid,
  input  logic         clear_bank,
  input  logic [3:0]   read_slot,
  output logic [31:0]  read_data,
  input  logic         writeback_bank,
  input  logic [1:0]   writeback_row,
  output logic [63:0]  writeback_data
);

  // slot = {bank, row, kept weight}
  logic [255:0] bank_value [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        enable;
    logic        gated_clk;
    logic [31:0] value [8];

    // open the gate for any write to this bank and during reset
    assign enable = !rst_n
                  | (update_valid & (update_slot[3] == 1'(bank)))
                  | (load_valid & (load_bank == 1'(bank)))
                  | (clear_valid & (clear_bank == 1'(bank)));

    wgu_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (!rst_n) begin
          value[entry] <= 32'd0;
        end else if (clear_valid && clear_bank == 1'(bank)) begin
          value[entry] <= 32'd0;
        end else if (load_valid && load_bank == 1'(bank) && load_row == 2'(entry / 2)) begin
          value[entry] <= load_data[32*(entry % 2) +: 32];
        end else if (update_valid && update_slot == 4'(8*bank + entry)) begin
          value[entry] <= update_data;
        end
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      assign bank_value[bank][32*entry +: 32] = value[entry];
    end
  end

  // read ports
  assign read_data = bank_value[read_slot[3]][32*read_slot[2:0] +: 32];
  assign writeback_data = bank_value[writeback_bank][64*writeback_row +: 64];

endmodule
