module cup_ring
  import cup_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   reset_n,
  input  logic                   reset,
  input  logic                   port_reset,

  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_commit,
  output logic                   ring_out,
  output logic                   ring_pending,

  output logic                   masked_request,
  output config_t                holding,
  input  logic                   acknowledge,
  input  logic [STATUS_BITS-1:0] status
);

  logic [CHAIN_BITS-1:0]  chain;
  logic                   acknowledge_seen;
  logic [STATUS_BITS-1:0] status_seen;
  logic                   shift;
  logic                   commit;
  logic                   request;
  logic                   request_next;

  cup_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  cup_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk      (ring_clk),
    .data_in  (status),
    .data_out (status_seen)
  );

  assign shift = ring_shift & ~port_reset;
  assign commit = ring_commit & ~port_reset & ~request & ~acknowledge_seen;

  // chain
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      chain <= {CONFIG_DEFAULT, STATUS_BITS'(0)};
    end else if (shift) begin
      chain <= {ring_in, chain[CHAIN_BITS-1:1]};
    end else begin
      chain[STATUS_BITS-1:0] <= status_seen;
    end
  end

  assign ring_out = chain[0];

  // holding register, never reset so that a ring reset cannot apply a value nobody committed
  always_ff @(posedge ring_clk) begin
    if (commit) begin
      holding <= chain[CHAIN_BITS-1:STATUS_BITS];
    end
  end

  // handshake
  always_comb begin
    request_next = request;
    if (commit) begin
      request_next = 1'b1;
    end else if (acknowledge_seen) begin
      request_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (port_reset) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // masked by the pin itself, because the core must see no request from a ring in reset
  assign masked_request = request & reset_n;

  // follows the request at once but the acknowledge one cycle late, which only lengthens it
  always_ff @(posedge ring_clk) begin
    ring_pending <= (request_next & ~port_reset) | acknowledge_seen;
  end

endmodule
