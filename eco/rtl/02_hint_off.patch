B0 change (b): CONTROL bit 1 turns the cache hint off

CONTROL bit 1 becomes read/write, resets to 0 with rst_n like the enable bit and reads back at
bit 1. While it is set, mesh_wrreq_hint is 0 on every write, completion records included, from
the second cycle after the write that sets it: the bit reaches the write port through one
register stage. A write that starts in the cycle after the CONTROL write may keep its hint, and
the same holds when the bit is cleared. The register write itself takes longer than that to be
acknowledged on the register port, so software sees the bit take effect with its write.

The new register is u_register_block.control_hint_off, one flop, for the SDFHx1 of a spare
cluster near the register block on an ungated clock leaf. SDFHx1 has only the inverted output,
which feeds the hint gate as it is. The register block lies at the west end of the strip and
the write port under u_engine1 and u_engine2, about 370 um apart, and the spare inverters that
carry the bit are x1 cells: in the first respin, a chain of them took 930 ps at SS, more than
the 833 ps cycle. The stage control_hint_off_stage, the SDFHx1 of a spare cluster halfway, cuts
the distance in two. The spare gates are four for the flop's next state
(control_write ? reg_wdata[1] : control_hint_off & rst_n), two for the read-back and two for the
hint, 8 in all, and the inverters that carry the bit.

Hunks
  dma_register_block.sv
    1  new output control_hint_off
    2  the comment on the unused bit 1 goes
    3  control_hint_off resets to 0 and loads reg_wdata[1] on the kept strobe control_write
    4  read-back: select_control & control_hint_off is ORed into read_value[1]
  dma_top.sv
    1  new nets control_hint_off and control_hint_off_stage
    2  control_hint_off_stage into the write arbiter as hint_off
    3  control_hint_off out of the register block, and the stage control_hint_off_stage, which
       takes it on every clock and needs no reset: it follows the bit, which reset holds at 0
  dma_write_arbiter.sv
    1  a line on B0 in the header comment
    2  new input hint_off
    3  the kept net wrreq_hint_next is ANDed with ~hint_off at the D input of mesh_wrreq_hint.
       The net lies after the skid select and the record's hint term, so skid beats and records
       are covered. A beat already held in the output register keeps its hint.

--- a/rtl/top/dma_register_block.sv
+++ b/rtl/top/dma_register_block.sv
@@ -26,7 +26,8 @@
 
   // Configuration
   output logic             cfg_enable,
-  output logic [7:0]       cfg_wq_enable
+  output logic [7:0]       cfg_wq_enable,
+  output logic             control_hint_off
 );
 
   logic            request_seen;
@@ -71,7 +72,7 @@
     end
   end
 
-  // Writes. CONTROL bit 1 has a strobe and a data bit but no flop.
+  // Writes
   assign control_write = access & reg_we & select_control;
   assign wq_enable_write = access & reg_we & select_wq_enable;
 
@@ -79,9 +80,11 @@
     if (!rst_n) begin
       cfg_enable <= 1'b0;
       cfg_wq_enable <= '0;
+      control_hint_off <= 1'b0;
     end else begin
       if (control_write) begin
         cfg_enable <= reg_wdata[0];
+        control_hint_off <= reg_wdata[1];
       end
       if (wq_enable_write) begin
         cfg_wq_enable <= reg_wdata[7:0];
@@ -111,7 +114,7 @@
   // Read data, an AND-OR over the registers for every bit
   always_comb begin
     read_value = ({32{select_id}} & BLOCK_ID)
-               | ({32{select_control}} & {31'b0, cfg_enable})
+               | ({32{select_control}} & {30'b0, control_hint_off, cfg_enable})
                | ({32{select_wq_enable}} & {24'b0, cfg_wq_enable})
                | ({32{select_status}} & status_value)
                | ({32{select_retry_count}} & {16'b0, fe_retry_count});
--- a/rtl/top/dma_top.sv
+++ b/rtl/top/dma_top.sv
@@ -151,6 +151,8 @@
   // Registers
   logic              cfg_enable;
   logic [7:0]        cfg_wq_enable;
+  logic              control_hint_off;
+  logic              control_hint_off_stage;
   logic [39:0]       fe_wq_occupancy;
   logic [15:0]       fe_retry_count;
   logic              request_level;
@@ -497,6 +499,7 @@
     .record_line(record_line),
     .record_grant(record_grant),
     .record_queue_full(record_queue_full),
+    .hint_off(control_hint_off_stage),
     .lend_next(lend_next),
     .merged_data(merged_data),
     .merged_last(merged_last),
@@ -571,9 +574,17 @@
     .fe_wq_occupancy(fe_wq_occupancy),
     .fe_retry_count(fe_retry_count),
     .cfg_enable(cfg_enable),
-    .cfg_wq_enable(cfg_wq_enable)
+    .cfg_wq_enable(cfg_wq_enable),
+    .control_hint_off(control_hint_off)
   );
 
+  // The hint-off bit runs from the register block to the write port through one register stage,
+  // since the spare cells that carry it across the strip are too slow for it to arrive in the cycle
+  // that it is written. Writes that start in the cycle after a CONTROL write may keep their hint.
+  always_ff @(posedge clk) begin
+    control_hint_off_stage <= control_hint_off;
+  end
+
   dma_register_bridge u_register_bridge (
     .regclk(regclk),
     .regrst_n(regrst_n),
--- a/rtl/top/dma_write_arbiter.sv
+++ b/rtl/top/dma_write_arbiter.sv
@@ -6,6 +6,7 @@
 // west and engines 3 and 2 from the east, which meet under the mesh pins. A wr_nodata beat is granted in order but goes nowhere,
 // and a wr_internal beat is sent to the front end through a lent cycle of the read-completion register.
 // From revision B0 a full record queue masks the engine requests, so that the waiting record is granted.
+// Also from B0, CONTROL bit 1 clears the cache hint of every beat.
 module dma_write_arbiter (
   input  logic              clk,
   input  logic              rst_n,
@@ -35,6 +36,9 @@
   output logic              record_grant,
   input  logic              record_queue_full,
 
+  // Cache hint off, CONTROL bit 1
+  input  logic              hint_off,
+
   // Internal beat toward the read-completion register
   output logic              lend_next,
   output logic [511:0]      merged_data,
@@ -227,12 +231,14 @@
 
   assign wrreq_hint_next = skid_valid ? skid_hint : merged_hint;
 
+  // The hint is cleared as a beat enters the output register, after the skid select, so records and
+  // skid beats are covered. A beat already held in the register keeps its hint.
   always_ff @(posedge port_clk) begin
     port_addr <= skid_valid ? skid_addr : merged_addr;
     mesh_wrreq_data <= skid_valid ? skid_data : merged_data;
     mesh_wrreq_be <= skid_valid ? skid_be : merged_be;
     mesh_wrreq_pasid <= skid_valid ? skid_pasid : merged_pasid;
-    mesh_wrreq_hint <= wrreq_hint_next;
+    mesh_wrreq_hint <= wrreq_hint_next & ~hint_off;
   end
 
   always_ff @(posedge skid_clk) begin
