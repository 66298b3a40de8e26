B0 testbench: record priority, the hint-off bit and the A0 runs on B0

The bench keeps its A0 runs and adds three of its own. The scoreboard learns CONTROL bit 1: a
descriptor takes the setting in force when it moves, and one that moves while a CONTROL write is
open, or runs across it, may have writes with either hint. configure() keeps the bit, a clk-domain
reset clears it, and the errors run reads CONTROL back as 3 after writing all ones and then clears
bit 1, so that every A0 run goes on with the bit clear.

  test=b0_priority    With the port closed, a copy fills the output stage, then 3, 4 or 5 error
                      records and a copy in every other engine slot wait. When the port opens, at 4
                      and 5 the record takes the first grant and at 5 two of the first five, at 3
                      the first five grants go to five writers, and at every count the first four
                      engine grants go round from the engine ahead.
  test=b0_starvation  One engine streams 64-byte copies, the other three copy long buffers, and
                      front-end error records keep the record queue full. Engine waits are held
                      to 5 cycles and record waits to 4, the bounds of the specification (section
                      Waits with record priority), counted only where the pins show that the writer
                      had its next beat queued. Run with the stream on engine 0, then on engine 3.
  test=b0_hint        Read-back of bit 1 (0 after reset, 1 after writing 1, 0 after writing 0),
                      every write's hint with the bit set and clear, changes under traffic, and a
                      reset of each domain with a register access in the first cycle after it.

--- a/tb/dma_bench_pkg.sv
+++ b/tb/dma_bench_pkg.sv
@@ -106,6 +106,7 @@
     longint data_bytes = 0;
     int data_writes = 0;
     int records = 0;
+    int hints_cleared = 0;
 
     function void collect(expectation outcome, ref expectation all[$]);
       all.push_back(outcome);
@@ -276,11 +277,14 @@
                              owner.describe(), k, address + k, data[8*k +: 8], expected[8*k +: 8]);
         if (pasid != owner.pasid)
           return $sformatf("line %h of %s: PASID %h, expected %h", address, owner.describe(), pasid, owner.pasid);
-        if (hint != owner.hint)
-          return $sformatf("line %h of %s: hint %0d, expected %0d", address, owner.describe(), hint, owner.hint);
+        if (!owner.hint_free && hint != (owner.hint && !owner.hint_off))
+          return $sformatf("line %h of %s: hint %0d, expected %0d%s", address, owner.describe(), hint,
+                           owner.hint && !owner.hint_off, owner.hint_off ? " with the hint off" : "");
         if (owner.written.num() > 0 && (owner.descending ? address > owner.last_line : address < owner.last_line))
           return $sformatf("line %h of %s written after line %h, out of address order", address, owner.describe(),
                            owner.last_line);
+        if (!owner.hint_free && owner.hint_off && owner.hint)
+          hints_cleared++;
         owner.written[address] = now;
         owner.last_line = address;
         owner.writes_left--;
@@ -322,8 +326,10 @@
                          record_extra(data, slot[5]));
       if (pasid != owner.pasid)
         return $sformatf("record of %s: PASID %h, expected %h", owner.describe(), pasid, owner.pasid);
