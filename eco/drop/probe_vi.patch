diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -43,7 +43,7 @@
   input  logic [31:0] answer_rdata
 );
 
-  localparam logic [31:0] ID = 32'h5744_0000 + 32'(ENGINES);
+  localparam logic [31:0] ID = 32'h5744_0100 + 32'(ENGINES);
   localparam logic [3:0]  ENGINE_LIMIT = 4'(ENGINES);
 
   // address decode
diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -371,6 +371,11 @@
   );
 
   // Memories
+  logic [1:0]            port_idle;
+  logic [1:0]            side_read;
+  logic [1:0][7:0]       side_addr;
+  logic [1:0][23:0]      side_rdata;
+
   wave_store #(
     .POOL_ENTRIES (POOL_ENTRIES)
   ) u_wave_store (
@@ -393,7 +398,11 @@
     .host_addr    (mem_word_q[7:0]),
     .host_wdata   (mem_wdata_q[23:0]),
     .host_done    (wave_host_done),
-    .host_rdata   (wave_host_rdata)
+    .host_rdata   (wave_host_rdata),
+    .port_idle    (port_idle),
+    .side_read    (side_read),
+    .side_addr    (side_addr),
+    .side_rdata   (side_rdata)
   );
 
   coef_store u_coef_store (
@@ -472,6 +481,11 @@
     .result_down     (result_down),
     .result_first    (result_first),
     .result_second   (result_second),
+    .switch_set      (switch_set),
+    .port_idle       (port_idle),
+    .side_read       (side_read),
+    .side_addr       (side_addr),
+    .side_rdata      (side_rdata),
     .probe_valid     (probe_valid),
     .probe_data      (probe_data),
     .probe_take      (probe_take),
diff -ruN a/rtl/probe_multiplier.sv b/rtl/probe_multiplier.sv
--- a/rtl/probe_multiplier.sv
+++ b/rtl/probe_multiplier.sv
@@ -0,0 +1,139 @@
+// Probe current i = sat24(floor((G * d + 65536) / 131072)) for a 25-bit
+// wave difference d and a 24-bit conductance G, in three register stages.
+// The difference is registered first. Multiply 1 forms the twelve radix-4
+// partial products of G and reduces them to carry-save form, of which only
+// bits 47:17 and the carry out of the bits below are kept. Multiply 2 adds
+// the two rows and limits the result to 24 bits.
+
+module probe_multiplier (
+  input  logic        clk,
+  input  logic [24:0] multiplicand,
+  input  logic [23:0] multiplier,
+  output logic [23:0] current
+);
+
+  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y,
+                                          input logic [47:0] z);
+    return x ^ y ^ z;
+  endfunction
+
+  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y,
+                                            input logic [47:0] z);
+    return ((x & y) | (x & z) | (y & z)) << 1;
+  endfunction
+
+  // Difference register
+  logic [24:0] multiplicand_q;
+
+  always_ff @(posedge clk) begin
+    multiplicand_q <= multiplicand;
+  end
+
+  // The conductance is taken a cycle after the difference and is not
+  // registered here. The tap's conductance register holds it, loaded in
+  // the operand cycle from the wave store's capture register.
+  logic [24:0] multiplier_bits;
+
+  assign multiplier_bits = {multiplier, 1'b0};
+
+  // Partial products without sign extension. Each row keeps its low 25 bits
+  // and the inverted sign at bit 25, and the constant row takes back 2^25 of
+  // every row. The +1 of a negative digit goes two bits below the next row,
+  // which is free there, and that of the last digit into the constant row.
+  localparam logic [47:0] ROUNDING = 48'd1 << 16;
+  localparam logic [47:0] SIGN_WEIGHTS = 48'hAAAA_AA00_0000;
+
+  logic [11:0] negative;
+  logic [47:0] partial [13];
+
+  always_comb begin
+    for (int k = 0; k < 12; k++) begin
+      logic [2:0]  digit;
+      logic        one;
+      logic        two;
+      logic [25:0] magnitude;
+      logic [25:0] selected;
+
+      digit = multiplier_bits[2 * k +: 3];
+      one = digit[1] ^ digit[0];
+      two = (digit == 3'b100) | (digit == 3'b011);
+      negative[k] = digit[2] & ~(digit[1] & digit[0]);
+      magnitude = ({26{one}} & {multiplicand_q[24], multiplicand_q})
+                | ({26{two}} & {multiplicand_q, 1'b0});
+      selected = magnitude ^ {26{negative[k]}};
+      partial[k] = 48'({~selected[25], selected[24:0]}) << (2 * k);
+      if (k > 0) begin
+        partial[k][2 * k - 2] = negative[k - 1];
+      end
+    end
+    partial[12] = ROUNDING - SIGN_WEIGHTS;
+    partial[12][22] = negative[11];
+  end
+
+  // Carry-save tree, 13 rows to 2
+  logic [47:0] level1 [9];
+  logic [47:0] level2 [6];
+  logic [47:0] level3 [4];
+  logic [47:0] level4 [3];
+  logic [47:0] sum_row;
+  logic [47:0] carry_row;
+
+  always_comb begin
+    for (int g = 0; g < 4; g++) begin
+      level1[2 * g] = csa_sum(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
+      level1[2 * g + 1] = csa_carry(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
+    end
+    level1[8] = partial[12];
+
+    for (int g = 0; g < 3; g++) begin
+      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
+      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
+    end
+
+    for (int g = 0; g < 2; g++) begin
+      level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
+      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
+    end
+
+    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
+    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
+    level4[2] = level3[3];
+
+    sum_row = csa_sum(level4[0], level4[1], level4[2]);
+    carry_row = csa_carry(level4[0], level4[1], level4[2]);
+  end
+
+  // The product fits 48 bits for any conductance, because |d| < 2^24.
+  // Bits 16:0 only carry into the rounded part, so they are added here and
+  // only their carry out is kept.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [17:0] low_part;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign low_part = 18'(sum_row[16:0]) + 18'(carry_row[16:0]);
+
+  // Multiply 1 registers
+  logic [47:17] sum_q;
+  logic [47:17] carry_q;
+  logic         low_carry_q;
+
+  always_ff @(posedge clk) begin
+    sum_q <= sum_row[47:17];
+    carry_q <= carry_row[47:17];
+    low_carry_q <= low_part[17];
+  end
+
+  // Multiply 2: rounded product and limit
+  logic [30:0] rounded;
+
+  assign rounded = sum_q + carry_q + 31'(low_carry_q);
+
+  always_ff @(posedge clk) begin
+    if (rounded[30:23] == {8{rounded[23]}}) begin
+      current <= rounded[23:0];
+    end else begin
+      current <= rounded[30] ? 24'h80_0000 : 24'h7f_ffff;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/probe_tap.sv b/rtl/probe_tap.sv
--- a/rtl/probe_tap.sv
+++ b/rtl/probe_tap.sv
@@ -1,8 +1,10 @@
 // Probe taps and the engine's probe word FIFO. Each context has four tap
 // registers: the up sweep fills in the wave into the tapped port, the down
-// sweep the wave out of it. When a step ends, the taps that got both waves
-// are pushed into the FIFO in tap order, one a cycle, and the next step of
-// that context may start as soon as its words are in the FIFO.
+// sweep the wave out of it. Once a tap's product starts, its two registers
+// are reused for v and then i, so no third register is needed. When a step
+// ends, the taps that got both waves are pushed into the FIFO in tap order,
+// one a cycle, and the next step of that context may start as soon as its
+// words are in the FIFO.
 
 module probe_tap #(
   parameter int INDEX = 0
@@ -32,6 +34,13 @@
   input  logic [23:0]           result_first,
   input  logic [23:0]           result_second,
 
+  // conductance reads in idle wave-store port cycles, data two cycles later
+  input  logic [1:0][2:0]       switch_set,
+  input  logic [1:0]            port_idle,
+  output logic [1:0]            side_read,
+  output logic [1:0][7:0]       side_addr,
+  input  logic [1:0][23:0]      side_rdata,
+
   output logic                  probe_valid,
   output logic [63:0]           probe_data,
   input  logic                  probe_take,
@@ -46,6 +55,8 @@
   logic [1:0][3:0]       have_incident_q;
   logic [1:0][3:0]       have_reflected_q;
   logic [1:0][3:0]       to_push_q;
+  logic [1:0][3:0]       to_multiply_q;
+  logic [1:0][3:0]       have_current_q;
   logic [1:0][3:0]       incident_hit;
   logic [1:0][3:0]       reflected_hit;
 
@@ -60,38 +71,188 @@
     end
   end
 
+  // Product pipeline: one tap a cycle, once its wave out is in, lower
+  // context and tap first. The tap's conductance word (wave-store slot
+  // 48 + 4s + t of its context, s the switch set of the step) is read in
+  // the cycle of the pick, on port A if the issue, the host and the write
+  // buffer leave it idle, else on port B; with neither idle the tap waits.
+  // The word is in the port's capture register two cycles later, in the
+  // operand cycle, and goes into the tap's one conductance register for
+  // multiply 1.
+  logic [7:0]  multiplying;
+  logic        waiting;
+  logic        multiply;
+  logic        multiply_ctx;
+  logic [1:0]  multiply_tap;
+  logic        multiply_port;
+
+  always_comb begin
+    multiplying = '0;
+    waiting = 1'b0;
+    multiply_ctx = 1'b0;
+    multiply_tap = 2'd0;
+    for (int i = 0; i < 8; i++) begin
+      if (to_multiply_q[i / 4][i % 4] & ~waiting) begin
+        multiplying[i] = |port_idle;
+        waiting = 1'b1;
+        multiply_ctx = 1'(i / 4);
+        multiply_tap = 2'(i % 4);
+      end
+    end
+  end
+
+  assign multiply = waiting & (|port_idle);
+  assign multiply_port = ~port_idle[0];
+  assign side_read = {multiply & ~port_idle[0], multiply & port_idle[0]};
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      side_addr[p] = {multiply_ctx, 7'd48 + {2'b00, switch_set[multiply_ctx], multiply_tap}};
+    end
+  end
+
+  // The pick is registered twice, for the read's two cycles, so that the
+  // operand select and the difference come in the cycle that the word does
+  logic       picked_valid_q;
+  logic       picked_ctx_q;
+  logic [1:0] picked_tap_q;
+  logic       picked_port_q;
+  logic       operand_valid_q;
+  logic       operand_ctx_q;
+  logic [1:0] operand_tap_q;
+  logic       operand_port_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      picked_valid_q <= 1'b0;
+      operand_valid_q <= 1'b0;
+    end else begin
+      picked_valid_q <= multiply & ~step_begin[multiply_ctx];
+      operand_valid_q <= picked_valid_q & ~step_begin[picked_ctx_q];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    picked_ctx_q <= multiply_ctx;
+    picked_tap_q <= multiply_tap;
+    picked_port_q <= multiply_port;
+    operand_ctx_q <= picked_ctx_q;
+    operand_tap_q <= picked_tap_q;
+    operand_port_q <= picked_port_q;
+  end
+
+  // The conductance word, from the capture register of the port that read
+  // it, for multiply 1
+  logic [23:0] conductance_q;
+
+  always_ff @(posedge clk) begin
+    conductance_q <= side_rdata[operand_port_q];
+  end
+
+  // Difference a - b at 25 bits, the carry of a negated state included
+  logic [24:0] multiply_parts;
+  logic [24:0] difference;
+
+  assign multiply_parts = incident_q[operand_ctx_q][operand_tap_q];
+  assign difference = 25'(signed'(multiply_parts[23:0])) + ~25'(signed'(reflected_q[operand_ctx_q][operand_tap_q]))
+                    + 25'(multiply_parts[24]) + 25'd1;
+
+  // v = (a + b) / 2 at 25 bits, the carry of a negated state added in
+  logic [24:0] wave_sum;
+  logic        sum_write;
+
+  assign wave_sum = 25'(signed'(multiply_parts[23:0])) + 25'(signed'(reflected_q[operand_ctx_q][operand_tap_q]))
+                  + 25'(multiply_parts[24]);
+  assign sum_write = operand_valid_q & ~step_begin[operand_ctx_q];
+
+  // Taps in the multiplier, three stages to the limited current
+  logic        product_valid_q [1:3];
+  logic [2:0]  product_entry_q [1:3];
+  logic [1:0]  product_cancel;
+  logic [23:0] current;
+  logic        current_write;
+
+  probe_multiplier u_multiplier (
+    .clk          (clk),
+    .multiplicand (difference),
+    .multiplier   (conductance_q),
+    .current      (current)
+  );
+
+  always_comb begin
+    for (int s = 1; s <= 2; s++) begin
+      product_cancel[s - 1] = step_begin[product_entry_q[s][2]];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int s = 1; s <= 3; s++) begin
+        product_valid_q[s] <= 1'b0;
+      end
+    end else begin
+      product_valid_q[1] <= operand_valid_q & ~step_begin[operand_ctx_q];
+      for (int s = 2; s <= 3; s++) begin
+        product_valid_q[s] <= product_valid_q[s - 1] & ~product_cancel[s - 2];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    product_entry_q[1] <= {operand_ctx_q, operand_tap_q};
+    for (int s = 2; s <= 3; s++) begin
+      product_entry_q[s] <= product_entry_q[s - 1];
+    end
+  end
+
+  assign current_write = product_valid_q[3];
+
+  // The up sweep writes a tap's incident wave and the down sweep its wave out
+  // once in each step, in that order. When the tap's product starts, v
+  // replaces the incident wave, and when the product lands, i replaces the
+  // wave out.
   always_ff @(posedge clk) begin
     for (int k = 0; k < 2; k++) begin
       for (int t = 0; t < 4; t++) begin
         if (incident_hit[k][t]) begin
           incident_q[k][t] <= tap_config[k][t][4] ? {incident_carry2, incident_core2}
                                                   : {incident_carry1, incident_core1};
