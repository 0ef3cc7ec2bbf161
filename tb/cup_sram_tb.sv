`timescale 1ns / 1ps

module cup_sram_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [7:0] address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] wide_data;
  logic [31:0] narrow_data;
  int errors = 0;

  cup_sram_256x256 u_wide (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(wide_data)
  );

  cup_sram_256x32 u_narrow (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[31:0]),
    .read_data(narrow_data)
  );

  always #0.5 clk = ~clk;

  function automatic logic [255:0] pattern();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  // one access per cycle, driven and checked on the falling edge
  task automatic access(input bit on, input bit store, input logic [7:0] where, input logic [255:0] data);
    enable = on;
    write = store;
    address = where;
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  task automatic expect_data(input string step, input logic [255:0] value);
    if (wide_data !== value || narrow_data !== value[31:0]) begin
      $display("%s: read %064h / %08h, expected %064h / %08h", step, wide_data, narrow_data, value, value[31:0]);
      errors++;
    end
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] third;
    void'($urandom(7));
    @(negedge clk);

    for (int round = 0; round < 4; round++) begin
      automatic logic [7:0] where = 8'(round * 85 + 3);
      automatic logic [7:0] other = where ^ 8'h5a;
      first = pattern();
      second = pattern();
      third = pattern();

      // zeros over ones: an overwrite, never an OR
      access(1, 1, where, '1);
      access(1, 1, where, '0);
      expect_data("write cycle gives the old word", '1);
      access(1, 0, where, '0);
      expect_data("read after write gives the new word", '0);

      // write in the cycle after a read of the same address
      access(1, 1, where, first);
      expect_data("write after read gives the old word", '0);
      repeat (3) access(0, 0, where, pattern());
      expect_data("read data holds while not enabled", '0);
      access(1, 0, where, '0);
      expect_data("read of the stored word", first);

      // read in the cycle after a write of the same address
      access(1, 1, where, second);
      access(1, 0, where, '0);
      expect_data("read after write gives the new word", second);

      // addresses kept apart
      access(1, 1, other, third);
      access(1, 0, where, '0);
      expect_data("other address untouched", second);
      access(1, 0, other, '0);
      expect_data("other address stored", third);

      // scan shift never writes the array
      scan_en = 1'b1;
      access(1, 1, where, pattern());
      access(1, 0, other, '0);
      scan_en = 1'b0;
      access(1, 0, where, '0);
      expect_data("no write while scan_en is high", second);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d read-during-write checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
