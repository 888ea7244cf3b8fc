// Mask slot busy table

module wgu_mask_slot_table
  import wgu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   query_dest,
  input  logic [SLOT_W-1:0]            query_slot,
  output logic                         slot_free,
  input  logic                         claim,
  input  logic                         drop,
  input  logic [2:0]                   drop_dest,
  input  logic [SLOT_W-1:0]            drop_slot,
  input  logic [PARTITIONS-1:0]        release_valid,
  input  logic [PARTITIONS*SLOT_W-1:0] release_slot
);

  logic [PARTITIONS*SLOTS-1:0] busy;
  logic [PARTITIONS*SLOTS-1:0] claimed;
  logic [PARTITIONS*SLOTS-1:0] released;
  logic [PARTITIONS*SLOTS-1:0] dropped;

  assign slot_free = ~busy[{query_dest, query_slot}];

  // Decode claim and releases
  assign claimed = {{(PARTITIONS*SLOTS-1){1'b0}}, claim} << {query_dest, query_slot};

  // Free the slot of a dropped remainder, for which no release comes
  assign dropped = {{(PARTITIONS*SLOTS-1){1'b0}}, drop} << {drop_dest, drop_slot};

  always_comb begin
    released = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      released = released | ({{(PARTITIONS*SLOTS-1){1'b0}}, release_valid[p]}
                             << (SLOTS * p + int'(release_slot[SLOT_W*p +: SLOT_W])));
    end
  end

  // Clear on release, then set on claim so a new packet is never lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~released & ~dropped) | claimed;
    end
  end

endmodule
