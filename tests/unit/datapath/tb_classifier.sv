module tb_classifier;
  import cup_pkg::*;

  logic clk;
  logic stage_enable;
  logic scan_en;
  logic [2:0][6:0] coh_threshold;
  logic signed [1:0][11:0] tensor_u;
  logic signed [1:0][12:0] tensor_v;
  logic [1:0][11:0] tensor_s;
  logic tensor_marker;
  logic [1:0][DIRECTION_BITS-1:0] direction;
  logic [1:0][1:0] level;

  cup_classifier u_classifier (
    .clk(clk),
    .reset_n(1'b1),
    .stage_enable(stage_enable),
    .scan_en(scan_en),
    .coh_threshold(coh_threshold),
    .tensor_u(tensor_u),
    .tensor_v(tensor_v),
    .tensor_s(tensor_s),
    .tensor_marker(tensor_marker),
    .direction(direction),
    .level(level)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // one vector a cycle, the outputs of every cycle written beside it
  initial begin
    int input_file;
    int output_file;
    int count;
    string vectors_name;
    string results_name;
    logic [95:0] word;

    if (!$value$plusargs("vectors=%s", vectors_name)) $fatal(1, "no +vectors");
    if (!$value$plusargs("results=%s", results_name)) $fatal(1, "no +results");
    input_file = $fopen(vectors_name, "r");
    output_file = $fopen(results_name, "w");
    if (input_file == 0 || output_file == 0) $fatal(1, "cannot open the vector or result file");
    stage_enable = 1'b1;
    scan_en = 1'b0;

    forever begin
      @(negedge clk);
      $fwrite(output_file, "%0d %0d %0d %0d\n", direction[0], direction[1], level[0], level[1]);
      count = $fscanf(input_file, "%h\n", word);
      if (count != 1) begin
        break;
      end
      {tensor_marker, coh_threshold, tensor_s, tensor_v, tensor_u} = word;
    end

    repeat (4) begin
      @(negedge clk);
      $fwrite(output_file, "%0d %0d %0d %0d\n", direction[0], direction[1], level[0], level[1]);
    end
    $fclose(input_file);
    $fclose(output_file);
    $finish;
  end

endmodule
