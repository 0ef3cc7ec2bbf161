module cup_reset (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic port_reset
);

  logic asserted;
  logic reset_tail;

  cup_sync u_sync (
    .clk      (clk),
    .data_in  (~reset_n),
    .data_out (asserted)
  );

  always_ff @(posedge clk) begin
    reset <= asserted;
    reset_tail <= reset;
  end

  // port flops see the reset one edge before the domain and leave it one edge after
  assign port_reset = asserted | reset | reset_tail;

endmodule
