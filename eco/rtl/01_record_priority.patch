B0 change (a): record priority at the write port

Once four or more completion records are pending and the head record is waiting, the four engine
requests into the write arbiter are masked, so the record takes the next grant of the port. A
forced grant leaves the round-robin pointer where it was. A record counts as waiting only outside
its own grant cycle: it cannot be granted twice in a row, and masking the engines in that cycle
would leave the port idle and stretch the engines' wait.

Each change sits on a net that A0 keeps for it, so that the layout can make it from the top's
spare cells; the specification's section on spare cells lists the 16 gates that the layout uses.

Hunks
  dma_completion_writer.sv
    1  new output record_queue_full
    2  record_queue_full is bit 2 of the register record_pending_count. The count never exceeds
       the four slots, so bit 2 means four records pending, and the head record is then waiting.
  dma_top.sv
    1  new net record_queue_full
    2  record_queue_full into the write arbiter
    3  record_queue_full out of the completion writer
  dma_write_arbiter.sv
    1  a line on B0 in the header comment
    2  new input record_queue_full
    3  new net record_forced
    4  record_forced = record_queue_full & ~record_grant. The kept nets engine0_write_request to
       engine3_write_request are each ANDed with ~record_forced on their way into both picks and
       the pointer's update, and keep their A0 function themselves.
    5  the kept net write_pointer_update is ANDed with ~record_forced at the pointer's load

--- a/rtl/top/dma_completion_writer.sv
+++ b/rtl/top/dma_completion_writer.sv
@@ -57,7 +57,8 @@
   output logic              record_high_half,
   output logic [19:0]       record_pasid,
   output logic [255:0]      record_line,
-  input  logic              record_grant
+  input  logic              record_grant,
+  output logic              record_queue_full
 );
 
   localparam int RECORD_SLOTS = 4;
@@ -273,6 +274,9 @@
   assign record_pasid = queue[0].pasid;
   assign record_line = {96'b0, queue[0].crc, queue[0].fault_addr, queue[0].bytes, 16'b0, queue[0].result, queue[0].status};
 
+  // Four or more records pending, which is a full queue
+  assign record_queue_full = record_pending_count[2];
+
 `ifndef SYNTHESIS
   // Post-reset checks
   // These invariants hold only once a reset has reached the flops. The staged reset reads as released
--- a/rtl/top/dma_top.sv
+++ b/rtl/top/dma_top.sv
@@ -140,6 +140,7 @@
   logic [19:0]       record_pasid;
   logic [255:0]      record_line;
   logic              record_grant;
+  logic              record_queue_full;
 
   // Internal beats
   logic              lend_next;
@@ -495,6 +496,7 @@
     .record_pasid(record_pasid),
     .record_line(record_line),
     .record_grant(record_grant),
+    .record_queue_full(record_queue_full),
     .lend_next(lend_next),
     .merged_data(merged_data),
     .merged_last(merged_last),
@@ -548,7 +550,8 @@
     .record_high_half(record_high_half),
     .record_pasid(record_pasid),
     .record_line(record_line),
-    .record_grant(record_grant)
+    .record_grant(record_grant),
+    .record_queue_full(record_queue_full)
   );
 
   // Register port
--- a/rtl/top/dma_write_arbiter.sv
+++ b/rtl/top/dma_write_arbiter.sv
@@ -5,6 +5,7 @@
 // registered data into a two-entry output buffer. The merge runs in two chains, engines 0 and 1 from the
 // west and engines 3 and 2 from the east, which meet under the mesh pins. A wr_nodata beat is granted in order but goes nowhere,
 // and a wr_internal beat is sent to the front end through a lent cycle of the read-completion register.
+// From revision B0 a full record queue masks the engine requests, so that the waiting record is granted.
 module dma_write_arbiter (
   input  logic              clk,
   input  logic              rst_n,
@@ -32,6 +33,7 @@
   input  logic [19:0]       record_pasid,
   input  logic [255:0]      record_line,
   output logic              record_grant,
+  input  logic              record_queue_full,
 
   // Internal beat toward the read-completion register
   output logic              lend_next,
@@ -56,6 +58,7 @@
   (* keep *) logic         engine2_write_request;
   (* keep *) logic         engine3_write_request;
   logic         record_request;
+  logic         record_forced;
   logic [4:0]   request;
   logic [3:0]   off_port;
   logic [4:0]   after_last;
@@ -105,7 +108,13 @@
   assign engine2_write_request = wr_grant[2] ? wr_next_valid[2] : wr_valid[2] & ~marked_held[2];
   assign engine3_write_request = wr_grant[3] ? wr_next_valid[3] : wr_valid[3] & ~marked_held[3];
   assign record_request = record_waiting & ~record_grant;
-  assign request = {record_request, engine3_write_request, engine2_write_request, engine1_write_request, engine0_write_request};
+
+  // Record priority. A full queue masks the engine requests after the kept request nets, so the
+  // waiting record is the only request. The record granted in this cycle cannot be granted again,
+  // so it does not mask the engines, which would waste the cycle.
+  assign record_forced = record_queue_full & ~record_grant;
+  assign request = {record_request, {4{~record_forced}} & {engine3_write_request, engine2_write_request,
+                                                           engine1_write_request, engine0_write_request}};
 
   // Beats that never use the write port. A source granted again asks for a plain port write.
   assign off_port = (wr_nodata | wr_internal) & ~wr_grant;
@@ -156,7 +165,8 @@
       record_grant_low <= grant_next[4] & ~record_high_half;
       record_grant_high <= grant_next[4] & record_high_half;
       push <= |(grant_next & {1'b1, ~off_port});
-      if (write_pointer_update) begin
+      // A forced grant leaves the pointer, so the engines keep their turns
+      if (write_pointer_update & ~record_forced) begin
         after_last <= port_room ? after_any : after_off_port;
       end
     end
