--- a/rtl/kanjira_lap.sv
+++ b/rtl/kanjira_lap.sv
@@ -1,5 +1,6 @@
 module kanjira_lap #(
-  parameter int STREAM_SLOTS = 12
+  parameter int STREAM_SLOTS = 12,
+  parameter int FILL_AGE_GRANT = 1
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -298,7 +299,8 @@
 
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     lap_bank #(
-      .BANK (bank)
+      .BANK           (bank),
+      .FILL_AGE_GRANT (FILL_AGE_GRANT)
     ) u_bank (
       .clk              (clk),
       .rst              (rst),
--- a/rtl/lap_bank.sv
+++ b/rtl/lap_bank.sv
@@ -1,5 +1,6 @@
 module lap_bank #(
-  parameter int BANK = 0
+  parameter int BANK = 0,
+  parameter int FILL_AGE_GRANT = 1
 ) (
   input  logic         clk,
   input  logic         rst,
@@ -55,6 +56,7 @@
   logic [3:0]       poison_hit;
   logic [3:0][2:0]  waited;
   logic [3:0]       late;
+  logic [3:0]       ripe;
   logic [3:0][34:0] entry_tag;
   logic [3:0][63:0] entry_data;
   logic [3:0]       fill_pick;
@@ -73,6 +75,8 @@
 
   // grant, the only block that the functional ECO rewrites
   logic [1:0] turn;
+  logic       fill_aged;
+  logic [2:0] contend;
   logic [2:0] grant;
   logic       fill_write;
   logic [3:0] write_entry;
@@ -85,16 +89,26 @@
     end
   end
 
+  // an aged entry takes the bank, so no probe contends for it
+  // the mask goes on the port valid ahead of the valid read, to keep the late path to the macro pins as in the base
+  assign fill_aged = FILL_AGE_GRANT != 0 && |(loaded & late);
+
+  always_comb begin
+    for (int pipe = 0; pipe < 3; pipe++) begin
+      contend[pipe] = (prq_valid[pipe] & ~fill_aged) & valid[prq_row[pipe*7 +: 7]];
+    end
+  end
+
   // priority from pipe turn upwards, mod 3
   always_comb begin
     case (turn)
-      2'd1: grant = {request[2] & ~request[1], request[1], request[0] & ~request[1] & ~request[2]};
-      2'd2: grant = {request[2], request[1] & ~request[2] & ~request[0], request[0] & ~request[2]};
-      default: grant = {request[2] & ~request[0] & ~request[1], request[1] & ~request[0], request[0]};
+      2'd1: grant = {contend[2] & ~contend[1], contend[1], contend[0] & ~contend[1] & ~contend[2]};
+      2'd2: grant = {contend[2], contend[1] & ~contend[2] & ~contend[0], contend[0] & ~contend[2]};
+      default: grant = {contend[2] & ~contend[0] & ~contend[1], contend[1] & ~contend[0], contend[0]};
     endcase
 
-    // the held candidate is written only in an idle bank
-    fill_write = |fill_pick & ~|request;
+    // the held candidate, which is the aged entry when there is one, is written whenever no probe contends
+    fill_write = |fill_pick & ~|contend;
   end
 
   assign write_entry = fill_pick & {4{fill_write}};
@@ -109,8 +123,8 @@
   always_comb begin
     held = loaded | fill_load;
     drained = (loaded & ~fill_pick) | fill_load;
-    held_pick = lowest(held);
-    drained_pick = lowest(drained);
+    held_pick = |ripe ? ripe : lowest(held);
+    drained_pick = |(ripe & ~fill_pick) ? ripe & ~fill_pick : lowest(drained);
   end
 
   always_ff @(posedge clk) begin
@@ -363,6 +377,11 @@
 
     assign poison_hit[entry] = poison;
     assign late[entry] = waited[entry][2];
+
+    // an entry that has waited three cycles is held next, so that it is written in the cycle in which it ages
+    // at most one entry is ripe and bits 1:0 suffice, because a bank loads one return a cycle and no returned entry
+    // waits past four
+    assign ripe[entry] = FILL_AGE_GRANT != 0 && loaded[entry] && waited[entry][1] && waited[entry][0];
   end
 
   assign entry_busy = busy;
