diff --git a/rtl/cup_ring.sv b/rtl/cup_ring.sv
index bda5ef2..4e7455d 100644
--- a/rtl/cup_ring.sv
+++ b/rtl/cup_ring.sv
@@ -41,7 +41,7 @@ module cup_ring
   );
 
   assign shift = ring_shift & ~port_reset;
-  assign commit = ring_commit & ~port_reset & ~request & ~acknowledge_seen;
+  assign commit = ring_commit & ~port_reset & ~request & ~acknowledge_seen & ~ring_pending;
 
   // chain
   always_ff @(posedge ring_clk) begin
diff --git a/tests/unit/ring_tb.sv b/tests/unit/ring_tb.sv
index 5de0ef9..3f4079a 100644
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -126,10 +126,137 @@ module ring_tb
     end
   endtask
 
+  // edges of a sweep across the end of a handshake or of a ring reset
+  localparam int SWEEP_EDGES = 12;
+
+  // one ring edge driven from the negedge before it: ring_commit high for that edge alone when commit is set, a
+  // start of frame before the edge when start is set, and pending is ring_pending as sampled before the edge
+  task automatic ring_edge(input logic commit, input logic start, output logic pending);
+    ring_commit = commit;
+    pending = ring_pending;
+    if (start) begin
+      pulse_frame_start();
+    end
+    @(negedge ring_clk);
+    ring_commit = 1'b0;
+  endtask
+
+  // a handshake of committed with following shifted in behind it, then SWEEP_EDGES edges with the start of frame
+  // before edge 1 and one commit at edge offset; pending is ring_pending as sampled before that edge
+  task automatic commit_across_handshake(input int offset, input config_t committed, input config_t following,
+                                         output logic pending);
+    logic [CHAIN_BITS-1:0] shifted;
+    logic sampled;
+
+    shift_chain(chain_of(committed), shifted);
+    commit_chain();
+    check(holding == committed, "handshake committed while idle");
+    shift_chain(chain_of(following), shifted);
+
+    // a commit where ring_pending reads high keeps the holding register, one where it reads low copies the chain
+    for (int step = 0; step < SWEEP_EDGES; step++) begin
+      ring_edge(step == offset, step == 1, sampled);
+      if (step == offset) begin
+        pending = sampled;
+        if (pending) begin
+          check(holding == committed, $sformatf("commit at edge %0d of a handshake's end ignored while ring_pending reads high", offset));
+        end else begin
+          check(holding == following && ring_pending, $sformatf("commit at edge %0d of a handshake's end taken while ring_pending reads low", offset));
+        end
+      end
+    end
+
+    // back to idle, with no transfer after an ignored commit
+    if (pending) begin
+      check(!ring_pending && !request && holding == committed, $sformatf("no request after the commit at edge %0d of a handshake's end", offset));
+      pulse_frame_start();
+      check(u_config.core_config == committed, $sformatf("no copy after the commit at edge %0d of a handshake's end", offset));
+    end else begin
+      pulse_frame_start();
+      check(u_config.core_config == following, $sformatf("commit at edge %0d of a handshake's end applied", offset));
+    end
+    wait_pending_low();
+  endtask
+
+  // a ring reset of the minimum length that meets a handshake of committed after the core's copy, then SWEEP_EDGES
+  // edges from the rise of rst_ring_n with one commit at edge offset, while the chain holds its defaults
+  task automatic commit_after_ring_reset(input int offset, input config_t committed, output logic taken);
+    logic [CHAIN_BITS-1:0] shifted;
+    logic sampled;
+
+    shift_chain(chain_of(committed), shifted);
+    commit_chain();
+    pulse_frame_start();
+    check(acknowledge, "copy acknowledged before the ring reset");
+    @(negedge ring_clk);
+    rst_ring_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    rst_ring_n = 1'b1;
+
+    // the ring's ports open at the fifth edge after rst_ring_n rises
+    for (int step = 1; step <= SWEEP_EDGES; step++) begin
+      ring_edge(step == offset, 1'b0, sampled);
+      if (step == offset) begin
+        taken = !sampled && step >= 5;
+        if (sampled) begin
+          check(holding == committed && !request, $sformatf("commit at edge %0d after a ring reset ignored while ring_pending reads high", offset));
+        end else if (!taken) begin
+          check(holding == committed && !ring_pending, $sformatf("commit at edge %0d after a ring reset ignored while the ports are closed", offset));
+        end else begin
+          check(holding == CONFIG_DEFAULT && ring_pending, $sformatf("commit at edge %0d after a ring reset taken while ring_pending reads low", offset));
+        end
+      end
+    end
+
+    // back to idle, with no transfer after an ignored commit
+    if (taken) begin
+      pulse_frame_start();
+      check(u_config.core_config == CONFIG_DEFAULT, $sformatf("commit at edge %0d after a ring reset applied", offset));
+    end else begin
+      check(!ring_pending && !request && holding == committed, $sformatf("no request after the commit at edge %0d after a ring reset", offset));
+      pulse_frame_start();
+      check(u_config.core_config == committed, $sformatf("no copy after the commit at edge %0d after a ring reset", offset));
+    end
+    wait_pending_low();
+  endtask
+
+  // ring_commit held high from before the start of frame of a handshake of committed, with following shifted in
+  // behind it, until the holding register changes
+  task automatic hold_commit_across_handshake(input config_t committed, input config_t following);
+    logic [CHAIN_BITS-1:0] shifted;
+    logic sampled;
+    int step = 0;
+
+    shift_chain(chain_of(committed), shifted);
+    commit_chain();
+    shift_chain(chain_of(following), shifted);
+
+    ring_commit = 1'b1;
+    do begin
+      sampled = ring_pending;
+      if (step == 1) begin
+        pulse_frame_start();
+      end
+      @(negedge ring_clk);
+      step++;
+    end while (sampled && holding == committed && step < SWEEP_EDGES);
+    ring_commit = 1'b0;
+    check(!sampled && holding == following && ring_pending, $sformatf("held commit taken first at edge %0d, where ring_pending reads low", step - 1));
+
+    pulse_frame_start();
+    check(u_config.core_config == following, "held commit applied");
+    wait_pending_low();
+  endtask
+
   function automatic logic [CHAIN_BITS-1:0] chain_of(config_t value);
     return {value, STATUS_BITS'(0)};
   endfunction
 
+  logic pending;
+  logic taken;
+  int low_edges;
+  int taken_edges;
+
   config_t first;
   config_t second;
   logic [CHAIN_BITS-1:0] seen;
@@ -241,6 +368,25 @@ module ring_tb
     wait_pending_low();
     check(!request && !acknowledge, "transfer ended after the core reset");
 
+    // one commit at each edge from before the acknowledge rises until three edges after ring_pending has fallen
+    low_edges = 0;
+    for (int offset = 0; offset < SWEEP_EDGES && low_edges < 3; offset++) begin
+      commit_across_handshake(offset, first, second, pending);
+      low_edges += !pending;
+    end
+    check(low_edges == 3, "commits presented until three edges after ring_pending fell");
+
+    // one commit at each edge after rst_ring_n rises until three commits have been taken
+    taken_edges = 0;
+    for (int offset = 1; offset <= SWEEP_EDGES && taken_edges < 3; offset++) begin
+      commit_after_ring_reset(offset, second, taken);
+      taken_edges += taken;
+    end
+    check(taken_edges == 3, "commits presented until three were taken after the ring reset");
+
+    // ring_commit held high across the end of a handshake
+    hold_commit_across_handshake(second, first);
+
     // core reset before the copy leaves the request for the next start of frame
     shift_chain(chain_of(first), seen);
     commit_chain();
