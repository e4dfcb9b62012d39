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
@@ -73,6 +74,8 @@
 
   // grant, the only block that the functional ECO rewrites
   logic [1:0] turn;
+  logic [2:0] turn_grant;
+  logic       fill_aged;
   logic [2:0] grant;
   logic       fill_write;
   logic [3:0] write_entry;
@@ -88,15 +91,19 @@
   // priority from pipe turn upwards, mod 3
   always_comb begin
     case (turn)
-      2'd1: grant = {request[2] & ~request[1], request[1], request[0] & ~request[1] & ~request[2]};
-      2'd2: grant = {request[2], request[1] & ~request[2] & ~request[0], request[0] & ~request[2]};
-      default: grant = {request[2] & ~request[0] & ~request[1], request[1] & ~request[0], request[0]};
+      2'd1: turn_grant = {request[2] & ~request[1], request[1], request[0] & ~request[1] & ~request[2]};
+      2'd2: turn_grant = {request[2], request[1] & ~request[2] & ~request[0], request[0] & ~request[2]};
+      default: turn_grant = {request[2] & ~request[0] & ~request[1], request[1] & ~request[0], request[0]};
     endcase
-
-    // the held candidate is written only in an idle bank
-    fill_write = |fill_pick & ~|request;
   end
 
+  // while any returned entry has waited four cycles, the held candidate takes the bank and every probe loses it
+  assign fill_aged = FILL_AGE_GRANT != 0 && |(loaded & late);
+  assign grant = turn_grant & ~{3{fill_aged}};
+
+  // otherwise the held candidate is written only in an idle bank
+  assign fill_write = |fill_pick & (fill_aged | ~|request);
+
   assign write_entry = fill_pick & {4{fill_write}};
 
   // next fill candidate
