module reset_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic reset;
  logic port_reset;
  int   failures = 0;
  int   checks = 0;
  int   edge_count = 0;
  int   port_first = -1;
  int   port_last = -1;
  int   domain_first = -1;
  int   domain_last = -1;
  int   pulse_lengths [3] = '{4, 8, 1};

  always #5 clk = ~clk;

  cup_reset u_reset (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // edges at which each reset acts on a synchronous flop
  always @(posedge clk) begin
    edge_count++;
    if (port_reset === 1'b1) begin
      if (port_first < 0) port_first = edge_count;
      port_last = edge_count;
    end
    if (reset === 1'b1) begin
      if (domain_first < 0) domain_first = edge_count;
      domain_last = edge_count;
    end
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s (port %0d..%0d, domain %0d..%0d)", what, port_first, port_last, domain_first, domain_last);
    end
  endtask

  task automatic pulse(input int cycles);
    port_first = -1;
    port_last = -1;
    domain_first = -1;
    domain_last = -1;
    #2;
    reset_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    reset_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    // settle from an unknown start, then the minimum pulses of both domains
    reset_n = 1'b0;
    repeat (8) @(posedge clk);
    reset_n = 1'b1;
    repeat (6) @(posedge clk);
    check(reset === 1'b0 && port_reset === 1'b0, "both resets released");

    foreach (pulse_lengths[i]) begin
      pulse(pulse_lengths[i]);
      check(port_first == domain_first - 1, "port reset acts one edge before the domain reset");
      check(port_last == domain_last + 1, "port reset ends one edge after the domain reset");
      check(domain_last - domain_first + 1 == pulse_lengths[i], "domain reset as long as the pin pulse");
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "reset_tb failed");
    end
    $finish;
  end

endmodule
