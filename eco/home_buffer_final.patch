home_buffer_final: the gather takes the newest queued write to its slot at the grant instead of waiting for it (make final-rtl)

--- a/rtl/hb_bank.sv
+++ b/rtl/hb_bank.sv
@@ -1,6 +1,7 @@
 // Position bank: one-cycle grant, SRAM, ID check and bank output register.
 // Each cycle the bank serves one access in the order sweep, stream-out read, write-queue head, gathers.
-// Among the port heads that target this bank and have no queued write, the oldest term is granted.
+// Among the port heads that target this bank, the oldest term is granted, whether or not its slot
+// has a queued write.
 // The age order of the heads comes precomputed from a register, so the grant is one AND-OR.
 // The read word is registered every cycle, so its register follows the SRAM output one cycle later.
 module hb_bank
--- a/rtl/hb_crossbar.sv
+++ b/rtl/hb_crossbar.sv
@@ -1,6 +1,8 @@
 // Four-port crossbar from the bank output registers into the port registers.
 // The bank select of each port is decoded one-hot a cycle ahead, from the grant, so that the
 // port register sees only an AND-OR of eight registered words.
+// A read forwarded from the write queue brings its word and ID check along from the grant, and at
+// the port register that word takes the place of the SRAM word.
 module hb_crossbar
   import hb_pkg::*;
 #(
@@ -12,6 +14,9 @@
   input  logic [PORTS-1:0]   grant,
   input  logic [2:0]         grant_bank [PORTS],
   input  logic [ENTRY_W-1:0] grant_entry [PORTS],
+  input  logic [PORTS-1:0]   grant_forward,
+  input  logic [ATOM_W-1:0]  grant_forward_atom [PORTS],
+  input  logic [PORTS-1:0]   grant_forward_ok,
 
   input  logic [ATOM_W-1:0]  bank_atom [BANKS],
   input  logic [BANKS-1:0]   bank_id_ok,
@@ -28,30 +33,44 @@
   logic [BANKS-1:0]   select [PORTS];
   logic [ENTRY_W-1:0] select_entry [PORTS];
   logic [ATOM_W-1:0]  crossbar_atom [PORTS];
+  logic [PORTS-1:0]   read_forward;
+  logic [PORTS-1:0]   read_forward_ok;
+  logic [ATOM_W-1:0]  read_forward_atom [PORTS];
+  logic [PORTS-1:0]   select_forward;
+  logic [PORTS-1:0]   select_forward_ok;
+  logic [ATOM_W-1:0]  select_forward_atom [PORTS];
 
   // grant
   always_ff @(posedge clk) begin
     if (reset) begin
       read_valid <= '0;
+      read_forward <= '0;
     end else begin
       read_valid <= grant;
+      read_forward <= grant & grant_forward;
     end
   end
 
+  // The queued word is captured at the grant, because its queue entry can be retired and refilled in
+  // the next cycle. The registers load every cycle, so only the forward flag waits for the grant.
   always_ff @(posedge clk) begin
     for (int k = 0; k < PORTS; k++) begin
       read_bank[k] <= grant_bank[k];
       read_entry[k] <= grant_entry[k];
+      read_forward_atom[k] <= grant_forward_atom[k];
+      read_forward_ok[k] <= grant_forward_ok[k];
     end
   end
 
-  // one-hot bank select
+  // one-hot bank select, cleared for a forwarded read
   always_ff @(posedge clk) begin
     for (int k = 0; k < PORTS; k++) begin
       if (reset) begin
         select[k] <= '0;
+        select_forward[k] <= 1'b0;
       end else begin
