// fakeram7_64x256 behavioural model

module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // write overwrites, read returns the stored word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
