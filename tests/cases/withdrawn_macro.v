// Netlist with one instance of a withdrawn macro shape

module withdrawn_macro (
  input clk,
  input ce,
  input we,
  input [7:0] addr
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr)
  );

endmodule
