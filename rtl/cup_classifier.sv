module cup_classifier
  import cup_pkg::*;
(
  input  logic                             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                             stage_enable,
  input  logic                             scan_en,
  input  logic [2:0][6:0]                  coh_threshold,
  input  logic signed [1:0][11:0]          tensor_u,
  input  logic signed [1:0][12:0]          tensor_v,
  input  logic [1:0][11:0]                 tensor_s,
  input  logic                             tensor_marker,
  output logic [1:0][DIRECTION_BITS-1:0]   direction,
  output logic [1:0][1:0]                  level
);

  localparam logic [16*12-1:0] BOUNDARIES = cup_tables_pkg::boundary_table(NUM_DIRECTIONS);

  localparam int SINE = 0;
  localparam int COSINE = 1;

  // field 0 is the sine and field 1 the cosine of boundary k, times 64
  function automatic int boundary(input int k, input int field);
    return int'($signed(BOUNDARIES[16*k + 8*field +: 8]));
  endfunction

  function automatic int magnitude(input int k, input int field);
    int value;
    value = boundary(k, field);
    return (value < 0) ? -value : value;
  endfunction

  // boundaries share their constant products, so each distinct magnitude is multiplied once
  function automatic bit repeated(input int k, input int field);
    for (int earlier = 0; earlier < k; earlier++) begin
      if (magnitude(earlier, field) == magnitude(k, field)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int slot_of(input int k, input int field);
    int slot;
    slot = 0;
    for (int earlier = 0; earlier < NUM_DIRECTIONS; earlier++) begin
      if (!repeated(earlier, field)) begin
        if (magnitude(earlier, field) == magnitude(k, field)) begin
          return slot;
        end
        slot++;
      end
    end
    return slot;
  endfunction

  function automatic int slot_count(input int field);
    int count;
    count = 0;
    for (int k = 0; k < NUM_DIRECTIONS; k++) begin
      if (!repeated(k, field)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int slot_factor(input int slot, input int field);
    for (int k = 0; k < NUM_DIRECTIONS; k++) begin
      if (!repeated(k, field) && slot_of(k, field) == slot) begin
        return magnitude(k, field);
      end
    end
    return 0;
  endfunction

  localparam int COSINES = slot_count(COSINE);
  localparam int SINES = slot_count(SINE);

  // constant multiply as canonical signed digits
  function automatic logic signed [19:0] scaled(input logic signed [12:0] value, input int factor);
    logic signed [19:0] total;
    int remaining;
    total = '0;
    remaining = factor;
    for (int shift = 0; shift < 8; shift++) begin
      if (remaining % 2 != 0) begin
        if (((remaining % 4) + 4) % 4 == 1) begin
          total = total + (20'(value) <<< shift);
          remaining = remaining - 1;
        end else begin
          total = total - (20'(value) <<< shift);
          remaining = remaining + 1;
        end
      end
      remaining = remaining / 2;
    end
    return total;
  endfunction

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // threshold copy, loaded as the marker pair enters the product stage
  logic [2:0][6:0] threshold;

  always_ff @(posedge gated_clock) begin
    if (tensor_marker) begin
      threshold <= coh_threshold;
    end
  end

  // boundary products and magnitudes
  // The slot is a packed index, so that every tool names a bit of [pixel][slot] alike. Each product is read
  // into a signed wire before it is compared.
  logic [COSINES-1:0][19:0] cosine_product [2];
  logic [SINES-1:0][19:0] sine_product [2];
  logic [10:0] magnitude_u [2];
  logic [11:0] magnitude_v [2];
  logic [11:0] trace [2];

  for (genvar slot = 0; slot < COSINES; slot++) begin : g_cosine
    localparam int FACTOR = slot_factor(slot, COSINE);
    always_ff @(posedge gated_clock) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        cosine_product[pixel][slot] <= scaled($signed(tensor_v[pixel]), FACTOR);
      end
    end
  end

  for (genvar slot = 0; slot < SINES; slot++) begin : g_sine
    localparam int FACTOR = slot_factor(slot, SINE);
    always_ff @(posedge gated_clock) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        sine_product[pixel][slot] <= scaled(13'($signed(tensor_u[pixel])), FACTOR);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic signed [11:0] u;
      logic signed [12:0] v;
      u = $signed(tensor_u[pixel]);
      v = $signed(tensor_v[pixel]);
      magnitude_u[pixel] <= 11'(u < 0 ? -u : u);
      magnitude_v[pixel] <= 12'(v < 0 ? -v : v);
      trace[pixel] <= tensor_s[pixel];
    end
  end

  // boundary tests and class
  logic [NUM_DIRECTIONS-1:0] test [2];

  for (genvar k = 0; k < NUM_DIRECTIONS; k++) begin : g_test
    localparam int COSINE_SLOT = slot_of(k, COSINE);
    localparam int SINE_SLOT = slot_of(k, SINE);
    localparam bit COSINE_NEGATIVE = boundary(k, COSINE) < 0;
    localparam bit SINE_NEGATIVE = boundary(k, SINE) < 0;
    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
      logic signed [19:0] along;
      logic signed [19:0] across;
      assign along = cosine_product[pixel][COSINE_SLOT];
      assign across = sine_product[pixel][SINE_SLOT];
      if (!COSINE_NEGATIVE && !SINE_NEGATIVE) begin : g_plus_plus
        assign test[pixel][k] = along > across;
      end else if (!COSINE_NEGATIVE) begin : g_plus_minus
        assign test[pixel][k] = 21'(along) + 21'(across) > 0;
      end else if (!SINE_NEGATIVE) begin : g_minus_plus
        assign test[pixel][k] = 21'(along) + 21'(across) < 0;
      end else begin : g_minus_minus
        assign test[pixel][k] = across > along;
      end
    end
  end

  // lowest j with t(j - 1) set and t(j) clear, 0 if none
  always_ff @(posedge gated_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [DIRECTION_BITS-1:0] found;
      found = '0;
      for (int j = NUM_DIRECTIONS - 1; j >= 0; j--) begin
        if (test[pixel][(j + NUM_DIRECTIONS - 1) % NUM_DIRECTIONS] && !test[pixel][j]) begin
          found = DIRECTION_BITS'(j);
        end
      end
      direction[pixel] <= found;
    end
  end

  // Codes from NUM_DIRECTIONS up have no column in the tap file. The registers hold any value at power-up and
  // load through open stage gates all through a core reset, so the check starts when the reset pin is released.
  // Unknown codes are left to the four-state checks.
  if (NUM_DIRECTIONS < 2 ** DIRECTION_BITS) begin : g_direction_range
    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
      direction_in_range: assert property (@(posedge clk) disable iff (!reset_n)
        !$isunknown(direction[pixel]) |-> int'(direction[pixel]) < NUM_DIRECTIONS);
    end
  end

  // coherence
  // The product is compared with the strength times 64, so only its bits 18 to 6 are registered.
  logic [11:0] strength [2];
  logic [2:0][12:0] scaled_threshold [2];

  always_ff @(posedge gated_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [11:0] larger;
      logic [11:0] smaller;
      if (12'(magnitude_u[pixel]) > magnitude_v[pixel]) begin
        larger = 12'(magnitude_u[pixel]);
        smaller = magnitude_v[pixel];
      end else begin
        larger = magnitude_v[pixel];
        smaller = 12'(magnitude_u[pixel]);
      end
      strength[pixel] <= larger + (smaller >> 1);
      for (int index = 0; index < 3; index++) begin
        scaled_threshold[pixel][index] <= 13'((19'(threshold[index]) * 19'(trace[pixel])) >> 6);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [1:0] count;
      count = '0;
      for (int index = 0; index < 3; index++) begin
        count = count + 2'(13'(strength[pixel]) > scaled_threshold[pixel][index]);
      end
      level[pixel] <= count;
    end
  end

endmodule
