`timescale 1ns / 1ps

module cup_scan_tb;

  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic vin_ready;
  logic vout_valid;
  logic [59:0] vout_pixel;
  logic vout_sof;
  logic vout_eol;
  logic ring_out;
  logic ring_pending;

  hyannis_cup dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .vin_valid    (1'b0),
    .vin_ready    (vin_ready),
    .vin_luma     (20'd0),
    .vin_cb       (10'd0),
    .vin_cr       (10'd0),
    .vin_sof      (1'b0),
    .vin_eol      (1'b0),
    .vout_valid   (vout_valid),
    .vout_ready   (1'b1),
    .vout_pixel   (vout_pixel),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .ring_clk     (ring_clk),
    .rst_ring_n   (1'b1),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_commit  (1'b0),
    .ring_out     (ring_out),
    .ring_pending (ring_pending),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chains.svh"

  int errors = 0;
  bit shifted_in [CHAIN_COUNT][$];
  int first_known [CHAIN_COUNT];
  int wrong_shifts [CHAIN_COUNT];

  task automatic complain(input string message);
    errors++;
    if (errors <= 40) $display("SCAN FAIL %s", message);
  endtask

  // Every shift takes a random bit into each chain of the group, and scan_out is read half a period later.
  // The flops start unknown, so a chain gives its first known bit after exactly its length in shifts.
  task automatic shift_group(input bit ring, input int shifts);
    for (int step = 0; step < shifts; step++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if ((chain == RING_CHAIN) == ring) begin
          shifted_in[chain].push_back(1'($urandom));
          scan_in[chain] = shifted_in[chain][step];
        end
      end
      #(PERIOD_NS / 2);
      if (ring) ring_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD_NS / 2);
      if (ring) ring_clk = 1'b0;
      else clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if ((chain == RING_CHAIN) != ring) continue;
        if ($isunknown(scan_out[chain])) begin
          if (first_known[chain] >= 0) complain($sformatf("chain %0d: scan_out unknown again at shift %0d", chain, step + 1));
        end else begin
          if (first_known[chain] < 0) first_known[chain] = step + 1;
          if (scan_out[chain] !== shifted_in[chain][step + 1 - first_known[chain]] && wrong_shifts[chain]++ == 0)
            complain($sformatf("chain %0d: scan_out %b at shift %0d, %b was shifted in %0d shifts before",
                               chain, scan_out[chain], step + 1, shifted_in[chain][step + 1 - first_known[chain]],
                               first_known[chain]));
        end
      end
    end
  endtask

  // SDFH has only QN, so the stored value inverts at every link: QN of position p is the bit shifted in
  // p shifts before the last, inverted at even positions.
  task automatic check_flops(input int chain);
    int shifts = shifted_in[chain].size();
    int wrong = 0;
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      logic expected = shifted_in[chain][shifts - 1 - position] ^ (position % 2 == 0);
      if (flop_qn[chain][position] !== expected) begin
        wrong++;
        if (wrong <= 5)
          complain($sformatf("chain %0d position %0d (%s): QN %b, expected %b", chain, position,
                             flop_name[chain][position], flop_qn[chain][position], expected));
      end
    end
    if (wrong > 5) complain($sformatf("chain %0d: %0d flops in all hold the wrong value", chain, wrong));
  endtask

  task automatic check_lengths(input bit ring);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if ((chain == RING_CHAIN) != ring) continue;
      if (first_known[chain] < 0)
        complain($sformatf("chain %0d: scan_out never known in %0d shifts, the chain is broken", chain,
                           shifted_in[chain].size()));
      else if (first_known[chain] != CHAIN_LENGTH[chain])
        complain($sformatf("chain %0d: %0d flops long, the stitching report gives %0d", chain, first_known[chain],
                           CHAIN_LENGTH[chain]));
      else if (wrong_shifts[chain] > 0)
        complain($sformatf("chain %0d: %0d shifts out of %0d gave the wrong value", chain, wrong_shifts[chain],
                           shifted_in[chain].size() - first_known[chain] + 1));
      else
        $display("chain %0d on %s: %0d flops, %0d shifts compared", chain, ring ? "ring_clk" : "clk",
                 first_known[chain], shifted_in[chain].size() - first_known[chain] + 1);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) first_known[chain] = -1;
    #(PERIOD_NS);

    // core chains on clk, ring chain held
    shift_group(1'b0, 2 * LONGEST);
    check_lengths(1'b0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain != RING_CHAIN) check_flops(chain);
    end

    // ring chain on ring_clk, the core chains must keep their values
    shift_group(1'b1, 2 * CHAIN_LENGTH[RING_CHAIN]);
    check_lengths(1'b1);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) check_flops(chain);

    if (errors) begin
      $error("scan shift: %0d faults", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
