// Register ring node

module wgu_ring_node
  import wgu_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              core_req,
  input  logic              core_ack,
  output logic              ring_req,
  output logic              ring_ack,
  output logic              link_up,
  output logic              write_push,
  output logic [34:0]       write_entry,
  input  logic              write_full,
  output logic              refresh_pop,
  input  logic [36:0]       refresh_entry,
  input  logic              refresh_empty
);

  localparam int REGISTERS = 8;

  logic [3:0]  opcode;
  logic [3:0]  hop;
  logic [7:0]  address;
  logic [31:0] value;
  logic        request;
  logic        here;
  logic        known;
  logic        writable;
  logic        stale;
  logic [3:0]  response;
  logic [31:0] read_value;
  logic [31:0] response_value;
  logic [31:0] copy [REGISTERS];
  logic [3:0]  outstanding;
  logic [1:0]  markers;
  logic        refresh_marker;
  logic        refresh_echo;
  logic [2:0]  refresh_address;
  logic [31:0] refresh_value;

  // Keep the link with the core
  wgu_link_handshake u_handshake (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .other_req(core_req),
    .other_ack(core_ack),
    .req(ring_req),
    .ack(ring_ack),
    .link_up(link_up)
  );

  // Split the flit
  assign opcode = ring_in_data[47:44];
  assign hop = ring_in_data[43:40];
  assign address = ring_in_data[39:32];
  assign value = ring_in_data[31:0];
  assign request = ring_in_valid && (opcode == RING_READ || opcode == RING_WRITE);
  assign here = request && hop == 4'd0;
  assign known = address <= REG_SCRATCH;
  assign writable = address == REG_CONTROL || address == REG_ERROR || address == REG_PART_ERROR
                    || address == REG_SCRATCH;
  assign stale = markers != 2'd2;
  assign read_value = (address == REG_ID) ? ID_VALUE : copy[address[2:0]];

  // Decide the answer
  always_comb begin
    response = RING_RETRY;
    if (!link_up) begin
      response = RING_RETRY;
    end else if (opcode == RING_WRITE) begin
      if (!writable) begin
        response = RING_ERROR;
      end else if (!write_full) begin
        response = RING_WRITE_OK;
      end
    end else begin
      if (!known) begin
        response = RING_ERROR;
      end else if (outstanding == 4'd0 && !stale) begin
        response = RING_READ_OK;
      end
    end
  end

  assign response_value = (response == RING_READ_OK) ? read_value : value;
  assign write_push = here && response == RING_WRITE_OK;
  assign write_entry = {address[2:0], value};

  // Pass the flit or answer it in the same slot. Hold the data on an empty
  // slot so that an idle ring never carries unknown bits out.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= ring_out_data;
      end else if (here) begin
        ring_out_data <= {response, 4'd0, address, response_value};
      end else if (request) begin
        ring_out_data <= {opcode, hop - 4'd1, address, value};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Take refresh entries into the read copies
  assign refresh_pop = link_up & ~refresh_empty;
  assign {refresh_marker, refresh_echo, refresh_address, refresh_value} = refresh_entry;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < REGISTERS; i++) begin
        copy[i] <= '0;
      end
    end else if (refresh_pop && !refresh_marker && refresh_address != REG_ID[2:0]) begin
      copy[refresh_address] <= refresh_value;
    end
  end

  // Count writes in flight and loop markers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !link_up) begin
      outstanding <= '0;
      markers <= '0;
    end else begin
      if (write_push && !(refresh_pop && refresh_echo)) begin
        outstanding <= outstanding + 4'd1;
      end else if (!write_push && refresh_pop && refresh_echo) begin
        outstanding <= outstanding - 4'd1;
      end
      if (refresh_pop && refresh_marker && stale) begin
        markers <= markers + 2'd1;
      end
    end
  end

endmodule