-      if (hint != 1'b1)
-        return $sformatf("record of %s: hint 0", owner.describe());
+      if (!owner.hint_free && hint != !owner.hint_off)
+        return $sformatf("record of %s: hint %0d, expected %0d", owner.describe(), hint, !owner.hint_off);
+      if (!owner.hint_free && owner.hint_off)
+        hints_cleared++;
       owner.record_seen = 1;
       last_record_at = now;
       records++;
--- a/tb/dma_model_pkg.sv
+++ b/tb/dma_model_pkg.sv
@@ -167,6 +167,9 @@
     bit [23:0] flags;
     bit [19:0] pasid;
     bit hint;
+    // Revision B0: the hint-off setting when the descriptor moved, or either while it changed
+    bit hint_off = 0;
+    bit hint_free = 0;
 
     byte unsigned status;
     byte unsigned result = 0;
--- a/tb/dma_tb.sv
+++ b/tb/dma_tb.sv
@@ -549,6 +549,7 @@
 
     if (sub_valid && sub_ready === 1'b1) begin
       current_submission.accepted_at = cycle;
+      mark_hint(current_submission.outcome, hint_changing);
       problem = board.add(current_submission.outcome);
       if (problem != "")
         bench_fail(problem);
@@ -725,7 +726,7 @@
 
   task automatic configure(bit enable, bit [7:0] queues);
     config_settled = 0;
-    reg_write(REG_CONTROL, {31'd0, enable});
+    reg_write(REG_CONTROL, {30'd0, hint_setting, enable});
     reg_write(REG_WQ_ENABLE, {24'd0, queues});
     known_enable = enable;
     known_queues = queues;
@@ -814,6 +815,8 @@
   endfunction
 
   function automatic void note_write(expectation owner, bit is_record, address_t address);
+    note_grant(owner, is_record);
+    note_wait(owner, is_record, address);
     if (!arbiter_watch)
       return;
     if (is_record) begin
@@ -1196,6 +1199,9 @@
     rst_n = 0;
     clk_asserted_at = cycle;
     board.lose_all(cycle + 9);
+    hint_setting = 0;
+    foreach (board.active[index])
+      mark_hint(board.active[index], 1);
     foreach (pending_completions[index])
       pending_completions[index].stale = 1;
     if (presenting)
@@ -1933,7 +1939,8 @@
     reg_write(REG_ID, 32'd0);
     reg_expect(REG_ID, BLOCK_ID);
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(REG_CONTROL, 32'h0000_0001);
+    reg_expect(REG_CONTROL, 32'h0000_0003);
+    reg_write(REG_CONTROL, 32'h0000_0001);
     reg_write(REG_WQ_ENABLE, 32'hFFFF_FFFF);
     reg_expect(REG_WQ_ENABLE, 32'h0000_00FF);
     reg_expect(REG_STATUS, 32'h0000_0001);
@@ -2160,6 +2167,574 @@
       bench_fail($sformatf("only %0d read grants were checked for their order", read_order_checked));
   endtask
 
+  // Revision B0: record priority at the write port and the hint-off bit of CONTROL
+  localparam int RECORD_WRITER = 4;
+  localparam int ENGINE_WAIT_LIMIT = 5;
+  localparam int RECORD_WAIT_LIMIT = 4;
+  localparam int QUEUED_MARGIN = 32;
+
+  bit hint_setting = 0;
+  bit hint_changing = 0;
+
+  // The hint rule of a descriptor is fixed when it moves. One that moves while a CONTROL write is
+  // open may see either setting.
+  function automatic void mark_hint(expectation outcome, bit free);
+    expectation all[$];
+    board.collect(outcome, all);
+    foreach (all[index]) begin
+      all[index].hint_off = hint_setting;
+      all[index].hint_free = all[index].hint_free || free;
+    end
+  endfunction
+
+  // Writes of work that runs while the bit changes may carry either hint
+  task automatic set_hint_off(bit value);
+    hint_changing = 1;
+    foreach (board.active[index])
+      mark_hint(board.active[index], 1);
+    reg_write(REG_CONTROL, {30'd0, value, known_enable});
+    hint_setting = value;
+    hint_changing = 0;
+  endtask
+
+  // Writers in the order their beats reach the port, while a window is open
+  bit grant_watch = 0;
+  int grant_order[$];
+
+  function automatic string writer_name(int writer);
+    return writer == RECORD_WRITER ? "the record" : $sformatf("engine %0d", writer);
+  endfunction
+
+  function automatic void note_grant(expectation owner, bit is_record);
+    if (grant_watch)
+      grant_order.push_back(is_record ? RECORD_WRITER : owner.engine);
+  endfunction
+
+  task automatic wait_engines_known(expectation items[$], int limit = 3000);
+    longint start = cycle;
+    bit known;
+    do begin
+      @(posedge clk);
+      known = 1;
+      foreach (items[index])
+        known &= items[index].engine >= 0;
+      if (cycle - start > limit)
+        bench_fail("copies were not taken by the engines");
+    end while (!known);
+  endtask
+
+  function automatic line_t error_descriptor();
+    return make_descriptor(8'h02, FLAG_CRAV, any_pasid(), records.take(), 0, 0, 64);
+  endfunction
+
+  // One phase of the priority run. With the port closed, a copy fills the port's output stage, then
+  // the records and a copy in every other engine slot wait behind it. The writers' order after the
+  // port opens shows the rule.
+  task automatic priority_phase(int pending);
+    expectation first_copy;
+    expectation copies[$];
+    int reading[4];
+    longint start;
+
+    wait_idle();
+    write_ready_percent = 0;
+    repeat (4)
+      @(posedge clk);
+    first_copy = submit(copy_descriptor(buffers.take(16384, 0), buffers.take(16384, 0), 16384, record_flags()), 0,
+                        "copy at the closed port");
+    start = cycle;
+    while (first_copy.engine < 0 || mesh_wrreq_valid !== 1'b1) begin
+      @(posedge clk);
+      if (cycle - start > 2000)
+        bench_fail("no write was offered at the closed port");
+    end
+    repeat (100)
+      @(posedge clk);
+
+    for (int index = 0; index < pending; index++)
+      void'(submit(error_descriptor(), 1 + index % 7, "record at the closed port"));
+    for (int index = 0; index < 7; index++)
+      copies.push_back(submit(copy_descriptor(buffers.take(16384, 0), buffers.take(16384, 0), 16384, record_flags()),
+                              1 + index, "copy behind the closed port"));
+    wait_engines_known(copies);
+    repeat (600)
+      @(posedge clk);
+    reading = '{0, 0, 0, 0};
+    reading[first_copy.engine]++;
+    foreach (copies[index])
+      reading[copies[index].engine]++;
+    if (reading[0] == 0 || reading[1] == 0 || reading[2] == 0 || reading[3] == 0)
+      bench_fail($sformatf("bench: copies per engine %0d %0d %0d %0d, so not every engine has a beat waiting", reading[0],
+                           reading[1], reading[2], reading[3]));
+
+    grant_order.delete();
+    grant_watch = 1;
+    write_ready_percent = 100;
+    start = cycle;
+    while (grant_order.size() < 30) begin
+      @(posedge clk);
+      if (cycle - start > 200)
+        bench_fail("the port moved fewer than 30 beats after it opened");
+    end
+    grant_watch = 0;
+    check_priority_order(pending, first_copy.engine);
+    wait_idle();
+  endtask
+
+  // At the opening every engine has had a beat waiting for a long time, so the first four engine
+  // grants go round from the engine ahead, whatever the records take. With three records pending
+  // nothing is forced, and the first five grants go to five writers as in A0.
+  function automatic void check_priority_order(int pending, int first_engine);
+    string order = "";
+    int opened = 0;
+    int engines_seen = 0;
+    int records_seen = 0;
+    int writers = 0;
+    bit granted[5] = '{0, 0, 0, 0, 0};
+    foreach (grant_order[index])
+      order = {order, grant_order[index] == RECORD_WRITER ? " R" : $sformatf(" %0d", grant_order[index])};
+    $display("%0d records pending, engine %0d ahead at the port:%s", pending, first_engine, order);
+
+    // The output register and the skid entry were filled before the port closed
+    while (opened < 2 && grant_order[opened] == first_engine)
+      opened++;
+
+    for (int index = opened; index < grant_order.size() && engines_seen < 4; index++) begin
+      if (grant_order[index] == RECORD_WRITER)
+        continue;
+      if (grant_order[index] != (first_engine + 1 + engines_seen) % 4)
+        bench_fail($sformatf("with %0d records pending engine %0d took engine grant %0d after the port opened, where the rotation goes on with engine %0d",
+                             pending, grant_order[index], engines_seen, (first_engine + 1 + engines_seen) % 4));
+      engines_seen++;
+    end
+    for (int index = opened; index < opened + 5; index++) begin
+      records_seen += grant_order[index] == RECORD_WRITER;
+      writers += !granted[grant_order[index]];
+      granted[grant_order[index]] = 1;
+    end
+    if (pending <= 3 && writers != 5)
+      bench_fail($sformatf("with %0d records pending the first five grants after the port opened did not go to five writers",
+                           pending));
+    if (pending >= 4 && grant_order[opened] != RECORD_WRITER)
+      bench_fail($sformatf("with %0d records pending the first grant after the port opened went to %s", pending,
+                           writer_name(grant_order[opened])));
+    if (pending >= 5 && records_seen < 2)
+      bench_fail($sformatf("with %0d records pending the record took %0d of the first five grants", pending,
+                           records_seen));
+  endfunction
+
+  task automatic test_b0_priority();
+    int pending[$] = '{3, 4, 5, 4, 3, 5};
+    start_up();
+    read_delay_min = 2;
+    read_delay_max = 10;
+    read_window = 4;
+    foreach (pending[index])
+      priority_phase(pending[index]);
+  endtask
+
+  // Waits at the port, counted as in the specification from the first cycle in which a writer waits
+  // to its grant. The pins show that a writer waits only where its next beat was queued behind the
+  // one before: an engine line whose data came in well before the engine's previous beat, or a record
+  // that was surely at the writer when the previous record left. Such a beat waited from the cycle
+  // after the previous one.
+  bit starvation_watch = 0;
+  longint watch_from = 0;
+  longint last_beat[5];
+  int wait_max[5];
+  int waits_measured[5];
+  int record_gaps[int];
+  int records_pending_after = 0;
+
+  function automatic bit record_queued(expectation item);
+    if (!item.accepted || !item.has_record || item.record_seen || item.lost)
+      return 0;
+    if (item.enables.num() > 0 || item.engine >= 0)
+      return item.writes_left == 0 && cycle - item.last_write_at > 8;
+    return cycle - item.accepted_at > 60;
+  endfunction
+
+  function automatic void note_wait(expectation owner, bit is_record, address_t address);
+    int writer = is_record ? RECORD_WRITER : owner.engine;
+    longint arrived;
+    int waited;
+    if (!starvation_watch || writer < 0)
+      return;
+    if (is_record) begin
+      int queued = 0;
+      if (last_beat[RECORD_WRITER] >= watch_from) begin
+        int gap = int'(cycle - last_beat[RECORD_WRITER]);
+        if (!record_gaps.exists(gap))
+          record_gaps[gap] = 0;
+        record_gaps[gap]++;
+      end
+      if (records_pending_after > 0 && last_beat[RECORD_WRITER] >= watch_from) begin
+        waited = int'(cycle - last_beat[RECORD_WRITER] - 1);
+        waits_measured[RECORD_WRITER]++;
+        if (waited > wait_max[RECORD_WRITER])
+          wait_max[RECORD_WRITER] = waited;
+      end
+      foreach (board.active[index])
+        if (board.active[index] != owner && record_queued(board.active[index]))
+          queued++;
+      records_pending_after = queued;
+      last_beat[RECORD_WRITER] = cycle;
+      return;
+    end
+    if (owner.opcode != OPCODE_MOVE)
+      return;
+    // line_ready_at adds A0's allowance of 16 cycles to the arrival of the line's last source
+    arrived = line_ready_at(owner, address) - 16;
+    if (last_beat[writer] >= watch_from && arrived + QUEUED_MARGIN <= last_beat[writer]) begin
+      waited = int'(cycle - last_beat[writer] - 1);
+      waits_measured[writer]++;
+      if (waited > wait_max[writer])
+        wait_max[writer] = waited;
+    end
+    last_beat[writer] = cycle;
+  endfunction
+
+  // One engine streams 64-byte copies, each with a record, while the other three copy long buffers
+  // and always have a beat waiting, and front-end error records keep the record queue full. A forced
+  // grant that moved the pointer would hand engine 0 the turn after every record and starve another.
+  // The stream engine's own beats each start an item, whose ready time the pins do not show, so a
+  // second round with the stream on engine 3 measures engine 0.
+  bit feeding_records = 0;
+  expectation stream_copies[$];
+
+  function automatic int stream_unwritten();
+    int count = 0;
+    foreach (stream_copies[index])
+      count += stream_copies[index].writes_left > 0 && !stream_copies[index].lost;
+    return count;
+  endfunction
+
+  task automatic wait_stream();
+    longint start = cycle;
+    while (stream_unwritten() > 0) begin
+      @(posedge clk);
+      if (cycle - start > 20000)
+        report_stall("the stream to finish");
+    end
+  endtask
+
+  task automatic starvation_round(int stream_engine, int stream);
+    expectation blockers[$];
+    expectation long_copies[$];
+    address_t blocked[$];
+    int per_engine[4];
+    longint start;
+
+    // Eight held copies take every engine slot. The other engines are freed first and take the long
+    // copies, so the stream can only go to the stream engine.
+    wait_idle();
+    stream_copies.delete();
+    for (int index = 0; index < 8; index++) begin
+      address_t source = buffers.take(64, 0);
+      held_line[source] = 1;
+      blocked.push_back(source);
+      blockers.push_back(submit(copy_descriptor(source, buffers.take(64, 0), 64, record_flags()), index, "held copy"));
+    end
+    wait_engines_known(blockers);
+    per_engine = '{0, 0, 0, 0};
+    foreach (blockers[index])
+      per_engine[blockers[index].engine]++;
+    if (per_engine[0] != 2 || per_engine[1] != 2 || per_engine[2] != 2 || per_engine[3] != 2)
+      bench_fail($sformatf("bench: held copies per engine %0d %0d %0d %0d", per_engine[0], per_engine[1], per_engine[2],
+                           per_engine[3]));
+    for (int index = 0; index < 6; index++)
+      long_copies.push_back(submit(copy_descriptor(buffers.take(32768, 0), buffers.take(32768, 0), 32768, record_flags()),
+                                   index, "long copy"));
+    foreach (blockers[index])
+      if (blockers[index].engine != stream_engine)
+        release_at[blocked[index]] = cycle;
+
+    // An engine starts reading its second item only after the first, so three copies show their engines
+    start = cycle;
+    do begin
+      @(posedge clk);
+      per_engine = '{0, 0, 0, 0};
+      foreach (long_copies[index])
+        if (long_copies[index].engine >= 0)
+          per_engine[long_copies[index].engine]++;
+      if (cycle - start > 3000)
+        bench_fail("the long copies were not taken by three engines");
+    end while (per_engine[0] + per_engine[1] + per_engine[2] + per_engine[3] - per_engine[stream_engine] < 3);
+    if (per_engine[stream_engine] != 0)
+      bench_fail($sformatf("bench: a long copy went to engine %0d", stream_engine));
+
+    // Four records wait at the closed port, then the stream engine is freed
+    write_ready_percent = 0;
+    for (int index = 0; index < 4; index++)
+      void'(submit(error_descriptor(), 6 + index % 2, "record at the closed port"));
+    foreach (blockers[index])
+      if (blockers[index].engine == stream_engine)
+        release_at[blocked[index]] = cycle;
+    repeat (400)
+      @(posedge clk);
+
+    // The engines first get over the closed port, then waits count
+    for (int writer = 0; writer < 5; writer++) begin
+      last_beat[writer] = 0;
+      wait_max[writer] = 0;
+      waits_measured[writer] = 0;
+    end
+    record_gaps.delete();
+    records_pending_after = 0;
+    watch_from = cycle + 40;
+    starvation_watch = 1;
+    write_ready_percent = 100;
+    feeding_records = 1;
+    fork
+      while (feeding_records) begin
+        void'(submit(error_descriptor(), 6 + rng.below(2), "stream record"));
+        repeat (4)
+          @(posedge clk);
+      end
+    join_none
+    for (int index = 0; index < stream; index++) begin
+      // The stream engine holds two items. A third would stall the front end's pipeline and the records
+      // behind it.
+      while (stream_unwritten() >= 2)
+        @(posedge clk);
+      stream_copies.push_back(submit(copy_descriptor(buffers.take(64, 0), buffers.take(64, 0), 64, record_flags()),
+                                     index % 6, "stream copy"));
+    end
+    wait_stream();
+    feeding_records = 0;
+    starvation_watch = 0;
+    check_waits(stream_engine);
+    foreach (stream_copies[index])
+      if (stream_copies[index].engine != stream_engine)
+        bench_fail($sformatf("bench: a stream copy went to engine %0d", stream_copies[index].engine));
+    per_engine = '{0, 0, 0, 0};
+    foreach (long_copies[index])
+      if (!long_copies[index].done() && long_copies[index].engine >= 0)
+        per_engine[long_copies[index].engine]++;
+    for (int engine = 0; engine < 4; engine++)
+      if (engine != stream_engine && per_engine[engine] == 0 && long_copies.size() > 0)
+        bench_fail($sformatf("bench: engine %0d ran out of long copies before the stream ended", engine));
+  endtask
+
+  function automatic void check_waits(int stream_engine);
+    $display("stream on engine %0d, longest waits: engines %0d %0d %0d %0d over %0d %0d %0d %0d beats, record %0d over %0d records",
+             stream_engine, wait_max[0], wait_max[1], wait_max[2], wait_max[3], waits_measured[0], waits_measured[1],
+             waits_measured[2], waits_measured[3], wait_max[RECORD_WRITER], waits_measured[RECORD_WRITER]);
+    foreach (record_gaps[gap])
+      $display("  records %0d cycles apart: %0d", gap, record_gaps[gap]);
+    for (int engine = 0; engine < 4; engine++) begin
+      if (engine != stream_engine && waits_measured[engine] < 20)
+        bench_fail($sformatf("only %0d beats of engine %0d were measured", waits_measured[engine], engine));
+      if (wait_max[engine] > ENGINE_WAIT_LIMIT)
+        bench_fail($sformatf("engine %0d waited %0d cycles for a write grant, more than %0d", engine, wait_max[engine],
+                             ENGINE_WAIT_LIMIT));
+    end
+    if (waits_measured[RECORD_WRITER] < 20)
+      bench_fail($sformatf("only %0d records were measured", waits_measured[RECORD_WRITER]));
+    if (wait_max[RECORD_WRITER] > RECORD_WAIT_LIMIT)
+      bench_fail($sformatf("a record waited %0d cycles for a write grant, more than %0d", wait_max[RECORD_WRITER],
+                           RECORD_WAIT_LIMIT));
+  endfunction
+
+  task automatic test_b0_starvation();
+    int stream = 60;
+    void'($value$plusargs("stream=%d", stream));
+    start_up();
+    read_delay_min = 2;
+    read_delay_max = 10;
+    read_window = 4;
+    starvation_round(0, stream);
+    starvation_round(3, stream);
+  endtask
+
+  // Hint-off bit: its read-back, every write's hint while it is set and after it is cleared, and a
+  // reset of each domain with a register access in the first cycle after it
+  task automatic hint_traffic(int count, string name, bit paced = 1);
+    for (int index = 0; index < count; index++) begin
+      if (paced)
+        wait_below(24);
+      case (index % 4)
+        0: void'(submit(copy_descriptor(buffers.take(300, 5), buffers.take(300, 9), 300,
+                                        FLAG_CRAV | FLAG_RCR | FLAG_CACHE_CONTROL), index % 8, name));
+        1: void'(submit_fill(index % 8, rng.range(1, 300), rng.range(0, 63), index % 2, name));
+        2: void'(submit(error_descriptor(), index % 8, name));
+        default: void'(submit_copy(index % 8, rng.range(1, 600), -1, -1, name));
+      endcase
+    end
+  endtask
+
+  task automatic wait_submitted();
+    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
+      @(posedge clk);
+  endtask
+
+  task automatic expect_cleared(int previous, bit cleared, string phase);
+    if (cleared && board.hints_cleared - previous < 16)
+      bench_fail($sformatf("only %0d writes went out with their hint cleared %s", board.hints_cleared - previous, phase));
+    if (!cleared && board.hints_cleared != previous)
+      bench_fail($sformatf("%0d writes went out with their hint cleared %s", board.hints_cleared - previous, phase));
+  endtask
+
+  task automatic hint_write_side(bit value);
+    hint_changing = 1;
+    foreach (board.active[index])
+      mark_hint(board.active[index], 1);
+    register_access(1, REG_CONTROL, {30'd0, value, 1'b1}, side_value, side_completed);
+    hint_setting = value;
+    hint_changing = 0;
+    side_done = 1;
+  endtask
+
+  task automatic wait_side(string what);
+    longint start = cycle;
+    while (!side_done) begin
+      @(posedge clk);
+      if (cycle - start > 4000)
+        bench_fail($sformatf("the register access %s never finished", what));
+    end
+    if (!side_completed)
+      bench_fail($sformatf("the register access %s was cut short", what));
+  endtask
+
+  task automatic test_b0_hint();
+    int cleared;
+    start_up();
+    exact_reset_edges = 1;
+    read_delay_min = 2;
+    read_delay_max = 30;
+
+    // Read-back and hints with the bit set, then cleared
+    reg_expect(REG_CONTROL, 32'h0000_0001);
+    set_hint_off(1);
+    reg_expect(REG_CONTROL, 32'h0000_0003);
+    cleared = board.hints_cleared;
+    hint_traffic(64, "hint off");
+    wait_idle();
+    expect_cleared(cleared, 1, "with the bit set");
+    set_hint_off(0);
+    reg_expect(REG_CONTROL, 32'h0000_0001);
+    cleared = board.hints_cleared;
+    hint_traffic(64, "hint on");
+    wait_idle();
+    expect_cleared(cleared, 0, "with the bit clear");
+
+    // The bit set and cleared while work runs. Work that moves after the write follows it.
+    hint_traffic(40, "hint changing", 0);
+    repeat (rng.range(50, 150))
+      @(posedge clk);
+    set_hint_off(1);
+    cleared = board.hints_cleared;
+    hint_traffic(40, "hint off after the change");
+    wait_idle();
+    expect_cleared(cleared, 1, "after the bit was set under traffic");
+    hint_traffic(40, "hint changing back", 0);
+    repeat (rng.range(50, 150))
+      @(posedge clk);
+    set_hint_off(0);
+    cleared = board.hints_cleared;
+    hint_traffic(40, "hint on after the change");
+    wait_idle();
+    expect_cleared(cleared, 0, "after the bit was cleared under traffic");
+
+    // clk-domain reset with the bit set, and a read that waits through it: the read is performed
+    // in the first cycle after the reset and finds the bit cleared
+    set_hint_off(1);
+    hint_traffic(24, "hint off before the clk reset", 0);
+    wait_submitted();
+    repeat (rng.range(50, 200))
+      @(posedge clk);
+    assert_clk_reset();
+    repeat (4)
+      @(posedge clk);
+    side_done = 0;
+    fork
+      begin
+        register_access(0, REG_CONTROL, '0, side_value, side_completed);
+        side_done = 1;
+      end
+    join_none
+    repeat (30)
+      @(posedge clk);
+    release_clk_reset();
+    wait_side("started during the clk reset");
+    if (side_value != 32'd0)
+      bench_fail($sformatf("CONTROL reads %h in the first cycle after the clk reset, expected 0", side_value));
+    wait_ports_open();
+    settle_after_reset();
+    reg_expect(REG_CONTROL, 32'd0);
+    configure(1, 8'hFF);
+    cleared = board.hints_cleared;
+    hint_traffic(32, "hint on after the clk reset");
+    wait_idle();
+    expect_cleared(cleared, 0, "after the clk reset");
+
+    // clk-domain reset with a write of both bits made during it, which lands in the first cycle after
+    hint_traffic(24, "hint on before the clk reset", 0);
+    wait_submitted();
+    repeat (rng.range(50, 200))
+      @(posedge clk);
+    assert_clk_reset();
+    repeat (4)
+      @(posedge clk);
+    side_done = 0;
+    fork
+      hint_write_side(1);
+    join_none
+    repeat (30)
+      @(posedge clk);
+    release_clk_reset();
+    wait_side("written during the clk reset");
+    reg_expect(REG_CONTROL, 32'h0000_0003);
+    wait_ports_open();
+    settle_after_reset();
+    known_enable = 1;
+    configure(1, 8'hFF);
+    reg_expect(REG_CONTROL, 32'h0000_0003);
+    cleared = board.hints_cleared;
+    hint_traffic(32, "hint off after the clk reset");
+    wait_idle();
+    expect_cleared(cleared, 1, "after the write that landed at the end of the clk reset");
+
+    // regclk-domain reset with the bit set: the register keeps it while work runs, and a read in the
+    // first regclk cycle after the reset finds it
+    cleared = board.hints_cleared;
+    hint_traffic(48, "hint off across the regclk reset", 0);
+    repeat (rng.range(20, 80))
+      @(posedge clk);
+    side_done = 0;
+    fork
+      begin
+        wait (!regrst_n);
+        register_access(0, REG_CONTROL, '0, side_value, side_completed);
+        side_done = 1;
+      end
+    join_none
+    reset_register_domain(6);
+    wait_side("started during the regclk reset");
+    if (side_value != 32'h0000_0003)
+      bench_fail($sformatf("CONTROL reads %h in the first cycle after the regclk reset, expected 3", side_value));
+    wait_idle();
+    expect_cleared(cleared, 1, "across the regclk reset");
+
+    // The bit cleared by a write in the first regclk cycle after a reset of that domain
+    hint_traffic(24, "hint off before the regclk reset", 0);
+    side_done = 0;
+    fork
+      begin
+        wait (!regrst_n);
+        hint_write_side(0);
+      end
+    join_none
+    reset_register_domain(6);
+    wait_side("written at the end of the regclk reset");
+    reg_expect(REG_CONTROL, 32'h0000_0001);
+    wait_idle();
+    cleared = board.hints_cleared;
+    hint_traffic(32, "hint on after the regclk reset");
+    wait_idle();
+    expect_cleared(cleared, 0, "after the write at the end of the regclk reset");
+  endtask
+
   // Model self-check against the figures quoted for it
   function automatic void check_model();
     byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
@@ -2795,6 +3370,9 @@
         "queue_disable": test_queue_disable();
         "record_align": test_record_align();
         "engine_rate": test_engine_rate();
+        "b0_priority": test_b0_priority();
+        "b0_starvation": test_b0_starvation();
+        "b0_hint": test_b0_hint();
         default: bench_fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test(position == test_names.size() - 1);
