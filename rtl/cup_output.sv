module cup_output
  import cup_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         advance,
  input  output_beat_t beat,
  output logic         room,
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [59:0]  vout_pixel,
  output logic         vout_sof,
  output logic         vout_eol
);

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [59:0] pixel;
  } entry_t;

  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic             push;
  logic             pop;
  entry_t           incoming;
  logic [DEPTH:0]   moved;
  entry_t           hold_entry [DEPTH];
  entry_t           pop_entry [DEPTH];
  logic [DEPTH-1:0] hold_full;
  logic [DEPTH-1:0] pop_full;

  assign push = advance & beat.valid;
  assign pop = full[0] & vout_ready;

  assign incoming.sof = beat.sof;
  assign incoming.eol = beat.eol;
  assign incoming.pixel = beat.pixel;

  // entry 0 drives the port and the rest move down behind it
  // both outcomes come from registers, and the late vout_ready only picks one
  assign moved = {2'b00, full[DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hold_full[i] = full[i] | (push & ((i == 0) | full[(i == 0) ? 0 : i - 1]));
      pop_full[i] = moved[i] | (push & ((i == 0) | moved[(i == 0) ? 0 : i - 1]));
      hold_entry[i] = (full[i] | ~push) ? entry[i] : incoming;
      pop_entry[i] = moved[i] ? entry[(i < DEPTH - 1) ? i + 1 : i] : (push ? incoming : entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      full <= '0;
    end else if (pop) begin
      full <= pop_full;
    end else begin
      full <= hold_full;
    end
  end

  // an entry loads only on a push, and its flags are cleared by the reset, so that vout_sof and
  // vout_eol are known from reset on even while the pipeline behind still holds unknown tags
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        entry[i] <= pop_entry[i];
      end else begin
        entry[i] <= hold_entry[i];
      end
      if (port_reset) begin
        entry[i].sof <= 1'b0;
        entry[i].eol <= 1'b0;
      end
    end
  end

  // the advance of this cycle and of the next can both push, and pops are not
  // counted because vout_ready stays in the head logic
  assign room = ~full[DEPTH-1] & ~(full[DEPTH-2] & advance);

  assign vout_valid = full[0];
  assign vout_sof = entry[0].sof;
  assign vout_eol = entry[0].eol;
  assign vout_pixel = entry[0].pixel;

  overflow: assert property (@(posedge clk) disable iff (port_reset) push |-> !(pop ? moved[DEPTH-1] : full[DEPTH-1]));

endmodule
