// Row crossbar

module wgu_row_crossbar (
  input  logic [255:0] act_word,
  input  logic [7:0]   select,
  output logic [63:0]  row_act
);

  // pick one of four channels, each select copy driving two tokens
  always_comb begin
    for (int token = 0; token < 8; token++) begin
      logic [1:0] channel;
      channel = select[2*(token/2) +: 2];
      row_act[8*token +: 8] = act_word[64*channel + 8*token +: 8];
    end
  end

endmodule
