// Link reset handshake

module wgu_link_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic other_req,
  input  logic other_ack,
  output logic req,
  output logic ack,
  output logic link_up
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   other_req_seen;
  logic   other_ack_seen;

  // Bring the other side's flags over. The synchroniser has no reset, so a
  // release sees the true acknowledge on the first cycle after a reset.
  wgu_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({other_req, other_ack}),
    .q({other_req_seen, other_ack_seen})
  );

  // Step the four-phase request. In reset, a release that is still in
  // progress runs on until the acknowledge drops, because a new request could
  // take the old acknowledge for its answer. Otherwise the reset holds the
  // request high for as long as it lasts, so that the other side's link stays
  // down. A state that powers up unknown still resets to a request once the
  // acknowledge is seen low, as it is while the other side is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (other_ack_seen && state == RELEASE) begin
        state <= RELEASE;
        req <= 1'b0;
      end else begin
        state <= REQUEST;
        req <= 1'b1;
      end
      ack <= 1'b0;
    end else begin
      case (state)
        REQUEST: begin
          if (other_ack_seen) begin
            state <= RELEASE;
            req <= 1'b0;
          end
        end
        RELEASE: begin
          if (!other_ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          req <= 1'b0;
        end
      endcase
      ack <= other_req_seen;
    end
  end

  assign link_up = rst_n & (state == IDLE) & ~ack & ~other_req_seen & ~other_ack_seen;

endmodule