-        select[k] <= read_valid[k] ? (BANKS'(1) << read_bank[k]) : '0;
+        select[k] <= (read_valid[k] && !read_forward[k]) ? (BANKS'(1) << read_bank[k]) : '0;
+        select_forward[k] <= read_forward[k];
       end
     end
   end
@@ -59,13 +78,16 @@
   always_ff @(posedge clk) begin
     for (int k = 0; k < PORTS; k++) begin
       select_entry[k] <= read_entry[k];
+      select_forward_atom[k] <= read_forward_atom[k];
+      select_forward_ok[k] <= read_forward_ok[k];
     end
   end
 
-  // port registers
+  // Port registers. The forward select is a ninth leg of the one-hot AND-OR rather than a mux behind
+  // it, which works because the bank selects are clear for a forwarded read.
   always_comb begin
     for (int k = 0; k < PORTS; k++) begin
-      crossbar_atom[k] = '0;
+      crossbar_atom[k] = {ATOM_W{select_forward[k]}} & select_forward_atom[k];
       for (int b = 0; b < BANKS; b++) begin
         crossbar_atom[k] = crossbar_atom[k] | ({ATOM_W{select[k][b]}} & bank_atom[b]);
       end
@@ -77,9 +99,9 @@
       if (reset) begin
         port_valid[k] <= 1'b0;
       end else begin
-        port_valid[k] <= (select[k] != '0);
+        port_valid[k] <= (select[k] != '0) || select_forward[k];
       end
-      port_ok[k] <= ((select[k] & bank_id_ok) != '0);
+      port_ok[k] <= ((select[k] & bank_id_ok) != '0) || (select_forward[k] && select_forward_ok[k]);
     end
   end
 
--- a/rtl/hb_gather.sv
+++ b/rtl/hb_gather.sv
@@ -2,6 +2,8 @@
 // tuple and passes it through the midpoint filter. Port k queues atom k of every term in order,
 // each bank grants one access a cycle to the oldest term among the port heads, and the crossbar
 // brings each read word to its port.
+// A head whose slot has a queued write is granted all the same. It takes the newest such write,
+// which is checked and captured at the grant and replaces the SRAM word at the crossbar.
 // The banks also serve the reset sweep, the write queue of the rehome unit and stream-out reads.
 module hb_gather
   import hb_pkg::*;
@@ -66,9 +68,13 @@
   logic [ENTRY_W-1:0] head_entry [PORTS];
   logic [BANK_W-1:0]  head_bank [PORTS];
   logic [ROW_W-1:0]   head_row [PORTS];
-  logic [PORTS-1:0]   head_blocked;
   logic [PORTS-1:0]   port_grant;
 
+  // forwarding from the write queue
+  logic [PORTS-1:0]   head_forward;
+  logic [ATOM_W-1:0]  forward_atom [PORTS];
+  logic [PORTS-1:0]   forward_id_ok;
+
   // age order
   logic [SEQUENCE_W-1:0] push_sequence;
   logic [SEQUENCE_W-1:0] head_sequence [PORTS];
@@ -123,6 +129,7 @@
   // request queues
   for (genvar k = 0; k < PORTS; k++) begin : gen_port
     logic [WQ_DEPTH-1:0] write_match;
+    logic [WORD_W-1:0]   newest_word;
 
     hb_gather_queue #(
       .DEPTH(QUEUE_DEPTH),
@@ -150,12 +157,27 @@
     assign head_bank[k] = head_slot[k][BANK_W-1:0];
     assign head_row[k] = head_slot[k][SLOT_W-1:BANK_W];
 
-    // a head that matches a queued write waits until the write is done
+    // Newest queued write to the head's slot. Entry 0 is the oldest, so a later match wins. A write
+    // pushed in the cycle of the grant is not in the queue yet and counts as after the gather.
     for (genvar e = 0; e < WQ_DEPTH; e++) begin : gen_match
       assign write_match[e] = wq_valid[e] && (wq_slot[e] == head_slot[k]);
     end
 
-    assign head_blocked[k] = (write_match != '0);
+    always_comb begin
+      newest_word = '0;
+      for (int e = 0; e < WQ_DEPTH; e++) begin
+        if (write_match[e]) begin
+          newest_word = wq_word[e];
+        end
+      end
+    end
+
+    // same ID and valid check as the bank makes on a word it reads
+    assign head_forward[k] = (write_match != '0);
+    assign forward_id_ok[k] = newest_word[WORD_VALID]
+                              && (newest_word[WORD_ID_LSB +: ID_W] == head_id[k]);
+    assign forward_atom[k] = {newest_word[WORD_TYPE_LSB +: TYPE_W], newest_word[POS_W-1:0]};
+
     assign head_load[k] = !head_valid[k] || port_grant[k];
   end
 
@@ -165,7 +187,7 @@
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       for (int k = 0; k < PORTS; k++) begin
-        bank_request[b][k] = head_valid[k] && !head_blocked[k] && (head_bank[k] == BANK_W'(b));
+        bank_request[b][k] = head_valid[k] && (head_bank[k] == BANK_W'(b));
       end
     end
   end
@@ -307,6 +329,9 @@
     .grant(port_grant),
     .grant_bank(head_bank),
     .grant_entry(head_entry),
+    .grant_forward(head_forward),
+    .grant_forward_atom(forward_atom),
+    .grant_forward_ok(forward_id_ok),
     .bank_atom(bank_atom),
     .bank_id_ok(bank_id_ok),
     .port_valid(port_valid),
