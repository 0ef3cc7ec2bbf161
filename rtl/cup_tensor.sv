module cup_tensor (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     stage_enable,
  input  logic                     scan_en,
  input  logic [4:0][3:0][9:0]     window_luma,
  input  logic                     window_first,
  input  logic                     window_last,
  input  logic                     window_marker,
  output logic signed [1:0][11:0]  tensor_u,
  output logic signed [1:0][12:0]  tensor_v,
  output logic [1:0][11:0]         tensor_s,
  output logic                     tensor_marker
);

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // sobel at the two new site columns (window columns 1 and 2) of rows y - 1 to y + 1
  // Site arrays keep the column as a packed index, so that every tool names a bit of [row][column] alike.
  // Declared as name [3][2], the sign-off reader numbered the columns from the other end.
  logic [1:0][6:0] magnitude_x [3];
  logic [1:0][6:0] magnitude_y [3];
  logic [1:0] negative_x [3];
  logic [1:0] negative_y [3];

  // both differences are formed so that the magnitude is a mux after the adders rather than a negation
  always_ff @(posedge gated_clock) begin
    for (int row = 1; row <= 3; row++) begin
      for (int column = 1; column <= 2; column++) begin
        logic [12:0] right_side;
        logic [12:0] left_side;
        logic [12:0] lower_side;
        logic [12:0] upper_side;
        logic [12:0] forward_x;
        logic [12:0] backward_x;
        logic [12:0] forward_y;
        logic [12:0] backward_y;
        right_side = 13'(window_luma[row-1][column+1]) + 13'({window_luma[row][column+1], 1'b0}) + 13'(window_luma[row+1][column+1]);
        left_side = 13'(window_luma[row-1][column-1]) + 13'({window_luma[row][column-1], 1'b0}) + 13'(window_luma[row+1][column-1]);
        lower_side = 13'(window_luma[row+1][column-1]) + 13'({window_luma[row+1][column], 1'b0}) + 13'(window_luma[row+1][column+1]);
        upper_side = 13'(window_luma[row-1][column-1]) + 13'({window_luma[row-1][column], 1'b0}) + 13'(window_luma[row-1][column+1]);
        forward_x = right_side - left_side;
        backward_x = left_side - right_side;
        forward_y = lower_side - upper_side;
        backward_y = upper_side - lower_side;
        magnitude_x[row-1][column-1] <= forward_x[12] ? 7'(backward_x >> 5) : 7'(forward_x >> 5);
        magnitude_y[row-1][column-1] <= forward_y[12] ? 7'(backward_y >> 5) : 7'(forward_y >> 5);
        negative_x[row-1][column-1] <= forward_x[12];
        negative_y[row-1][column-1] <= forward_y[12];
      end
    end
  end

  // products, the cross term as magnitude and sign
  logic [1:0][6:0] product_xx [3];
  logic [1:0][6:0] product_yy [3];
  logic [1:0][6:0] product_xy [3];
  logic [1:0] negative_xy [3];

  always_ff @(posedge gated_clock) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 2; column++) begin
        product_xx[row][column] <= 7'(14'(magnitude_x[row][column] * magnitude_x[row][column]) >> 7);
        product_yy[row][column] <= 7'(14'(magnitude_y[row][column] * magnitude_y[row][column]) >> 7);
        product_xy[row][column] <= 7'(14'(magnitude_x[row][column] * magnitude_y[row][column]) >> 7);
        negative_xy[row][column] <= negative_x[row][column] ^ negative_y[row][column];
      end
    end
  end

  function automatic logic signed [9:0] signed_cross(input logic [6:0] magnitude, input logic negative);
    return negative ? -$signed(10'(magnitude)) : $signed(10'(magnitude));
  endfunction

  // column sums over the three site rows, the last pair's two columns on the left
  logic signed [9:0] column_difference [4];
  logic [9:0] column_sum [4];
  logic signed [9:0] column_cross [4];

  always_ff @(posedge gated_clock) begin
    for (int column = 0; column < 2; column++) begin
      column_difference[column + 2] <= 10'(product_xx[0][column]) + 10'(product_xx[1][column]) + 10'(product_xx[2][column])
                                     - 10'(product_yy[0][column]) - 10'(product_yy[1][column]) - 10'(product_yy[2][column]);
      column_sum[column + 2] <= 10'(product_xx[0][column]) + 10'(product_xx[1][column]) + 10'(product_xx[2][column])
                              + 10'(product_yy[0][column]) + 10'(product_yy[1][column]) + 10'(product_yy[2][column]);
      column_cross[column + 2] <= signed_cross(product_xy[0][column], negative_xy[0][column])
                                + signed_cross(product_xy[1][column], negative_xy[1][column])
                                + signed_cross(product_xy[2][column], negative_xy[2][column]);
    end
    for (int column = 0; column < 2; column++) begin
      column_difference[column] <= column_difference[column + 2];
      column_sum[column] <= column_sum[column + 2];
      column_cross[column] <= column_cross[column + 2];
    end
  end

  // edge flags follow the pair to the column sums
  logic [3:1] first_delay;
  logic [3:1] last_delay;
  logic [4:1] marker_delay;

  always_ff @(posedge gated_clock) begin
    first_delay <= {first_delay[2:1], window_first};
    last_delay <= {last_delay[2:1], window_last};
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      marker_delay <= '0;
    end else begin
      marker_delay <= {marker_delay[3:1], window_marker};
    end
  end

  // site columns 2n - 1 to 2n + 2 clamped to [1, w - 2]
  logic [1:0][2:0][1:0] pick;

  always_comb begin
    if (first_delay[3]) begin
      pick[0] = '{2'd2, 2'd2, 2'd2};
      pick[1] = '{2'd3, 2'd2, 2'd2};
    end else if (last_delay[3]) begin
      pick[0] = '{2'd1, 2'd1, 2'd0};
      pick[1] = '{2'd1, 2'd1, 2'd1};
    end else begin
      pick[0] = '{2'd2, 2'd1, 2'd0};
      pick[1] = '{2'd3, 2'd2, 2'd1};
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic signed [11:0] cross_total;
      tensor_u[pixel] <= 12'(column_difference[pick[pixel][0]]) + 12'(column_difference[pick[pixel][1]]) + 12'(column_difference[pick[pixel][2]]);
      tensor_s[pixel] <= 12'(column_sum[pick[pixel][0]]) + 12'(column_sum[pick[pixel][1]]) + 12'(column_sum[pick[pixel][2]]);
      cross_total = 12'(column_cross[pick[pixel][0]]) + 12'(column_cross[pick[pixel][1]]) + 12'(column_cross[pick[pixel][2]]);
      tensor_v[pixel] <= {cross_total, 1'b0};
    end
  end

  assign tensor_marker = marker_delay[4];

endmodule
