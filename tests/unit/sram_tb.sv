module sram_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] wide_data = '0;
  logic [255:0] wide_read;
  logic [31:0]  narrow_read;
  int           failures = 0;
  int           checks = 0;

  cup_sram_256x256 u_wide (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (wide_data),
    .read_data  (wide_read)
  );

  cup_sram_256x32 u_narrow (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (wide_data[31:0]),
    .read_data  (narrow_read)
  );

  always #5 clk = ~clk;

  task automatic access(input logic do_write, input logic [7:0] where, input logic [255:0] value);
    @(negedge clk);
    enable = 1'b1;
    write = do_write;
    address = where;
    wide_data = value;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  task automatic expect_read(input logic [255:0] value, input string what);
    checks++;
    if (wide_read !== value || narrow_read !== value[31:0]) begin
      failures++;
      $display("FAIL %s: read %h / %h, expected %h", what, wide_read, narrow_read, value);
    end
  endtask

  localparam logic [255:0] ONES = '1;
  localparam logic [255:0] PATTERN = {128{2'b10}};

  initial begin
    // write zeros over ones: plain overwrite, old word in the write cycle
    access(1'b1, 8'd7, ONES);
    access(1'b1, 8'd7, '0);
    expect_read(ONES, "write cycle shows the old word");
    access(1'b0, 8'd7, 'x);
    expect_read('0, "zeros over ones");

    // read in the cycle after a write to the same address
    @(negedge clk);
    enable = 1'b1;
    write = 1'b1;
    address = 8'd9;
    wide_data = PATTERN;
    @(negedge clk);
    write = 1'b0;
    wide_data = 'x;
    @(negedge clk);
    enable = 1'b0;
    expect_read(PATTERN, "read after write returns the new word");

    // write in the cycle after a read of the same address
    @(negedge clk);
    enable = 1'b1;
    write = 1'b0;
    address = 8'd9;
    @(negedge clk);
    write = 1'b1;
    wide_data = ~PATTERN;
    expect_read(PATTERN, "read before write returns the old word");
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    expect_read(PATTERN, "write cycle after the read shows the old word");
    access(1'b0, 8'd9, 'x);
    expect_read(~PATTERN, "second write stored");

    // output holds while disabled
    repeat (3) @(negedge clk);
    expect_read(~PATTERN, "output holds with ce_in low");

    // scan shift never touches the array
    scan_en = 1'b1;
    access(1'b1, 8'd9, ONES);
    scan_en = 1'b0;
    access(1'b0, 8'd9, 'x);
    expect_read(~PATTERN, "no write during scan shift");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "sram_tb failed");
    end
    $finish;
  end

endmodule
