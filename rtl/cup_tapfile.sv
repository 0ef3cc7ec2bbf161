module cup_tapfile
  import cup_pkg::*;
(
  input  logic                             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                             stage_enable,
  input  logic                             scan_en,
  input  logic [3:0][2:0][9:0]             file_column,
  input  logic [1:0][DIRECTION_BITS-1:0]   direction,
  input  logic [3:0]                       edge_left,
  input  logic [3:0]                       edge_right,
  input  logic                             edge_odd,
  output logic [1:0][3:0][2:0][9:0]        tap,
  output logic [1:0][3:0][2:0][10:0]       iso
);

  localparam logic [4*4*16*4-1:0] OFFSETS = cup_tables_pkg::offset_table(NUM_DIRECTIONS);

  // the class of pair n reaches the ports 7 cycles after chroma column n, so the
  // newest columns wait in extra shift stages before they enter the file
  localparam int WRITE_DELAY = 6 - FILE_RIGHT;
  localparam int DEPTH = NUM_DIRECTIONS + WRITE_DELAY;
  localparam int CENTRE = -FILE_LEFT;
  localparam int INDEX_BITS = $clog2(NUM_DIRECTIONS);

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // shift register, entry 0 is column n + FILE_LEFT
  logic [DEPTH-1:0][3:0][2:0][9:0] entry;

  always_ff @(posedge gated_clock) begin
    entry[DEPTH-1] <= file_column;
    for (int column = 0; column < DEPTH - 1; column++) begin
      entry[column] <= entry[column + 1];
    end
  end

  // edge state, file positions that stay on the line
  logic [INDEX_BITS-1:0] lowest;
  logic [INDEX_BITS-1:0] highest;
  logic [INDEX_BITS-1:0] lowest_next;
  logic [INDEX_BITS-1:0] highest_next;
  logic line_end;
  logic odd;

  always_comb begin
    lowest_next = '0;
    highest_next = INDEX_BITS'(NUM_DIRECTIONS - 1);
    if (int'(edge_left) < CENTRE) begin
      lowest_next = INDEX_BITS'(CENTRE - int'(edge_left));
    end
    if (int'(edge_right) < FILE_RIGHT) begin
      highest_next = INDEX_BITS'(CENTRE + int'(edge_right));
    end
  end

  always_ff @(posedge gated_clock) begin
    lowest <= lowest_next;
    highest <= highest_next;
    line_end <= edge_right == 4'd0;
    odd <= edge_odd;
  end

  // read ports, each with its own copy of the class
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic [DIRECTION_BITS-1:0] selected_direction;
      logic [INDEX_BITS-1:0] index;

      always_ff @(posedge gated_clock) begin
        selected_direction <= direction[lane];
      end

      // as in the classifier, a code from NUM_DIRECTIONS up has no column here, checked once the reset pin is released
      if (NUM_DIRECTIONS < 2 ** DIRECTION_BITS) begin : g_direction_range
        direction_in_range: assert property (@(posedge clk) disable iff (!reset_n)
          !$isunknown(selected_direction) |-> int'(selected_direction) < NUM_DIRECTIONS);
      end

      always_comb begin
        logic signed [3:0] offset;
        int position;
        offset = $signed(OFFSETS[(((lane * 2 + int'(odd)) * 16 + int'(selected_direction)) * 4 + row) * 4 +: 4]);
        position = int'(offset) + CENTRE;
        if (position < int'(lowest)) begin
          position = int'(lowest);
        end
        if (position > int'(highest)) begin
          position = int'(highest);
        end
        index = INDEX_BITS'(position);
      end

      assign tap[lane][row] = entry[index][row];
    end
  end

  // isotropic operands, lane 1 between columns n and n + 1
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int channel = 0; channel < 3; channel++) begin
        logic [9:0] right_sample;
        right_sample = line_end ? entry[CENTRE][row][channel] : entry[CENTRE + 1][row][channel];
        iso[0][row][channel] = {entry[CENTRE][row][channel], 1'b0};
        iso[1][row][channel] = 11'(entry[CENTRE][row][channel]) + 11'(right_sample);
      end
    end
  end

endmodule