+        end else if (sum_write & ({operand_ctx_q, operand_tap_q} == 3'(4 * k + t))) begin
+          incident_q[k][t] <= {1'b0, wave_sum[24:1]};
         end
         if (reflected_hit[k][t]) begin
           reflected_q[k][t] <= tap_config[k][t][4] ? result_second : result_first;
+        end else if (current_write & (product_entry_q[3] == 3'(4 * k + t))) begin
+          reflected_q[k][t] <= current;
         end
       end
     end
   end
 
-  // Word to push: context 0 first, lower tap first
+  // Word to push: context 0 first, lower tap first. The first waits for
+  // its current, so that the words keep the order of the taps.
   logic [7:0] pushing;
   logic       push;
   logic       push_ctx;
   logic [1:0] push_tap;
   logic       full;
+  logic       found;
 
   always_comb begin
     pushing = '0;
     push = 1'b0;
+    found = 1'b0;
     push_ctx = 1'b0;
     push_tap = 2'd0;
     for (int i = 0; i < 8; i++) begin
-      if (to_push_q[i / 4][i % 4] & ~push & ~full) begin
-        pushing[i] = 1'b1;
-        push = 1'b1;
+      if (to_push_q[i / 4][i % 4] & ~found) begin
+        found = 1'b1;
         push_ctx = 1'(i / 4);
         push_tap = 2'(i % 4);
+        if (have_current_q[i / 4][i % 4] & ~full) begin
+          pushing[i] = 1'b1;
+          push = 1'b1;
+        end
       end
     end
   end
@@ -101,18 +262,31 @@
       have_incident_q <= '0;
       have_reflected_q <= '0;
       to_push_q <= '0;
+      to_multiply_q <= '0;
+      have_current_q <= '0;
     end else begin
       for (int k = 0; k < 2; k++) begin
         for (int t = 0; t < 4; t++) begin
           if (step_begin[k]) begin
             have_incident_q[k][t] <= 1'b0;
             have_reflected_q[k][t] <= 1'b0;
+            to_multiply_q[k][t] <= 1'b0;
+            have_current_q[k][t] <= 1'b0;
+          end else begin
+            if (multiplying[4 * k + t]) begin
+              to_multiply_q[k][t] <= 1'b0;
+            end
+            if (product_valid_q[3] & (product_entry_q[3] == 3'(4 * k + t))) begin
+              have_current_q[k][t] <= 1'b1;
+            end
           end
           if (incident_hit[k][t]) begin
             have_incident_q[k][t] <= 1'b1;
           end
           if (reflected_hit[k][t]) begin
             have_reflected_q[k][t] <= 1'b1;
+            to_multiply_q[k][t] <= 1'b1;
+            have_current_q[k][t] <= 1'b0;
           end
           if (step_end[k]) begin
             to_push_q[k][t] <= have_incident_q[k][t] & have_reflected_q[k][t];
@@ -124,7 +298,7 @@
     end
   end
 
-  // FIFO of words {context, tap, step, a, b}
+  // FIFO of words {context, tap, step, v, i}
   logic [DEPTH-1:0][60:0] fifo_q;
   logic [2:0]             head_q;
   logic [2:0]             tail_q;
@@ -150,16 +324,15 @@
     end
   end
 
-  // The carry of an inductor's negated state is added on the way in
-  logic [24:0] incident_parts;
-  logic [23:0] incident_wave;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [24:0] pushed_sum;
+  /* verilator lint_on UNUSEDSIGNAL */
 
-  assign incident_parts = incident_q[push_ctx][push_tap];
-  assign incident_wave = incident_parts[23:0] + 24'(incident_parts[24]);
+  assign pushed_sum = incident_q[push_ctx][push_tap];
 
   always_ff @(posedge clk) begin
     if (push) begin
-      fifo_q[tail_q] <= {push_ctx, push_tap, step_tag[push_ctx], incident_wave,
+      fifo_q[tail_q] <= {push_ctx, push_tap, step_tag[push_ctx], pushed_sum[23:0],
                          reflected_q[push_ctx][push_tap]};
     end
   end
diff -ruN a/rtl/wave_store.sv b/rtl/wave_store.sv
--- a/rtl/wave_store.sv
+++ b/rtl/wave_store.sv
@@ -36,7 +36,13 @@
   input  logic [7:0]      host_addr,
   input  logic [23:0]     host_wdata,
   output logic            host_done,
-  output logic [31:0]     host_rdata
+  output logic [31:0]     host_rdata,
+
+  // conductance reads in idle port cycles, data two cycles later
+  output logic [1:0]       port_idle,
+  input  logic [1:0]       side_read,
+  input  logic [1:0][7:0]  side_addr,
+  output logic [1:0][23:0] side_rdata
 );
 
   localparam int ENTRIES = POOL_ENTRIES + 2;
@@ -135,7 +141,7 @@
     end
   end
 
-  // Macro ports: host, else read, else the staged write
+  // Macro ports: host, else read, else the staged write, else a side read
   logic [1:0] port_free;
   // bits 31:24 hold copies of the sign and are not read
   /* verilator lint_off UNUSEDSIGNAL */
@@ -148,18 +154,23 @@
   logic [31:0] a_wdata;
   logic        b_enable;
   logic        b_write;
+  logic [7:0]  a_spare_addr;
+  logic [7:0]  b_spare_addr;
 
   assign port_free = ~read_q & {2{~host_own_q}};
   assign written = stage_valid_q & port_free;
   assign written_ctx = {stage_addr_q[1][7], stage_addr_q[0][7]};
+  assign port_idle = port_free & ~stage_valid_q;
 
-  assign a_enable = host_own_q | read_q[0] | stage_valid_q[0];
-  assign a_write = host_own_q ? host_write : ~read_q[0];
-  assign a_addr = host_own_q ? host_addr : (read_q[0] ? read_addr_q[0] : stage_addr_q[0]);
+  assign a_enable = host_own_q | read_q[0] | stage_valid_q[0] | side_read[0];
+  assign a_write = host_own_q ? host_write : (~read_q[0] & stage_valid_q[0]);
+  assign a_addr = host_own_q ? host_addr : (read_q[0] ? read_addr_q[0] : a_spare_addr);
   assign a_wdata = host_own_q ? {{8{host_wdata[23]}}, host_wdata}
                               : {{8{stage_data_q[0][23]}}, stage_data_q[0]};
-  assign b_enable = ~host_own_q & (read_q[1] | stage_valid_q[1]);
-  assign b_write = ~read_q[1];
+  assign b_enable = ~host_own_q & (read_q[1] | stage_valid_q[1] | side_read[1]);
+  assign b_write = ~read_q[1] & stage_valid_q[1];
+  assign a_spare_addr = stage_valid_q[0] ? stage_addr_q[0] : side_addr[0];
+  assign b_spare_addr = stage_valid_q[1] ? stage_addr_q[1] : side_addr[1];
 
   sram_2p_256x32 u_sram (
     .clk      (clk),
@@ -170,7 +181,7 @@
     .a_rdata  (a_rdata),
     .b_enable (b_enable),
     .b_write  (b_write),
-    .b_addr   (read_q[1] ? read_addr_q[1] : stage_addr_q[1]),
+    .b_addr   (read_q[1] ? read_addr_q[1] : b_spare_addr),
     .b_wdata  ({{8{stage_data_q[1][23]}}, stage_data_q[1]}),
     .b_rdata  (b_rdata)
   );
@@ -178,6 +189,7 @@
   assign operand_x = forward_x_q[3] ? forward_x_data_q[3] : a_rdata[23:0];
   assign operand_y = forward_y_q[3] ? forward_y_data_q[3] : b_rdata[23:0];
   assign host_rdata = {{8{a_rdata[23]}}, a_rdata[23:0]};
+  assign side_rdata = {b_rdata[23:0], a_rdata[23:0]};
 
   // Staging refill from the two lowest-numbered pool entries
   logic [1:0]              refill;
