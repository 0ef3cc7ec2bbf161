module cup_pair_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // reset
  logic port_reset;

  cup_reset u_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .reset      (),
    // verilator lint_on PINCONNECTEMPTY
    .port_reset (port_reset)
  );

  // head and skid entries
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid;
  logic             head_full;
  logic             skid_full;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             head_full_next;
  logic             skid_full_next;

  assign push = in_valid & in_ready;
  assign pop = head_full & out_ready;
  assign head_free = ~head_full | pop;

  // in_ready is low while the skid is full, so a push always finds room
  always_comb begin
    if (head_free) begin
      head_full_next = skid_full | push;
      skid_full_next = 1'b0;
    end else begin
      head_full_next = 1'b1;
      skid_full_next = skid_full | push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      in_ready <= ~skid_full_next;
    end
  end

  // entries load only on a push or a move, so the head holds until it is taken
  always_ff @(posedge clk) begin
    if (head_free && skid_full) begin
      head <= skid;
    end else if (head_free && push) begin
      head <= in_data;
    end
    if (push && !head_free) begin
      skid <= in_data;
    end
  end

  // out_ready only picks the next state, every output comes from a flop
  assign out_valid = head_full;
  assign out_data = head;

  overflow: assert property (@(posedge clk) disable iff (port_reset) push |-> !skid_full);

endmodule
