// Self-checking testbench of dma_top against the reference model
module dma_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dma_model_pkg::*;
  import dma_bench_pkg::*;

  localparam int DRAIN_CYCLES = 1024;
  localparam int COMPLETION_LIMIT = 1000;
  localparam int RESPONSE_LIMIT = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int ARBITER_BOUND = 16;
  localparam bit [31:0] BLOCK_ID = 32'h444D_4130;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_WQ_ENABLE = 16'h0008;
  localparam bit [15:0] REG_STATUS = 16'h000C;
  localparam bit [15:0] REG_RETRY_COUNT = 16'h0010;
  localparam bit [15:0] REG_WQ_OCCUPANCY = 16'h0020;

  // Pins
  logic clk = 0;
  logic rst_n = 0;
  logic regclk = 0;
  logic regrst_n = 0;
  logic scan_en = 0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  wire mesh_rdreq_valid;
  logic mesh_rdreq_ready = 0;
  wire [63:0] mesh_rdreq_addr;
  wire [19:0] mesh_rdreq_pasid;
  wire [9:0] mesh_rdreq_tag;

  logic mesh_rdcpl_valid = 0;
  wire mesh_rdcpl_ready;
  logic [511:0] mesh_rdcpl_data = '0;
  logic [9:0] mesh_rdcpl_tag = '0;
  logic [1:0] mesh_rdcpl_status = '0;

  wire mesh_wrreq_valid;
  logic mesh_wrreq_ready = 0;
  wire [511:0] mesh_wrreq_data;
  wire [63:0] mesh_wrreq_be;
  wire [63:0] mesh_wrreq_addr;
  wire [19:0] mesh_wrreq_pasid;
  wire mesh_wrreq_hint;

  logic sub_valid = 0;
  wire sub_ready;
  logic [2:0] sub_wq = '0;
  logic [511:0] sub_desc = '0;
  wire sub_rsp_valid;
  wire sub_rsp_retry;

  logic reg_req = 0;
  wire reg_ack;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  dma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .regclk(regclk),
    .regrst_n(regrst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_rdreq_valid(mesh_rdreq_valid),
    .mesh_rdreq_ready(mesh_rdreq_ready),
    .mesh_rdreq_addr(mesh_rdreq_addr),
    .mesh_rdreq_pasid(mesh_rdreq_pasid),
    .mesh_rdreq_tag(mesh_rdreq_tag),
    .mesh_rdcpl_valid(mesh_rdcpl_valid),
    .mesh_rdcpl_ready(mesh_rdcpl_ready),
    .mesh_rdcpl_data(mesh_rdcpl_data),
    .mesh_rdcpl_tag(mesh_rdcpl_tag),
    .mesh_rdcpl_status(mesh_rdcpl_status),
    .mesh_wrreq_valid(mesh_wrreq_valid),
    .mesh_wrreq_ready(mesh_wrreq_ready),
    .mesh_wrreq_data(mesh_wrreq_data),
    .mesh_wrreq_be(mesh_wrreq_be),
    .mesh_wrreq_addr(mesh_wrreq_addr),
    .mesh_wrreq_pasid(mesh_wrreq_pasid),
    .mesh_wrreq_hint(mesh_wrreq_hint),
    .sub_valid(sub_valid),
    .sub_ready(sub_ready),
    .sub_wq(sub_wq),
    .sub_desc(sub_desc),
    .sub_rsp_valid(sub_rsp_valid),
    .sub_rsp_retry(sub_rsp_retry),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Bench state
  string test_name = "workload";
  int unsigned seed = 1;
  random_source rng = new(1);
  model reference_model = new();
  memory mesh_memory = new();
  scoreboard board = new();
  longint cycle = 0;
  bit failed = 0;
  bit verbose = 0;

  // Rules watched by some runs only
  bit fence_watch = 0;
  bit drain_watch = 0;
  bit latency_watch = 0;
  bit rate_watch = 0;
  string rejected_reads[address_t];
  string rejected_writes[address_t];
  longint first_valid_at[address_t];
  expectation taken_order[4][$];
  longint first_read_at = -1;

  function automatic void bench_fail(string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d, %0t)", reason, test_name, seed, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // Clocks. The high phase is rounded to the picosecond and the low phase takes the rest, so the
  // period stays exact.
  real period_ns = 0.833;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      regclk = 1;
      #5;
      regclk = 0;
      #5;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset windows, counted in edges from E1 (first edge with rst_n low) and R1 (first edge with it
  // high again), and likewise F1 and G1 on regclk
  int clk_reset_edges = 0;
  int clk_release_edges = 0;
  longint clk_asserted_at = -1;
  bit reset_has_acted = 0;
  bit exact_reset_edges = 0;
  int reg_reset_edges = 0;
  int reg_release_edges = 0;
  bit reg_reset_seen = 0;

  // Nothing may leave the block after a reset until a new descriptor has moved
  bit quiet_after_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
      clk_release_edges = 0;
      if (clk_reset_edges >= 11)
        reset_has_acted = 1;
    end else begin
      clk_reset_edges = 0;
      clk_release_edges++;
    end

    // Outside the reset runs only the time in reset itself is checked, so that a schedule
    // mismatch does not hide everything else
    if (clk_reset_edges >= 6 || (exact_reset_edges && rst_n && clk_release_edges <= 11)) begin
      if (sub_ready !== 1'b0)
        bench_fail($sformatf("sub_ready is not low at edge %s", reset_edge_name()));
      if (mesh_rdcpl_ready !== 1'b0)
        bench_fail($sformatf("mesh_rdcpl_ready is not low at edge %s", reset_edge_name()));
    end
    if (clk_reset_edges >= 11 || (exact_reset_edges && rst_n && clk_release_edges <= 11)) begin
      if (sub_rsp_valid !== 1'b0)
        bench_fail($sformatf("sub_rsp_valid is not low at edge %s", reset_edge_name()));
      if (mesh_wrreq_valid !== 1'b0)
        bench_fail($sformatf("mesh_wrreq_valid is not low at edge %s", reset_edge_name()));
    end
    if (clk_reset_edges >= 11 || (reset_has_acted && rst_n && clk_release_edges <= 9 + DRAIN_CYCLES))
      if (mesh_rdreq_valid !== 1'b0)
        bench_fail($sformatf("mesh_rdreq_valid is not low at edge %s, before the drain ends", reset_edge_name()));
    if (reset_has_acted && rst_n && $isunknown({sub_ready, sub_rsp_valid, mesh_rdcpl_ready, mesh_rdreq_valid,
                                                mesh_wrreq_valid}))
      bench_fail("a valid or ready output is unknown after reset");
  end

  function automatic string reset_edge_name();
    return rst_n ? $sformatf("R%0d", clk_release_edges) : $sformatf("E%0d", clk_reset_edges);
  endfunction

  function automatic void check_quiet(bit offered, string output_name);
    if (quiet_after_reset && offered)
      bench_fail($sformatf("%s at edge %s with no descriptor moved since the reset", output_name, reset_edge_name()));
  endfunction

  always @(posedge regclk) begin
    if (!regrst_n) begin
      reg_reset_edges++;
      reg_release_edges = 0;
      if (reg_reset_edges >= 4)
        reg_reset_seen = 1;
    end else begin
      reg_reset_edges = 0;
      reg_release_edges++;
    end
    if ((reg_reset_edges >= 5 || (exact_reset_edges && reg_reset_seen && regrst_n && reg_release_edges <= 5))
        && reg_ack !== 1'b0)
      bench_fail($sformatf("reg_ack is not low at edge %s%0d", regrst_n ? "G" : "F",
                           regrst_n ? reg_release_edges : reg_reset_edges));
  end

  // Mesh read side. Data is taken from memory when the request is accepted, so a write accepted
  // earlier at the write port is always seen.
  typedef struct {
    bit [9:0] tag;
    address_t address;
    bit [1:0] status;
    line_t data;
    longint requested_at;
    longint earliest;
    bit stale;
    expectation reader;
  } completion_t;

  completion_t pending_completions[$];
  completion_t presented;
  bit presenting = 0;
  bit tag_busy[1024];
  int engine_outstanding[4];
  int reads_accepted = 0;

  int read_delay_min = 4;
  int read_delay_max = 40;
  int read_window = 8;
  int read_ready_percent = 100;
  int read_stall_period = 0;
  int read_stall_cycles = 0;
  int write_ready_percent = 100;
  bit held_line[address_t];
  longint release_at[address_t];
  int forced_returns = 0;

  longint request_seen[address_t];
  longint completion_seen[address_t];

  function automatic bit is_eligible(int index);
    completion_t entry = pending_completions[index];
    if (entry.earliest > cycle)
      return 0;
    if (held_line.exists(entry.address))
      return release_at.exists(entry.address) && cycle >= release_at[entry.address];
    return 1;
  endfunction

  // A completion near its time limit goes first, held or not. Otherwise we pick at random among the
  // oldest few that are due.
  function automatic void choose_completion();
    int chosen = -1;
    int candidates[$];
    foreach (pending_completions[index])
      if (cycle >= pending_completions[index].requested_at + COMPLETION_LIMIT - 24) begin
        chosen = index;
        break;
      end
    if (chosen >= 0) begin
      if (held_line.exists(pending_completions[chosen].address))
        forced_returns++;
    end else begin
      foreach (pending_completions[index])
        if (is_eligible(index)) begin
          candidates.push_back(index);
          if (candidates.size() == read_window)
            break;
        end
      if (candidates.size() > 0)
        chosen = candidates[rng.below(candidates.size())];
    end
    if (chosen >= 0) begin
      presented = pending_completions[chosen];
      pending_completions.delete(chosen);
      presenting = 1;
    end
  endfunction

  // Round robin over the engines that are reading: between two grants in a row, no engine that
  // lies between them in the rotation may be in the middle of its source
  bit read_order_watch = 0;
  int last_read_engine = -1;
  int read_order_checked = 0;

  function automatic bit engine_reading(int engine);
    for (int index = 0; index < board.engine_order[engine].size(); index++) begin
      expectation item = board.engine_order[engine][index];
      if (!item.lost && item.first_next > 0 && item.first_next < item.first_walk.size())
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_read_order(int engine);
    if (!read_order_watch)
      return;
    if (last_read_engine >= 0)
      for (int step = 1; step < 4 && (last_read_engine + step) % 4 != engine; step++)
        if (engine_reading((last_read_engine + step) % 4))
          bench_fail($sformatf("read grant went from engine %0d to engine %0d past engine %0d, which was reading",
                               last_read_engine, engine, (last_read_engine + step) % 4));
    last_read_engine = engine;
    read_order_checked++;
  endfunction

  function automatic void accept_read();
    completion_t entry;
    string problem;
    address_t address = mesh_rdreq_addr;
    bit [9:0] tag = mesh_rdreq_tag;
    int engine = mesh_rdreq_tag[9:8];

    if ($isunknown({mesh_rdreq_addr, mesh_rdreq_tag, mesh_rdreq_pasid}))
      bench_fail("read request with unknown address, tag or PASID");
    if (tag_busy[tag])
      bench_fail($sformatf("read tag %h reused while outstanding", tag));
    check_read_order(engine);
    check_rejected_read(address);
    problem = board.on_read(address, mesh_rdreq_pasid, engine, cycle);
    if (problem != "")
      bench_fail($sformatf("%s (tag %h%s)", problem, tag, request_seen.exists(address) ?
                           $sformatf(", line last requested at cycle %0d", request_seen[address]) : ""));

    entry.stale = !rst_n;
    entry.reader = board.last_reader;
    if (!entry.stale) begin
      tag_busy[tag] = 1;
      engine_outstanding[engine]++;
      if (entry.reader != null)
        entry.reader.reads_outstanding++;
    end
    if (entry.reader != null)
      check_read_rules(entry.reader, address);
    entry.tag = tag;
    entry.address = address;
    entry.requested_at = cycle;
    entry.earliest = cycle + rng.range(read_delay_min, read_delay_max);
    if (reference_model.faulting.exists(address)) begin
      entry.status = 2'(rng.range(1, 3));
      entry.data = rng.line();
    end else begin
      entry.status = 2'b00;
      entry.data = mesh_memory.read_line(address);
    end
    pending_completions.push_back(entry);
    request_seen[address] = cycle;
    reads_accepted++;
    note_read(address, engine);
  endfunction

  bit read_waiting = 0;
  bit [93:0] read_waiting_payload;

  always @(posedge clk) begin
    check_quiet(mesh_rdreq_valid === 1'b1, "read request");
    if (mesh_rdcpl_valid && mesh_rdcpl_ready === 1'b1) begin
      if (!presented.stale) begin
        tag_busy[presented.tag] = 0;
        engine_outstanding[presented.tag[9:8]]--;
        if (presented.reader != null)
          presented.reader.reads_outstanding--;
      end
      completion_seen[presented.address] = cycle;
      note_completion(presented.address);
      presenting = 0;
    end

    if (read_waiting && rst_n && clk_reset_edges == 0)
      if (mesh_rdreq_valid !== 1'b1 || {mesh_rdreq_addr, mesh_rdreq_pasid, mesh_rdreq_tag} !== read_waiting_payload)
        bench_fail("read request dropped or changed before it was taken");
    // Nothing is judged before the first reset has reached every flop: a netlist starts at random
    if (reset_has_acted && mesh_rdreq_valid === 1'b1 && mesh_rdreq_ready)
      accept_read();
    else if (reset_has_acted && mesh_rdreq_valid !== 1'b0 && mesh_rdreq_valid !== 1'b1)
      bench_fail("mesh_rdreq_valid is unknown");
    read_waiting = mesh_rdreq_valid === 1'b1 && !mesh_rdreq_ready;
    read_waiting_payload = {mesh_rdreq_addr, mesh_rdreq_pasid, mesh_rdreq_tag};

    if (!presenting)
      choose_completion();
    mesh_rdcpl_valid <= presenting;
    if (presenting) begin
      mesh_rdcpl_tag <= presented.tag;
      mesh_rdcpl_status <= presented.status;
      mesh_rdcpl_data <= presented.data;
    end
    if (read_stall_period > 0)
      mesh_rdreq_ready <= cycle % read_stall_period >= read_stall_cycles;
    else
      mesh_rdreq_ready <= rng.chance(read_ready_percent);
  end

  // Mesh write side
  bit write_waiting = 0;
  bit [660:0] write_waiting_payload;
  longint engine_last_write[4];

  function automatic void accept_write();
    expectation owner;
    bit is_record;
    string problem;
    if ($isunknown({mesh_wrreq_addr, mesh_wrreq_be, mesh_wrreq_pasid, mesh_wrreq_hint}))
      bench_fail("write request with unknown address, byte enables, PASID or hint");
    for (int k = 0; k < 64; k++)
      if (mesh_wrreq_be[k] && $isunknown(mesh_wrreq_data[8*k +: 8]))
        bench_fail($sformatf("write to %h carries unknown data in enabled byte %0d", mesh_wrreq_addr, k));
    check_rejected_write(mesh_wrreq_addr, mesh_wrreq_be);
    problem = board.on_write(mesh_wrreq_addr, mesh_wrreq_be, mesh_wrreq_data, mesh_wrreq_pasid, mesh_wrreq_hint,
                             cycle, owner, is_record);
    if (problem != "")
      bench_fail(problem);
    if (is_record)
      check_record_rules(owner);
    mesh_memory.write_line(mesh_wrreq_addr, mesh_wrreq_data, mesh_wrreq_be);
    if (!is_record && owner.engine >= 0)
      engine_write_seen[owner.engine] = cycle;
    note_write(owner, is_record, mesh_wrreq_addr);
  endfunction

  function automatic string payload_change();
    if (mesh_wrreq_valid !== 1'b1)
      return "valid dropped";
    if (mesh_wrreq_addr !== write_waiting_payload[660:597])
      return $sformatf("address became %h", mesh_wrreq_addr);
    if (mesh_wrreq_be !== write_waiting_payload[596:533])
      return $sformatf("byte enables %h became %h", write_waiting_payload[596:533], mesh_wrreq_be);
    if (mesh_wrreq_pasid !== write_waiting_payload[532:513])
      return $sformatf("PASID %h became %h", write_waiting_payload[532:513], mesh_wrreq_pasid);
    if (mesh_wrreq_hint !== write_waiting_payload[512])
      return "hint changed";
    for (int k = 0; k < 64; k++)
      if (mesh_wrreq_be[k] && mesh_wrreq_data[8*k +: 8] !== write_waiting_payload[8*k +: 8])
        return $sformatf("data byte %0d %h became %h", k, write_waiting_payload[8*k +: 8], mesh_wrreq_data[8*k +: 8]);
    return "";
  endfunction

  always @(posedge clk) begin
    check_quiet(mesh_wrreq_valid === 1'b1, "write request");
    if (write_waiting && rst_n && clk_reset_edges == 0 && payload_change() != "")
      bench_fail($sformatf("write request to line %h changed while mesh_wrreq_ready was low: %s",
                           write_waiting_payload[660:597], payload_change()));
    if (reset_has_acted && mesh_wrreq_valid === 1'b1)
      note_write_valid(mesh_wrreq_addr);
    if (reset_has_acted && mesh_wrreq_valid === 1'b1 && mesh_wrreq_ready)
      accept_write();
    else if (reset_has_acted && mesh_wrreq_valid !== 1'b0 && mesh_wrreq_valid !== 1'b1)
      bench_fail("mesh_wrreq_valid is unknown");
    write_waiting = mesh_wrreq_valid === 1'b1 && !mesh_wrreq_ready;
    write_waiting_payload = {mesh_wrreq_addr, mesh_wrreq_be, mesh_wrreq_pasid, mesh_wrreq_hint, mesh_wrreq_data};
    mesh_wrreq_ready <= rng.chance(write_ready_percent);
  end

  // Submission port
  submission waiting_submissions[$];
  submission current_submission;
  submission awaiting_response[$];
  bit submitting = 0;
  int retries_seen = 0;
  longint first_submit_at = -1;
  bit known_enable = 0;
  bit [7:0] known_queues = '0;
  bit config_settled = 1;

  function automatic bit retry_is_legal(submission item);
    if (!config_settled || !known_enable || !known_queues[item.queue])
      return 1;
    return board.queue_load(item.queue, cycle) >= QUEUE_DEPTH;
  endfunction

  function automatic void take_response();
    submission item;
    string problem;
    if (awaiting_response.size() == 0) begin
      bench_fail("submission response with no descriptor waiting for one");
      return;
    end
    item = awaiting_response.pop_front();
    if (verbose)
      $display("cycle %0d: response %s for #%0d on queue %0d, accepted at cycle %0d", cycle,
               sub_rsp_retry === 1'b1 ? "retry" : "queued", item.outcome.id, item.queue, item.accepted_at);
    if (sub_rsp_retry === 1'b1) begin
      retries_seen++;
      if (item.policy == EXPECT_ACCEPT)
        bench_fail($sformatf("retry for %s on queue %0d, expected it to be queued", item.outcome.describe(),
                             item.queue));
      if ((item.policy == RESUBMIT || item.policy == DROP_ON_RETRY) && !retry_is_legal(item))
        bench_fail($sformatf("retry on queue %0d with only %0d descriptors outstanding there", item.queue,
                             board.queue_load(item.queue, cycle)));
      problem = board.remove(item.outcome);
      if (problem != "")
        bench_fail(problem);
      if (item.policy == RESUBMIT) begin
        item.retries++;
        waiting_submissions.push_back(item);
      end
    end else if (sub_rsp_retry === 1'b0) begin
      if (item.policy == EXPECT_RETRY)
        bench_fail($sformatf("%s was queued, expected a retry", item.outcome.describe()));
      item.outcome.accepted = 1;
      item.outcome.accepted_at = item.accepted_at;
      if (!item.outcome.lost) begin
        reference_model.accept(item.outcome);
        open_work.push_back(item.outcome);
      end
    end else
      bench_fail("sub_rsp_retry is unknown with sub_rsp_valid");
  endfunction

  always @(posedge clk) begin
    string problem;
    check_quiet(sub_rsp_valid === 1'b1, "submission response");
    if (reset_has_acted && sub_rsp_valid === 1'b1)
      take_response();
    else if (reset_has_acted && sub_rsp_valid !== 1'b0)
      bench_fail("sub_rsp_valid is unknown");

    if (sub_valid && sub_ready === 1'b1) begin
      current_submission.accepted_at = cycle;
      problem = board.add(current_submission.outcome);
      if (problem != "")
        bench_fail(problem);
      if (!rst_n)
        board.lose(current_submission.outcome);
      else
        quiet_after_reset = 0;
      awaiting_response.push_back(current_submission);
      submitting = 0;
    end
    if (awaiting_response.size() > 0 && cycle > awaiting_response[0].accepted_at + RESPONSE_LIMIT)
      bench_fail($sformatf("no response within %0d cycles for the descriptor accepted at cycle %0d%s", RESPONSE_LIMIT,
                           awaiting_response[0].accepted_at, clk_asserted_at < 0 ? "" :
                           $sformatf(" (rst_n fell in cycle %0d, so that is E%0d)", clk_asserted_at,
                                     awaiting_response[0].accepted_at - clk_asserted_at + 1)));

    if (!submitting && waiting_submissions.size() > 0) begin
      current_submission = waiting_submissions.pop_front();
      submitting = 1;
      if (first_submit_at < 0)
        first_submit_at = cycle;
    end
    sub_valid <= submitting;
    if (submitting) begin
      sub_wq <= 3'(current_submission.queue);
      sub_desc <= current_submission.descriptor;
    end
  end

  function automatic expectation submit(line_t descriptor, int queue, string name,
                                        submit_policy_t policy = RESUBMIT);
    submission item = new();
    expectation outcome = reference_model.predict(descriptor, queue);
    outcome.name = name;
    item.descriptor = descriptor;
    item.queue = queue;
    item.outcome = outcome;
    item.policy = policy;
    waiting_submissions.push_back(item);
    return outcome;
  endfunction

  // Queued work that has not finished, kept short so that the per-cycle waits stay cheap
  expectation open_work[$];

  function automatic int open_count();
    for (int index = open_work.size() - 1; index >= 0; index--)
      if (open_work[index].lost || open_work[index].done())
        open_work.delete(index);
    return open_work.size();
  endfunction

  function automatic int in_flight();
    return waiting_submissions.size() + awaiting_response.size() + (submitting ? 1 : 0) + open_count();
  endfunction

  task automatic wait_below(int limit);
    longint start = cycle;
    while (in_flight() >= limit) begin
      @(posedge clk);
      if (cycle - start > 20000)
        report_stall("outstanding work to drain");
    end
  endtask

  task automatic wait_for(expectation outcome, int limit = 20000);
    longint start = cycle;
    while (!outcome.done() || !outcome.accepted) begin
      @(posedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("timeout waiting for %s (%0d lines unwritten, record seen %0d)", outcome.describe(),
                             outcome.writes_left, outcome.record_seen));
    end
  endtask

  function automatic void report_stall(string what);
    expectation open = open_count() > 0 ? open_work[0] : null;
    if (open != null)
      bench_fail($sformatf("timeout waiting for %s: %s has %0d lines unwritten, record seen %0d, engine %0d", what,
                           open.describe(), open.writes_left, open.record_seen, open.engine));
    else
      bench_fail($sformatf("timeout waiting for %s: %0d descriptors not yet submitted, %0d without a response", what,
                           waiting_submissions.size() + (submitting ? 1 : 0), awaiting_response.size()));
  endfunction

  task automatic wait_idle(int limit = 60000);
    longint start = cycle;
    while (in_flight() > 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        report_stall("work to finish");
    end
  endtask

  // Register port, 4-phase on regclk
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                                 output bit [31:0] read_data, output bit completed);
    int waited = 0;
    completed = 0;
    read_data = '0;
    @(posedge regclk);
    while (!regrst_n)
      @(posedge regclk);
    // Drive a nanosecond after the edge: Verilator can otherwise let a change made at the edge reach
    // some of the design's flops at that same edge and not others
    #1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write_data;
    reg_req <= 1'b1;
    do begin
      @(posedge regclk);
      waited++;
      if (!regrst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (waited > 600)
        bench_fail($sformatf("no reg_ack for the access to %h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #1;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge regclk);
      waited++;
      if (!regrst_n)
        return;
      if (waited > 600)
        bench_fail($sformatf("reg_ack stays high after the access to %h", address));
    end while (reg_ack !== 1'b0);
    completed = 1;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit completed;
    register_access(1, address, value, ignored, completed);
    if (!completed)
      bench_fail($sformatf("register write to %h cut short", address));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    bit completed;
    register_access(0, address, '0, value, completed);
    if (!completed)
      bench_fail($sformatf("register read of %h cut short", address));
    if ($isunknown(value))
      bench_fail($sformatf("register %h reads unknown bits", address));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      bench_fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // Handshake rules seen from the requester, away from resets
  bit ack_before = 0;
  bit req_before = 0;

  always @(posedge regclk) begin
    if (regrst_n && reg_release_edges > 60 && rst_n && clk_release_edges > 200) begin
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        bench_fail("reg_ack rose with no request open");
      if (reg_ack === 1'b0 && ack_before && req_before && reg_req)
        bench_fail("reg_ack fell while reg_req was still high");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req;
  end

  task automatic configure(bit enable, bit [7:0] queues);
    config_settled = 0;
    reg_write(REG_CONTROL, {31'd0, enable});
    reg_write(REG_WQ_ENABLE, {24'd0, queues});
    known_enable = enable;
    known_queues = queues;
    repeat (8)
      @(posedge clk);
    config_settled = 1;
  endtask

  // Test hooks, filled in by the latency and arbiter runs
  int paced_engine = -1;
  longint paced_ready_at = 0;
  address_t paced_line = '1;
  address_t paced_target = '1;
  longint paced_returned_at[address_t];
  longint paced_released_at = 0;
  int latency_max = 0;
  int latency_samples = 0;
  string latency_worst = "";
  int paced_position = 0;
  int paced_beats = 0;
  int paced_cycles = 0;
  bit paced_settled = 0;
  longint engine_write_seen[4];
  int latency_histogram[int];

  bit arbiter_watch = 0;
  longint watch_started_at = 0;
  int records_due = 0;
  int records_due_max = 0;
  int engine_wait_max[4];
  int engine_writes_watched[4];
  int record_gap_max = 0;
  longint last_record_write = -1;
  int records_watched = 0;

  function automatic void note_read(address_t address, int engine);
    if (paced_engine == engine)
      held_line[address] = 1;
  endfunction

  function automatic void note_completion(address_t address);
    if (paced_engine >= 0 && address == paced_line) begin
      paced_returned_at[paced_target] = cycle;
      paced_line = '1;
    end
  endfunction

  function automatic void note_write_valid(address_t address);
    if (latency_watch && !first_valid_at.exists(address))
      first_valid_at[address] = cycle;
    if (paced_returned_at.exists(address)) begin
      int latency = int'(cycle - paced_returned_at[address]);
      latency_samples++;
      if (latency > latency_max) begin
        latency_max = latency;
        latency_worst = $sformatf("line %h at cycle %0d", address, cycle);
      end
      if (latency > 16)
        $display("slow paced line: %0d cycles, line %0d of its copy, engine %0d, written at cycle %0d", latency,
                 paced_position, paced_engine, cycle);
      if (!latency_histogram.exists(latency))
        latency_histogram[latency] = 0;
      latency_histogram[latency]++;
      paced_returned_at.delete(address);
      if (address == paced_target) begin
        paced_target = '1;
        paced_ready_at = cycle + rng.range(0, 3);
      end
    end
  endfunction

  // Ready time of a copy's destination line, from its last source completion plus the pipeline allowance
  function automatic longint line_ready_at(expectation owner, address_t line_address);
    address_t source = owner.descriptor[128 +: 64];
    address_t destination = owner.descriptor[192 +: 64];
    address_t low = line_address < destination ? destination : line_address;
    address_t high = line_address + 63;
    longint ready = 0;
    if (high > destination + owner.bytes_completed - 1)
      high = destination + owner.bytes_completed - 1;
    for (address_t source_line = line_of(low - destination + source); source_line <= line_of(high - destination + source);
         source_line += 64)
      if (completion_seen.exists(source_line) && completion_seen[source_line] > ready)
        ready = completion_seen[source_line];
    return ready + 16;
  endfunction

  function automatic void note_write(expectation owner, bit is_record, address_t address);
    if (!arbiter_watch)
      return;
    if (is_record) begin
      if (records_due >= 4) begin
        longint since = last_record_write > watch_started_at ? last_record_write : watch_started_at;
        records_watched++;
        if (cycle - since > record_gap_max)
          record_gap_max = int'(cycle - since);
      end
      last_record_write = cycle;
      return;
    end
    if (owner.engine < 0 || owner.opcode != OPCODE_MOVE)
      return;
    if (records_due >= 4) begin
      longint ready = line_ready_at(owner, address);
      longint since = engine_last_write[owner.engine] + 1;
      int wait_cycles;
      if (since < watch_started_at)
        since = watch_started_at;
      wait_cycles = int'(cycle - (ready > since ? ready : since));
      engine_writes_watched[owner.engine]++;
      if (wait_cycles > engine_wait_max[owner.engine])
        engine_wait_max[owner.engine] = wait_cycles;
    end
    engine_last_write[owner.engine] = cycle;
  endfunction

  // Records surely waiting in the completion writer, with their data written a few cycles ago or, for
  // a front-end error, well past decode
  always @(posedge clk)
    if (arbiter_watch) begin
      automatic int due = 0;
      foreach (board.active[index]) begin
        automatic expectation item = board.active[index];
        if (!item.accepted || !item.has_record || item.record_seen || item.lost)
          continue;
        if (item.enables.num() > 0 ? item.writes_left == 0 && cycle - item.last_write_at > 3 : cycle - item.accepted_at > 40)
          due++;
      end
      records_due = due;
      if (due > records_due_max)
        records_due_max = due;
    end

  // The paced engine gets its head line back only after its previous line reached the write port.
  // The line released must be the engine's oldest pending completion, and the first one of a phase
  // waits until the engine has written nothing for a while, so that its head is surely waiting.
  always @(posedge clk)
    if (paced_engine >= 0 && paced_line == '1 && paced_target == '1 && cycle >= paced_ready_at
        && (paced_settled || cycle - engine_write_seen[paced_engine] > 24))
      foreach (pending_completions[index])
        if (pending_completions[index].tag[9:8] == paced_engine && !pending_completions[index].stale) begin
          automatic address_t address = pending_completions[index].address;
          automatic expectation owner = board.readers.exists(address) ? board.readers[address].readers[0] : null;
          if (owner == null || !held_line.exists(address))
            break;
          release_at[address] = cycle;
          paced_line = address;
          paced_target = address - owner.descriptor[128 +: 64] + owner.descriptor[192 +: 64];
          paced_position = int'((address - owner.descriptor[128 +: 64]) >> 6);
          paced_released_at = cycle;
          paced_settled = 1;
          break;
        end

  // We give up on a paced line whose write never shows up, so that the run goes on
  always @(posedge clk)
    if (paced_engine >= 0 && paced_target != '1 && cycle - paced_released_at > 300) begin
      paced_target = '1;
      paced_line = '1;
    end

  function automatic void release_engine(int engine);
    foreach (pending_completions[index])
      if (pending_completions[index].tag[9:8] == engine)
        release_at[pending_completions[index].address] = cycle;
  endfunction

  // Memory set-up, kept the same in the mesh and the model
  function automatic void poke_line(address_t address, line_t data);
    mesh_memory.write_line(address, data, '1);
    reference_model.reference.write_line(address, data, '1);
  endfunction

  function automatic void poke_bytes(address_t address, byte unsigned data[$]);
    mesh_memory.write_bytes(address, data);
    reference_model.reference.write_bytes(address, data);
  endfunction

  // Descriptor builders
  region_allocator buffers = new(64'h0000_1000_0000_0000);
  record_allocator records = new(64'h0000_2000_0000_0000);

  function automatic bit [19:0] any_pasid();
    return 20'(rng.next());
  endfunction

  // Privilege bit, interrupt handle, reserved fields and the ignored flags carry noise
  function automatic line_t with_noise(line_t descriptor);
    descriptor[31] = rng.chance(50);
    descriptor[288 +: 32] = 32'(rng.next());
    if (rng.chance(30))
      descriptor[32 +: 24] |= FLAG_BLOCK_ON_FAULT;
    if (rng.chance(30))
      descriptor[32 +: 24] |= FLAG_INTERRUPT;
    if (rng.chance(20))
      descriptor[32 +: 24] |= 24'(rng.next()) & 24'hFE_FEE0;
    if (rng.chance(20)) begin
      descriptor[30:20] = 11'(rng.next());
      descriptor[384 +: 64] = rng.next();
      descriptor[448 +: 64] = rng.next();
    end
    return descriptor;
  endfunction

  function automatic bit [23:0] record_flags();
    return FLAG_CRAV | FLAG_RCR | (rng.chance(50) ? FLAG_CACHE_CONTROL : 24'd0);
  endfunction

  function automatic line_t copy_descriptor(address_t source, address_t destination, int unsigned size,
                                            bit [23:0] flags = FLAG_CRAV | FLAG_RCR, bit [19:0] pasid = 20'd0);
    if (pasid == 0)
      pasid = any_pasid();
    return with_noise(make_descriptor(OPCODE_MOVE, flags, pasid, records.take(), source, destination, size));
  endfunction

  function automatic expectation submit_copy(int queue, int unsigned size, int source_offset = -1,
                                             int destination_offset = -1, string name = "copy");
    address_t source;
    address_t destination;
    if (source_offset < 0)
      source_offset = rng.range(0, 63);
    if (destination_offset < 0)
      destination_offset = rng.range(0, 63);
    source = buffers.take(size, source_offset);
    destination = buffers.take(size, destination_offset);
    return submit(copy_descriptor(source, destination, size, record_flags()), queue, name);
  endfunction

  // Start, idle and end of every run
  task automatic start_up();
    rst_n = 0;
    regrst_n = 0;
    repeat (80)
      @(posedge clk);
    #(0.3);
    rst_n = 1;
    regrst_n = 1;
    wait_ports_open();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003);
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_WQ_ENABLE, 32'd0);
    reg_expect(REG_RETRY_COUNT, 32'd0);
    configure(1, 8'hFF);
    while (clk_release_edges < DRAIN_CYCLES + 24)
      @(posedge clk);
  endtask

  task automatic wait_ports_open();
    longint start = cycle;
    while (sub_ready !== 1'b1 || mesh_rdcpl_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 64)
        bench_fail("sub_ready and mesh_rdcpl_ready not both high within 64 cycles of the reset release");
    end
  endtask

  task automatic check_quiet_registers();
    bit [31:0] value;
    for (int queue = 0; queue < 8; queue++)
      reg_expect(REG_WQ_OCCUPANCY + 16'(4 * queue), 32'd0);
    reg_read(REG_STATUS, value);
    if (value[15:8] != 8'd0)
      bench_fail($sformatf("STATUS shows busy engines %h with nothing left to do", value[15:8]));
  endtask

  task automatic finish_test(bit last = 1);
    wait_idle();
    repeat (400)
      @(posedge clk);
    if (pending_completions.size() > 0 || presenting)
      bench_fail($sformatf("%0d read completions still pending at the end", pending_completions.size()));
    for (int engine = 0; engine < 4; engine++)
      if (engine_outstanding[engine] != 0)
        bench_fail($sformatf("engine %0d has %0d read tags outstanding at the end", engine, engine_outstanding[engine]));
    check_quiet_registers();
    $display("reads %0d, data writes %0d, records %0d, data bytes %0d, retries %0d, cycles %0d", reads_accepted,
             board.data_writes, board.records, board.data_bytes, retries_seen, cycle);
    if (!last) begin
      $display("test %s passed", test_name);
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Descriptor builders for the other operations
  function automatic expectation submit_fill(int queue, int unsigned size, int offset, bit wide,
                                             string name = "fill");
    address_t destination = buffers.take(size, offset);
    bit [23:0] flags = record_flags() | (wide ? FLAG_FILL16 : 24'd0);
    return submit(with_noise(make_descriptor(OPCODE_FILL, flags, any_pasid(), records.take(), rng.next(), destination,
                                             size, rng.next())), queue, name);
  endfunction

  // Second buffer is a copy of the first, with one byte changed when difference is not negative
  function automatic expectation submit_compare(int queue, int unsigned size, int first_offset, int second_offset,
                                                int difference, string name = "compare");
    address_t first = buffers.take(size, first_offset);
    address_t second = buffers.take(size, second_offset);
    byte unsigned data[$];
    reference_model.reference.read_bytes(first, size, data);
    if (difference >= 0)
      data[difference] ^= 8'(rng.range(1, 255));
    poke_bytes(second, data);
    return submit(with_noise(make_descriptor(OPCODE_COMPARE, record_flags(), any_pasid(), records.take(), first,
                                             second, size)), queue, name);
  endfunction

  function automatic expectation submit_pattern(int queue, int unsigned size, int offset, int difference,
                                                string name = "compare pattern");
    address_t source = buffers.take(size, offset);
    bit [63:0] pattern = rng.next();
    byte unsigned data[$];
    for (int index = 0; index < size; index++)
      data.push_back(pattern[8*(index % 8) +: 8]);
    if (difference >= 0)
      data[difference] ^= 8'(rng.range(1, 255));
    poke_bytes(source, data);
    return submit(with_noise(make_descriptor(OPCODE_COMPARE_PATTERN, record_flags(), any_pasid(), records.take(),
                                             source, pattern, size)), queue, name);
  endfunction

  function automatic expectation submit_crc(int queue, int unsigned size, int offset, string name = "crc");
    address_t source = buffers.take(size, offset);
    bit [31:0] crc_seed = rng.chance(30) ? 32'd0 : (rng.chance(20) ? 32'hFFFF_FFFF : 32'(rng.next()));
    return submit(with_noise(make_descriptor(OPCODE_CRC, record_flags(), any_pasid(), records.take(), source, 0, size,
                                             {32'd0, crc_seed})), queue, name);
  endfunction

  function automatic expectation submit_copy_crc(int queue, int unsigned size, int source_offset,
                                                 int destination_offset, string name = "copy with crc");
    address_t source = buffers.take(size, source_offset);
    address_t destination = buffers.take(size, destination_offset);
    return submit(with_noise(make_descriptor(OPCODE_COPY_CRC, record_flags(), any_pasid(), records.take(), source,
                                             destination, size, {32'd0, 32'(rng.next())})), queue, name);
  endfunction

  function automatic void mark_fault(address_t address);
    reference_model.faulting[line_of(address)] = 1;
  endfunction

  function automatic address_t write_list(line_t entries[$]);
    address_t list = buffers.take(64 * entries.size(), 0);
    foreach (entries[index])
      poke_line(list + 64 * index, entries[index]);
    return list;
  endfunction

  function automatic line_t batch_descriptor(address_t list, int unsigned count, bit [19:0] pasid,
                                             bit [23:0] flags = FLAG_CRAV | FLAG_RCR);
    return with_noise(make_descriptor(OPCODE_BATCH, flags, pasid, records.take(), list, 0, count));
  endfunction

  // A small independent child, most with a record
  function automatic line_t random_child(bit [19:0] pasid);
    bit [23:0] flags = rng.chance(75) ? record_flags() : (rng.chance(50) ? FLAG_CRAV : 24'd0);
    int unsigned size = rng.range(1, 400);
    address_t source;
    address_t destination;
    byte unsigned data[$];
    case (rng.below(6))
      0, 1: begin
        source = buffers.take(size, rng.range(0, 63));
        destination = buffers.take(size, rng.range(0, 63));
        return make_descriptor(OPCODE_MOVE, flags, pasid, records.take(), source, destination, size);
      end
      2: begin
        destination = buffers.take(size, rng.range(0, 63));
        return make_descriptor(OPCODE_FILL, flags | (rng.chance(50) ? FLAG_FILL16 : 24'd0), pasid, records.take(),
                               rng.next(), destination, size, rng.next());
      end
      3: begin
        source = buffers.take(size, rng.range(0, 63));
        return make_descriptor(OPCODE_CRC, flags, pasid, records.take(), source, 0, size, {32'd0, 32'(rng.next())});
      end
      4: begin
        source = buffers.take(size, rng.range(0, 63));
        destination = buffers.take(size, rng.range(0, 63));
        reference_model.reference.read_bytes(source, size, data);
        if (rng.chance(50)) begin
          int position = rng.below(size);
          data[position] ^= 8'h5A;
        end
        poke_bytes(destination, data);
        return make_descriptor(OPCODE_COMPARE, flags, pasid, records.take(), source, destination, size);
      end
      default: return make_descriptor(OPCODE_NOP, flags, pasid, records.take(), 0, 0, 0);
    endcase
  endfunction

  function automatic expectation submit_batch(int queue, int unsigned count, string name);
    bit [19:0] pasid = any_pasid();
    line_t entries[$];
    for (int index = 0; index < count; index++)
      entries.push_back(random_child(rng.chance(50) ? pasid : any_pasid()));
    return submit(batch_descriptor(write_list(entries), count, pasid), queue, name);
  endfunction

  // Runs
  task automatic test_workload();
    int copies = 128;
    bit [3:0] engines_used = '0;
    void'($value$plusargs("copies=%d", copies));
    start_up();
    read_delay_min = 8;
    read_delay_max = 48;
    read_window = 8;
    for (int index = 0; index < copies; index++) begin
      wait_below(40);
      void'(submit_copy(index % 8, 4096, -1, -1, "workload copy"));
    end
    wait_idle();
    foreach (board.active[index])
      if (board.active[index].engine >= 0)
        engines_used[board.active[index].engine] = 1;
    if (engines_used != 4'b1111)
      bench_fail($sformatf("the workload ran on engines %b only", engines_used));
    $display("FIGURE copy_bytes_per_cycle %0.2f",
             real'(board.data_bytes) / real'(board.last_record_at - first_submit_at));
  endtask

  // Engines take turns at being paced. Each of their completions is held until the write of the
  // line before it has reached the pins, so the head is always waiting. The other engines stream
  // aligned copies with short read delays and keep a beat waiting at the write arbiter.
  task automatic test_latency();
    start_up();
    read_delay_min = 2;
    read_delay_max = 10;
    read_window = 4;
    for (int engine = 0; engine < 4; engine++) begin
      longint phase_end = cycle + 1500;
      int beats_before = board.data_writes + board.records;
      paced_line = '1;
      paced_target = '1;
      paced_ready_at = cycle;
      paced_settled = 0;
      paced_engine = engine;
      while (cycle < phase_end) begin
        wait_below(12);
        void'(submit(copy_descriptor(buffers.take(1024, 0), buffers.take(1024, 0), 1024, record_flags()),
                     rng.below(8), "latency copy"));
      end
      paced_beats += board.data_writes + board.records - beats_before;
      paced_engine = -1;
      paced_cycles += 1500;
      paced_returned_at.delete();
      held_line.delete();
      release_at.delete();
    end
    wait_idle();
    if (latency_samples < 100)
      bench_fail($sformatf("only %0d paced lines were measured", latency_samples));
    $display("paced lines %0d, forced returns %0d, worst %s, write port busy in %0d of %0d cycles", latency_samples,
             forced_returns, latency_worst, paced_beats, paced_cycles);
    foreach (latency_histogram[latency])
      $display("  latency %0d cycles: %0d lines", latency, latency_histogram[latency]);
    $display("FIGURE cpl_to_wr_cycles %0d", latency_max);
  endtask

  // Shared by the reset runs
  bit [31:0] side_value;
  bit side_completed;
  bit side_done;

  task automatic assert_clk_reset();
    #(rng.range(50, 700) / 1000.0);
    rst_n = 0;
    clk_asserted_at = cycle;
    board.lose_all(cycle + 9);
    foreach (pending_completions[index])
      pending_completions[index].stale = 1;
    if (presenting)
      presented.stale = 1;
    for (int tag = 0; tag < 1024; tag++)
      tag_busy[tag] = 0;
    for (int engine = 0; engine < 4; engine++)
      engine_outstanding[engine] = 0;
    held_line.delete();
    release_at.delete();
    known_enable = 0;
    known_queues = '0;
  endtask

  task automatic release_clk_reset();
    #(rng.range(50, 700) / 1000.0);
    rst_n = 1;
  endtask

  // After the drain, the model starts again from what the mesh holds
  task automatic settle_after_reset();
    longint start = cycle;
    while (pending_completions.size() > 0 || presenting || clk_release_edges < DRAIN_CYCLES + 24) begin
      @(posedge clk);
      if (cycle - start > 3000)
        bench_fail("stale completions were not taken during the drain");
    end
    board.forget_lost();
    reference_model.reference.lines = mesh_memory.lines;
  endtask

  task automatic test_reset_main();
    expectation held_copy;
    address_t held_source;
    longint start;
    int retries_at_release;
    start_up();
    exact_reset_edges = 1;

    // Traffic everywhere, and one long copy whose completions are held back until its engine has
    // every tag out
    held_source = buffers.take(65536, 0);
    for (address_t line_address = held_source; line_address < held_source + 65536; line_address += 64)
      held_line[line_address] = 1;
    held_copy = submit(copy_descriptor(held_source, buffers.take(65536, 7), 65536, record_flags()), 0, "held copy");
    for (int index = 0; index < 14; index++)
      void'(submit_copy(1 + index % 7, 2048));
    start = cycle;
    while (held_copy.engine < 0 || engine_outstanding[held_copy.engine] < 256) begin
      @(posedge clk);
      if (cycle - start > 3000)
        bench_fail("no engine reached 256 outstanding reads");
    end

    // Submissions held valid across the reset, and a register read in flight
    for (int index = 0; index < 40; index++)
      void'(submit(with_noise(make_descriptor(OPCODE_NOP, record_flags(), any_pasid(), records.take(), 0, 0, 0)), 2,
                   "nop around reset", DROP_ON_RETRY));
    side_done = 0;
    fork
      begin
        register_access(0, REG_ID, '0, side_value, side_completed);
        side_done = 1;
      end
    join_none
    repeat (rng.range(4, 10))
      @(posedge clk);
    assert_clk_reset();
    repeat (40)
      @(posedge clk);
    release_clk_reset();
    retries_at_release = retries_seen;
    wait_ports_open();

    start = cycle;
    while (!side_done) begin
      @(posedge clk);
      if (cycle - start > 2000)
        bench_fail("the register read in flight across the clk reset never finished");
    end
    if (!side_completed || (side_value != BLOCK_ID && side_value != 32'd0))
      bench_fail($sformatf("register read across the clk reset returned %h", side_value));

    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FFFF);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_WQ_ENABLE, 32'd0);
    for (int queue = 0; queue < 8; queue++)
      reg_expect(REG_WQ_OCCUPANCY + 16'(4 * queue), 32'd0);
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    reg_expect(REG_RETRY_COUNT, 32'(retries_seen - retries_at_release));
    reg_expect(REG_ID, BLOCK_ID);
    settle_after_reset();
    reg_expect(REG_STATUS, 32'd0, 32'h0000_FFFF);

    // Tags are reused after the drain
    configure(1, 8'hFF);
    for (int index = 0; index < 24; index++)
      void'(submit_copy(index % 8, rng.range(1, 4096)));
    wait_idle();

    // Second reset in mid-traffic, with a submission and a register read in the first cycle after it
    for (int index = 0; index < 24; index++)
      void'(submit_copy(index % 8, rng.range(1024, 4096)));
    repeat (rng.range(200, 400))
      @(posedge clk);
    assert_clk_reset();
    repeat (30)
      @(posedge clk);
    void'(submit(make_descriptor(OPCODE_NOP, record_flags(), any_pasid(), records.take(), 0, 0, 0), 4,
                 "nop at release", DROP_ON_RETRY));
    release_clk_reset();
    reg_expect(REG_CONTROL, 32'd0);
    wait_ports_open();
    settle_after_reset();

    configure(1, 8'hFF);
    for (int index = 0; index < 24; index++)
      void'(submit_copy(index % 8, rng.range(1, 4096)));
    wait_idle();

    // Third reset in the middle of CRCs, compares and batches on every queue. Nothing of them may
    // come out after it, and the CRC and compare units must start clean.
    for (int queue = 0; queue < 8; queue++) begin
      void'(submit_crc(queue, rng.range(1000, 3000), rng.range(0, 63), "crc cut by reset"));
      void'(submit_compare(queue, rng.range(1000, 3000), rng.range(0, 63), rng.range(0, 63), -1,
                           "compare cut by reset"));
      void'(submit_batch(queue, rng.range(20, 40), "batch cut by reset"));
    end
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    repeat (rng.range(100, 200))
      @(posedge clk);
    assert_clk_reset();
    repeat (30)
      @(posedge clk);
    release_clk_reset();
    wait_ports_open();
    settle_after_reset();

    configure(1, 8'hFF);
    for (int index = 0; index < 32; index++) begin
      int unsigned size = rng.range(1, 700);
      case (index % 4)
        0: void'(submit_crc(index % 8, size, rng.range(0, 63)));
        1: void'(submit_compare(index % 8, size, rng.range(0, 63), rng.range(0, 63),
                                rng.chance(50) ? -1 : rng.below(size)));
        2: void'(submit_pattern(index % 8, size, rng.range(0, 63), rng.chance(50) ? -1 : rng.below(size)));
        default: void'(submit_copy_crc(index % 8, size, rng.range(0, 63), rng.range(0, 63)));
      endcase
    end
    for (int queue = 0; queue < 8; queue++)
      void'(submit_batch(queue, rng.range(2, 20), "batch after reset"));
    wait_idle();
    reset_in_batches();
  endtask

  // Reset while a batch runs on every queue. The batch state must start clean: the block stays
  // quiet until new work moves, and every queue then takes a new batch.
  task automatic reset_in_batches();
    expectation batches[$];
    int running;
    longint start;

    for (int queue = 0; queue < 8; queue++)
      batches.push_back(submit_batch(queue, 40, "batch cut by reset"));
    start = cycle;
    do begin
      @(posedge clk);
      running = 0;
      foreach (batches[index])
        running += batches[index].engine >= 0 && !batches[index].done();
      if (cycle - start > 20000)
        bench_fail($sformatf("only %0d of 8 batches were running at once", running));
    end while (running < 6);
    repeat (rng.range(0, 40))
      @(posedge clk);
    assert_clk_reset();
    while (clk_reset_edges < 11)
      @(posedge clk);
    quiet_after_reset = 1;
    repeat (20)
      @(posedge clk);
    release_clk_reset();
    wait_ports_open();
    settle_after_reset();
    reg_expect(REG_STATUS, 32'd0, 32'h0000_FFFF);
    for (int queue = 0; queue < 8; queue++)
      reg_expect(REG_WQ_OCCUPANCY + 16'(4 * queue), 32'd0);
    repeat (100)
      @(posedge clk);
    if (!quiet_after_reset)
      bench_fail("a descriptor moved before the reset in batches was checked");
    $display("reset with %0d batches running: block quiet for %0d cycles after it", running, clk_release_edges);

    configure(1, 8'hFF);
    for (int queue = 0; queue < 8; queue++) begin
      void'(submit_batch(queue, rng.range(2, 12), "batch after a reset in batches"));
      void'(submit_copy(queue, rng.range(1, 500)));
    end
  endtask

  task automatic reset_register_domain(int hold_edges);
    #(rng.range(500, 9500) / 1000.0);
    regrst_n = 0;
    repeat (hold_edges)
      @(posedge regclk);
    #(rng.range(500, 9500) / 1000.0);
    regrst_n = 1;
  endtask

  task automatic test_reset_reg();
    bit [31:0] value;
    longint start;
    start_up();
    exact_reset_edges = 1;
    for (int index = 0; index < 36; index++)
      void'(submit_copy(index % 7, rng.range(512, 4096)));

    // Reset while a write waits for its acknowledge
    side_done = 0;
    fork
      begin
        register_access(1, REG_WQ_ENABLE, 32'h0000_007F, side_value, side_completed);
        side_done = 1;
      end
    join_none
    @(posedge regclk);
    @(posedge regclk);
    reset_register_domain(5);
    reg_expect(REG_ID, BLOCK_ID);
    if (!side_done)
      bench_fail("the register driver did not stop at the regclk reset");
    reg_read(REG_WQ_ENABLE, value);
    if (value != 32'h0000_00FF && value != 32'h0000_007F)
      bench_fail($sformatf("WQ_ENABLE reads %h after a write cut by the regclk reset", value));
    reg_expect(REG_CONTROL, 32'd1);
    reg_write(REG_WQ_ENABLE, 32'h0000_00FF);

    // Reset with the acknowledge high and the request not yet dropped
    side_done = 0;
    fork
      begin
        register_access(0, REG_CONTROL, '0, side_value, side_completed);
        side_done = 1;
      end
    join_none
    start = cycle;
    while (reg_ack !== 1'b1) begin
      @(posedge regclk);
      if (cycle - start > 2000)
        bench_fail("no reg_ack for the read ahead of the regclk reset");
    end
    reset_register_domain(4);
    reg_expect(REG_CONTROL, 32'd1);
    reg_expect(REG_WQ_ENABLE, 32'h0000_00FF);

    // Reset with no access open, while the clk domain keeps working
    for (int index = 0; index < 20; index++)
      void'(submit_copy(index % 7, rng.range(512, 4096)));
    reset_register_domain(8);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    reg_expect(REG_RETRY_COUNT, 32'(retries_seen));
  endtask

  task automatic test_copy_offsets();
    int sizes[$] = '{1, 2, 3, 31, 32, 33, 63, 64, 65, 100, 127, 128, 129, 200, 255, 256, 257};
    int deltas[$] = '{1, 5, 63, 64, 65, 130, 200};
    int overlap_sizes[$] = '{64, 100, 256, 500, 1000};
    int step = 1;
    int count = 0;
    void'($value$plusargs("step=%d", step));
    start_up();
    read_ready_percent = 80;
    write_ready_percent = 80;
    read_delay_min = 2;
    read_delay_max = 30;

    void'(submit_copy(0, 200, 5, 61, "copy 5 to 61"));
    void'(submit_copy(1, 200, 61, 5, "copy 61 to 5"));

    // Every offset pair once in step, with the sizes taking turns
    for (int pair = int'(seed % step); pair < 4096; pair += step) begin
      wait_below(48);
      void'(submit_copy(count % 8, sizes[count % sizes.size()], pair / 64, pair % 64, "offset copy"));
      count++;
    end

    // Overlapping moves in both directions, each in a region of its own
    foreach (deltas[delta_index])
      foreach (overlap_sizes[size_index])
        for (int direction = 0; direction < 2; direction++) begin
          int size = overlap_sizes[size_index];
          address_t region = buffers.take(size + 2 * 256, 0);
          address_t source = region + 256 + rng.range(0, 63);
          address_t destination = direction ? source + deltas[delta_index] : source - deltas[delta_index];
          wait_below(48);
          void'(submit(copy_descriptor(source, destination, size, record_flags()), rng.below(8), "overlapping move"));
        end
  endtask

  task automatic test_crc();
    byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    address_t check_address;
    expectation check;
    int step = 1;
    int count = 0;
    void'($value$plusargs("step=%d", step));
    start_up();
    read_ready_percent = 90;
    write_ready_percent = 90;
    read_delay_min = 2;
    read_delay_max = 30;

    // Standard check value, across a line boundary
    check_address = buffers.take(9, 60);
    poke_bytes(check_address, text);
    check = submit(make_descriptor(OPCODE_CRC, FLAG_CRAV | FLAG_RCR, any_pasid(), records.take(), check_address, 0, 9),
                   0, "crc check value");
    if (check.crc != 32'hE306_9283)
      bench_fail($sformatf("model gives %h for the CRC32C check value", check.crc));

    // Every start offset against every length mod 64, each pair once in step
    for (int pair = int'(seed % step); pair < 4096; pair += step) begin
      int lead = pair / 64;
      int remainder = pair % 64;
      int unsigned size = 64 * rng.range(remainder == 0 ? 1 : 0, 2) + remainder;
      wait_below(48);
      void'(submit_crc(count % 8, size, lead));
      count++;
    end

    for (int index = 0; index < 128; index++) begin
      wait_below(48);
      void'(submit_copy_crc(index % 8, rng.range(1, 700), rng.range(0, 63), rng.range(0, 63)));
    end
  endtask

  task automatic test_compare();
    start_up();
    read_ready_percent = 90;
    write_ready_percent = 85;
    read_delay_min = 2;
    read_delay_max = 30;

    void'(submit_compare(0, 200, 5, 61, -1, "compare 5 against 61"));
    void'(submit_compare(1, 200, 5, 61, 0));
    void'(submit_compare(2, 200, 5, 61, 199));
    void'(submit_compare(3, 200, 61, 5, 100));
    for (int index = 0; index < 240; index++) begin
      int unsigned size = rng.range(1, 700);
      wait_below(48);
      void'(submit_compare(index % 8, size, rng.range(0, 63), rng.range(0, 63),
                           rng.chance(50) ? -1 : rng.below(size)));
    end
    for (int index = 0; index < 120; index++) begin
      int unsigned size = rng.range(1, 700);
      wait_below(48);
      void'(submit_pattern(index % 8, size, rng.range(0, 63), rng.chance(50) ? -1 : rng.below(size)));
    end
    for (int index = 0; index < 120; index++) begin
      wait_below(48);
      void'(submit_fill(index % 8, rng.range(1, 700), rng.range(0, 63), index % 2));
    end
  endtask

  task automatic test_faults();
    address_t region;
    address_t source;
    address_t destination;
    expectation outcome;
    byte unsigned data[$];
    start_up();
    read_ready_percent = 90;
    write_ready_percent = 90;
    read_delay_min = 2;
    read_delay_max = 40;

    // Copy from 0x1000 to 0x2020 with source line 5 faulting
    region = buffers.take(32'h5000, 0);
    region = (region + 64'hFFF) & ~64'hFFF;
    source = region + 64'h1000;
    destination = region + 64'h2020;
    mark_fault(source + 5 * 64);
    outcome = submit(copy_descriptor(source, destination, 4096, record_flags()), 0, "copy with line 5 faulting");
    if (outcome.bytes_completed != 320)
      bench_fail($sformatf("model gives %0d bytes for the copy with line 5 faulting", outcome.bytes_completed));

    // Page-aligned 8 KB copy whose second page faults: every write of the first page leaves
    // unmarked and nothing is left to write, so the item ends on a record-only beat
    region = buffers.take(32'h6000, 0);
    region = (region + 64'hFFF) & ~64'hFFF;
    source = region;
    destination = region + 64'h3000;
    mark_fault(source + 64 * 64);
    outcome = submit(copy_descriptor(source, destination, 8192, record_flags()), 1, "copy with its second page faulting");
    if (outcome.bytes_completed != 4096)
      bench_fail($sformatf("model gives %0d bytes for the copy with its second page faulting", outcome.bytes_completed));

    // Misaligned copies, one or two faulting lines each
    for (int index = 0; index < 32; index++) begin
      int unsigned size = rng.range(65, 4096);
      int source_offset = rng.range(0, 63);
      int lines;
      source = buffers.take(size, source_offset);
      destination = buffers.take(size, rng.range(0, 63));
      lines = int'((line_of(source + size - 1) - line_of(source)) >> 6) + 1;
      case (index % 4)
        0: mark_fault(source);
        1: mark_fault(line_of(source) + 64 * (lines - 1));
        default: mark_fault(line_of(source) + 64 * rng.below(lines));
      endcase
      if (rng.chance(30))
        mark_fault(line_of(source) + 64 * rng.below(lines));
      wait_below(32);
      void'(submit(copy_descriptor(source, destination, size, record_flags()), index % 8, "faulting copy"));
    end

    // Copy with CRC, CRC generation and compare pattern
    for (int index = 0; index < 16; index++) begin
      int unsigned size = rng.range(65, 2048);
      source = buffers.take(size, rng.range(0, 63));
      destination = buffers.take(size, rng.range(0, 63));
      mark_fault(line_of(source) + 64 * rng.below(int'((line_of(source + size - 1) - line_of(source)) >> 6) + 1));
      wait_below(32);
      void'(submit(with_noise(make_descriptor(OPCODE_COPY_CRC, record_flags(), any_pasid(), records.take(), source,
                                              destination, size, {32'd0, 32'(rng.next())})), index % 8,
                   "faulting copy with crc"));
      size = rng.range(65, 2048);
      source = buffers.take(size, rng.range(0, 63));
      mark_fault(line_of(source) + 64 * rng.below(int'((line_of(source + size - 1) - line_of(source)) >> 6) + 1));
      void'(submit(with_noise(make_descriptor(OPCODE_CRC, record_flags(), any_pasid(), records.take(), source, 0, size,
                                              {32'd0, 32'(rng.next())})), (index + 1) % 8, "faulting crc"));
      size = rng.range(65, 2048);
      source = buffers.take(size, rng.range(0, 63));
      begin
        bit [63:0] pattern = rng.next();
        data.delete();
        for (int position = 0; position < size; position++)
          data.push_back(pattern[8*(position % 8) +: 8]);
        poke_bytes(source, data);
        mark_fault(line_of(source) + 64 * rng.below(int'((line_of(source + size - 1) - line_of(source)) >> 6) + 1));
        void'(submit(with_noise(make_descriptor(OPCODE_COMPARE_PATTERN, record_flags(), any_pasid(), records.take(),
                                                source, pattern, size)), (index + 2) % 8, "faulting compare pattern"));
      end
    end

    // Overlapping moves copied downward, which keep the bytes above the faulting line
    for (int index = 0; index < 6; index++) begin
      int unsigned size = rng.range(300, 2000);
      int delta = index % 2 ? 64 : rng.range(1, 200);
      int lines;
      region = buffers.take(size + 256, 0);
      source = region + rng.range(0, 63);
      lines = int'((line_of(source + size - 1) - line_of(source)) >> 6) + 1;
      mark_fault(line_of(source) + 64 * rng.below(lines));
      wait_below(32);
      outcome = submit(copy_descriptor(source, source + delta, size, record_flags()), index % 8, "faulting move down");
      if (outcome.result != 1)
        bench_fail("model: a faulting downward move reports result 0");
    end

    // Two-buffer compare, equal buffers at the same line offset, the fault in either
    for (int index = 0; index < 16; index++) begin
      int unsigned size = rng.range(65, 2048);
      int offset = rng.range(0, 63);
      address_t first = buffers.take(size, offset);
      address_t second = buffers.take(size, offset);
      int lines = int'((line_of(first + size - 1) - line_of(first)) >> 6) + 1;
      reference_model.reference.read_bytes(first, size, data);
      poke_bytes(second, data);
      mark_fault((index % 2 ? line_of(second) : line_of(first)) + 64 * rng.below(lines));
      wait_below(32);
      void'(submit(with_noise(make_descriptor(OPCODE_COMPARE, record_flags(), any_pasid(), records.take(), first, second,
                                              size)), index % 8, "faulting compare"));
    end

    // Copies that fault on their first or second line straight after a fill, so that a head can fault
    // while its engine's read register still holds a fill pattern
    for (int index = 0; index < 32; index++) begin
      int unsigned size = rng.range(65, 600);
      wait_below(8);
      void'(submit_fill(index % 8, rng.range(1, 300), rng.range(0, 63), index % 2));
      source = buffers.take(size, rng.range(0, 63));
      mark_fault(line_of(source) + (index % 3 == 0 ? 0 : 64));
      void'(submit(copy_descriptor(source, buffers.take(size, rng.range(0, 63)), size, record_flags()), index % 8,
                   "copy faulting after a fill"));
    end
  endtask

  task automatic test_batch();
    bit [19:0] pasid;
    line_t entries[$];
    address_t list;
    address_t chain[$];
    expectation outcome;
    int unsigned size;
    start_up();
    read_delay_min = 2;
    read_delay_max = 40;
    write_ready_percent = 70;

    // Batch of 8 whose list faults at entry 5
    pasid = any_pasid();
    entries.delete();
    for (int index = 0; index < 8; index++)
      entries.push_back(copy_descriptor(buffers.take(256, rng.range(0, 63)), buffers.take(256, rng.range(0, 63)), 256,
                                        record_flags(), pasid));
    list = write_list(entries);
    mark_fault(list + 5 * 64);
    outcome = submit(batch_descriptor(list, 8, pasid), 0, "batch with list fault");
    if (outcome.status != STATUS_BATCH_PAGE_FAULT || outcome.bytes_completed != 5)
      bench_fail("model: batch with a list fault at entry 5");
    wait_idle();

    // Four batches at once, together larger than the staging memory
    for (int queue = 0; queue < 4; queue++)
      void'(submit_batch(queue, 40, "large batch"));
    wait_idle();

    // Fenced chain, where each fenced child reads what the one before it wrote
    pasid = any_pasid();
    size = rng.range(300, 900);
    for (int index = 0; index < 4; index++)
      chain.push_back(buffers.take(size, rng.range(0, 63)));
    entries.delete();
    entries.push_back(make_descriptor(OPCODE_FILL, record_flags(), pasid, records.take(), rng.next(), chain[0], size));
    for (int index = 1; index < 4; index++)
      entries.push_back(make_descriptor(OPCODE_MOVE, record_flags() | FLAG_FENCE, pasid, records.take(), chain[index - 1],
                                        chain[index], size));
    entries.push_back(random_child(pasid));
    entries.push_back(make_descriptor(OPCODE_COMPARE, record_flags() | FLAG_FENCE, pasid, records.take(), chain[0],
                                      chain[3], size));
    entries.push_back(make_descriptor(OPCODE_CRC, record_flags() | FLAG_FENCE, pasid, records.take(), chain[3], 0, size));
    entries.push_back(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_FENCE, pasid, records.take(), chain[3],
                                      buffers.take(size, 3), size));
    outcome = submit(batch_descriptor(write_list(entries), entries.size(), pasid), 5, "fenced batch");
    if (outcome.children[5].result != 0)
      bench_fail("model: fenced chain does not compare equal");
    wait_idle();

    // Children that fail, and a batch inside the batch
    pasid = any_pasid();
    entries.delete();
    entries.push_back(make_descriptor(8'h02, FLAG_CRAV, pasid, records.take(), 0, 0, 64));
    entries.push_back(make_descriptor(OPCODE_BATCH, FLAG_CRAV | FLAG_RCR, pasid, records.take(), list, 0, 2));
    entries.push_back(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, pasid, records.take(), buffers.take(64, 0),
                                      buffers.take(64, 0), 0));
    entries.push_back(make_descriptor(OPCODE_MOVE, FLAG_RCR, pasid, records.take(), buffers.take(64, 0),
                                      buffers.take(64, 0), 64));
    entries.push_back(random_child(pasid));
    entries.push_back(copy_descriptor(buffers.take(500, 9), buffers.take(500, 50), 500, record_flags(), pasid));
    outcome = submit(batch_descriptor(write_list(entries), entries.size(), pasid), 6, "batch with failing children");
    if (outcome.status != STATUS_BATCH_FAIL)
      bench_fail("model: batch with failing children");
    void'(submit_copy(6, 1000, -1, -1, "copy behind a batch"));
    void'(submit_copy(6, 100, -1, -1, "copy behind a batch"));

    // A fenced child behind a failed one is abandoned with the children after it
    pasid = any_pasid();
    entries.delete();
    entries.push_back(copy_descriptor(buffers.take(300, 7), buffers.take(300, 40), 300, record_flags(), pasid));
    entries.push_back(make_descriptor(8'h07, FLAG_CRAV | FLAG_RCR, pasid, records.take(), 0, 0, 64));
    entries.push_back(copy_descriptor(buffers.take(200, 1), buffers.take(200, 2), 200, record_flags(), pasid));
    entries.push_back(copy_descriptor(buffers.take(200, 3), buffers.take(200, 4), 200, record_flags() | FLAG_FENCE,
                                      pasid));
    entries.push_back(copy_descriptor(buffers.take(200, 5), buffers.take(200, 6), 200, record_flags(), pasid));
    outcome = submit(batch_descriptor(write_list(entries), entries.size(), pasid), 3, "batch abandoned at a fence");
    if (outcome.status != STATUS_BATCH_FAIL || outcome.bytes_completed != 3)
      bench_fail("model: batch abandoned at a fence");

    // Largest batch, of no-ops
    pasid = any_pasid();
    entries.delete();
    for (int index = 0; index < 256; index++)
      entries.push_back(make_descriptor(OPCODE_NOP, rng.chance(50) ? record_flags() : 24'd0, pasid, records.take(), 0, 0,
                                        0));
    void'(submit(batch_descriptor(write_list(entries), 256, pasid), 7, "batch of 256"));
    wait_idle();

    // Records against data in a stream of short copies
    for (int index = 0; index < 96; index++) begin
      wait_below(40);
      void'(submit_copy(4 + index % 4, rng.range(1, 256), -1, -1, "stream copy"));
      if (index % 24 == 0)
        void'(submit_batch(index / 24, rng.range(2, 12), "small batch"));
    end
    wait_idle();
    batches_on_every_queue();
  endtask

  // A copy child with a record on failure only, so that its item carries no record request
  function automatic line_t quiet_copy(bit [19:0] pasid, address_t source, int unsigned size,
                                       bit [23:0] flags = 24'd0);
    return make_descriptor(OPCODE_MOVE, FLAG_CRAV | flags, pasid, records.take(), source,
                           buffers.take(size, rng.range(0, 63)), size);
  endfunction

  // Each queue in turn runs a fence, an abandoned tail, a list fault in its second chunk and a batch
  // without a record of its own. The queues take turns so that only one queue's items pass the front
  // end's pipeline at a time, which fixes what a batch record sees there.
  task automatic batches_on_every_queue();
    bit [19:0] pasid;
    line_t entries[$];
    address_t list;
    address_t source;
    address_t middle;
    expectation outcome;
    int count;
    int fault_entry;

    // A fenced copy that does not wait reads its source long before the copy ahead of it writes it
    read_delay_min = 60;
    read_delay_max = 100;
    for (int queue = 0; queue < 8; queue++) begin
      // Fence behind the copy that writes the fenced child's source
      pasid = any_pasid();
      source = buffers.take(1024, rng.range(0, 63));
      middle = buffers.take(1024, rng.range(0, 63));
      entries.delete();
      entries.push_back(make_descriptor(OPCODE_MOVE, FLAG_CRAV, pasid, records.take(), source, middle, 1024));
      entries.push_back(quiet_copy(pasid, middle, 1024, FLAG_FENCE));
      void'(submit(batch_descriptor(write_list(entries), 2, pasid), queue, "fence behind a copy"));
      wait_idle();

      // A child that faults in its engine fails the batch, so the fenced child and the one after it
      // are abandoned
      pasid = any_pasid();
      source = buffers.take(512, rng.range(0, 63));
      mark_fault(line_of(source) + 64 * rng.range(1, 7));
      entries.delete();
      entries.push_back(quiet_copy(pasid, source, 512));
      entries.push_back(copy_descriptor(buffers.take(200, 1), buffers.take(200, 2), 200, record_flags(), pasid));
      entries.push_back(copy_descriptor(buffers.take(200, 3), buffers.take(200, 4), 200, record_flags() | FLAG_FENCE,
                                        pasid));
      entries.push_back(copy_descriptor(buffers.take(200, 5), buffers.take(200, 6), 200, record_flags(), pasid));
      outcome = submit(batch_descriptor(write_list(entries), 4, pasid), queue, "batch abandoned after a fault");
      if (outcome.status != STATUS_BATCH_FAIL || outcome.bytes_completed != 2)
        bench_fail("model: batch abandoned after a child fault");
      wait_idle();

      // List fault in the second chunk of 16
      pasid = any_pasid();
      entries.delete();
      for (int index = 0; index < 24; index++)
        entries.push_back(random_child(pasid));
      list = write_list(entries);
      fault_entry = 16 + rng.range(1, 7);
      mark_fault(list + 64 * fault_entry);
      outcome = submit(batch_descriptor(list, 24, pasid), queue, "list fault in the second chunk");
      if (outcome.status != STATUS_BATCH_PAGE_FAULT || outcome.bytes_completed != fault_entry)
        bench_fail("model: list fault in the second chunk");
      wait_idle();

      // Children that all ask for records under a batch that does not, so no batch record
      pasid = any_pasid();
      count = 16 + queue;
      entries.delete();
      for (int index = 0; index < count; index++)
        if (index % 2)
          entries.push_back(make_descriptor(OPCODE_FILL, record_flags(), pasid, records.take(), rng.next(),
                                            buffers.take(100, rng.range(0, 63)), 100));
        else
          entries.push_back(copy_descriptor(buffers.take(100, rng.range(0, 63)), buffers.take(100, rng.range(0, 63)),
                                            100, record_flags(), pasid));
      outcome = submit(batch_descriptor(write_list(entries), count, pasid, FLAG_CRAV), queue,
                       "batch without a record");
      if (outcome.status != STATUS_SUCCESS || outcome.has_record)
        bench_fail("model: successful batch without RCR");
      wait_idle();
    end
    read_delay_min = 2;
    read_delay_max = 40;
  endtask

  task automatic test_head_timing();
    address_t source;
    expectation outcome;
    longint start;
    longint base;
    start_up();

    // Lines 1 and 2 arrive at every offset around line 0
    for (int first_delay = -2; first_delay <= 6; first_delay++)
      for (int second_delay = -2; second_delay <= 8; second_delay++) begin
        source = buffers.take(256, 0);
        for (int line_index = 0; line_index < 4; line_index++)
          held_line[source + 64 * line_index] = 1;
        outcome = submit(copy_descriptor(source, buffers.take(256, rng.range(0, 63)), 256, record_flags()),
                         rng.below(8), "head timing copy");
        start = cycle;
        while (!request_seen.exists(source) || !request_seen.exists(source + 64) || !request_seen.exists(source + 128)
               || !request_seen.exists(source + 192)) begin
          @(posedge clk);
          if (cycle - start > 2000)
            bench_fail("the four reads of a head timing copy were not requested");
        end
        base = cycle + 4;
        release_at[source] = base;
        release_at[source + 64] = base + first_delay;
        release_at[source + 128] = base + second_delay;
        release_at[source + 192] = base + rng.range(-2, 10);
        wait_for(outcome, 3000);
      end
    held_line.delete();
    release_at.delete();

    // Random timing, with a wide return window
    read_delay_min = 0;
    read_delay_max = 12;
    read_window = 16;
    for (int index = 0; index < 200; index++) begin
      wait_below(16);
      void'(submit_copy(index % 8, rng.range(1, 1024)));
    end
  endtask

  task automatic test_errors();
    byte unsigned unsupported[$] = '{8'h02, 8'h07, 8'h08, 8'h09, 8'h0F, 8'h12, 8'h20, 8'h81, 8'hFF};
    bit [15:0] unmapped[$] = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h0044, 16'h0100, 16'h8000, 16'hFFFC};
    int bad_counts[$] = '{0, 1, 257, 1000};
    int record_misalignments[$] = '{8, 16, 24, 40, 63};
    bit [19:0] pasid = any_pasid();
    address_t source;
    address_t destination;
    address_t list;
    bit [31:0] value;
    int retries_before;
    expectation fills[$];
    expectation stalls[$];
    int queued = 0;
    start_up();

    // Register map
    reg_write(REG_ID, 32'd0);
    reg_expect(REG_ID, BLOCK_ID);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_0001);
    reg_write(REG_WQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_WQ_ENABLE, 32'h0000_00FF);
    reg_expect(REG_STATUS, 32'h0000_0001);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_0001);
    reg_write(REG_RETRY_COUNT, 32'h0000_1234);
    reg_expect(REG_RETRY_COUNT, 32'd0);
    reg_write(REG_WQ_OCCUPANCY, 32'hFFFF_FFFF);
    reg_expect(REG_WQ_OCCUPANCY, 32'd0);
    reg_write(REG_WQ_OCCUPANCY + 16'd28, 32'hFFFF_FFFF);
    reg_expect(REG_WQ_OCCUPANCY + 16'd28, 32'd0);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'd0);
    end

    // Every decoder check. Buffers are real, so a descriptor that runs anyway writes outside every
    // destination.
    source = buffers.take(256, 3);
    destination = buffers.take(256, 17);
    foreach (unsupported[index])
      void'(submit(make_descriptor(unsupported[index], FLAG_CRAV | FLAG_RCR, pasid, records.take(), source, destination,
                                   256), index % 8, "unsupported opcode", EXPECT_ACCEPT));
    void'(submit(make_descriptor(8'h02, FLAG_RCR, pasid, records.take(), source, destination, 256), 1,
                 "unsupported opcode, no record", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_MOVE, FLAG_RCR, pasid, records.take(), source, destination, 256), 2,
                 "record without address", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_FILL, FLAG_RCR | FLAG_CACHE_CONTROL, pasid, records.take(), 0, destination, 256),
                 3, "record without address", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, pasid, records.take(), source, destination, 0), 4,
                 "size 0", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_MOVE, FLAG_CRAV, pasid, records.take(), source, destination, 0), 5,
                 "size 0, error record only", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_FILL, FLAG_CRAV | FLAG_RCR, pasid, records.take(), 0, destination,
                                 MAX_TRANSFER_BYTES + 1), 6, "size over the limit", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_COMPARE, FLAG_CRAV | FLAG_RCR, pasid, records.take(), source, destination, 0),
                 7, "compare of size 0", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_CRC, FLAG_CRAV | FLAG_RCR, pasid, records.take(), source, 0, 32'hFFFF_FFFF), 0,
                 "crc size over the limit", EXPECT_ACCEPT));
    list = buffers.take(64 * 300, 0);
    foreach (bad_counts[index])
      void'(submit(make_descriptor(OPCODE_BATCH, FLAG_CRAV | FLAG_RCR, pasid, records.take(), list, 0, bad_counts[index]),
                   index, "batch count", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_BATCH, FLAG_CRAV | FLAG_RCR, pasid, records.take(), list + 8, 0, 2), 4,
                 "batch list not aligned", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_BATCH, FLAG_CRAV | FLAG_RCR, pasid, records.take(), list + 32, 0, 1), 5,
                 "batch count before list alignment", EXPECT_ACCEPT));
    foreach (record_misalignments[index])
      void'(submit(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, pasid, records.take() + 64 * 4 +
                                   record_misalignments[index], source, destination, 256), index, "record not aligned",
                   EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_BATCH, FLAG_CRAV | FLAG_RCR, pasid, records.take() + 64 * 8 + 4, list, 0, 4), 6,
                 "batch record not aligned", EXPECT_ACCEPT));
    void'(submit(make_descriptor(8'h33, FLAG_CRAV, pasid, records.take() + 64 * 8 + 12, source, destination, 256), 7,
                 "opcode before record alignment", EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_NOP, FLAG_CRAV | FLAG_RCR, pasid, records.take(), 0, 0, 0), 1, "nop",
                 EXPECT_ACCEPT));
    void'(submit(make_descriptor(OPCODE_NOP, 24'd0, pasid, records.take(), 0, 0, 0), 2, "silent nop", EXPECT_ACCEPT));
    wait_idle();

    // Largest transfers, ended early by a fault
    source = buffers.take(MAX_TRANSFER_BYTES, 0);
    mark_fault(source + 3 * 64);
    void'(submit(make_descriptor(OPCODE_COMPARE_PATTERN, FLAG_CRAV | FLAG_RCR, pasid, records.take(), source,
                                 rng.next(), MAX_TRANSFER_BYTES), 3, "largest compare pattern", EXPECT_ACCEPT));
    source = buffers.take(MAX_TRANSFER_BYTES, 0);
    mark_fault(source + 64);
    void'(submit(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, pasid, records.take(), source,
                                 buffers.take(MAX_TRANSFER_BYTES, 0), MAX_TRANSFER_BYTES), 4, "largest move",
                 EXPECT_ACCEPT));
    wait_idle();

    // Disabled queue, then disabled device
    configure(1, 8'hFE);
    void'(submit(copy_descriptor(buffers.take(100, 1), buffers.take(100, 2), 100), 0, "to a disabled queue",
                 EXPECT_RETRY));
    void'(submit(copy_descriptor(buffers.take(100, 1), buffers.take(100, 2), 100), 1, "to an enabled queue",
                 EXPECT_ACCEPT));
    wait_idle();
    configure(0, 8'hFF);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0003);
    for (int queue = 0; queue < 8; queue++)
      void'(submit(copy_descriptor(buffers.take(100, 1), buffers.take(100, 2), 100), queue, "to a disabled device",
                   EXPECT_RETRY));
    wait_idle();
    configure(1, 8'hFF);

    // Full queue, with the write port closed so that nothing drains. Queue 2 is fed first until every
    // engine slot holds an item that cannot finish; otherwise the engines go on taking items out of
    // queue 3 while it fills and its occupancy says nothing about when the retries began.
    write_ready_percent = 0;
    for (int index = 0; index < 24; index++)
      stalls.push_back(submit(make_descriptor(OPCODE_FILL, FLAG_CRAV | FLAG_RCR, pasid, records.take(), rng.next(),
                                              buffers.take(64, 0), 64), 2, "fill to stall the engines",
                              DROP_ON_RETRY));
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    repeat (200)
      @(posedge clk);
    retries_before = retries_seen;
    for (int index = 0; index < 40; index++)
      fills.push_back(submit(make_descriptor(OPCODE_FILL, FLAG_CRAV | FLAG_RCR, pasid, records.take(), rng.next(),
                                             buffers.take(64, 0), 64), 3, "fill into a full queue", DROP_ON_RETRY));
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    foreach (fills[index])
      queued += fills[index].accepted;
    if (retries_seen == retries_before)
      bench_fail("forty fills into one stalled queue drew no retry");
    reg_read(REG_WQ_OCCUPANCY + 16'd12, value);
    if (value != 32'd16 || queued < 16)
      bench_fail($sformatf("queue 3 gave retries with WQ_OCC_3 at %0d; %0d fills were queued, %0d retried", value, queued,
                           retries_seen - retries_before));
    reg_read(REG_STATUS, value);
    if (value[11:8] == 4'd0 || value[15:12] != 4'd0)
      bench_fail($sformatf("STATUS reads %h with every engine stalled on the write port", value));
    reg_expect(REG_RETRY_COUNT, 32'(retries_seen));
    register_aliases(pasid);
    write_ready_percent = 100;
    wait_idle();
    reg_expect(REG_WQ_OCCUPANCY + 16'd12, 32'd0);
  endtask

  function automatic bit is_register(bit [15:0] address);
    return address inside {REG_ID, REG_CONTROL, REG_WQ_ENABLE, REG_STATUS, REG_RETRY_COUNT}
           || (address >= REG_WQ_OCCUPANCY && address < REG_WQ_OCCUPANCY + 16'd32 && address[1:0] == 2'd0);
  endfunction

  // An address one bit away from a register reads 0 and takes no write. Run with the engines stalled,
  // so that every queue can be made to hold descriptors and no register reads 0.
  task automatic register_aliases(bit [19:0] pasid);
    bit [15:0] registers[$] = '{REG_ID, REG_CONTROL, REG_WQ_ENABLE, REG_STATUS, REG_RETRY_COUNT};
    bit aliases[bit [15:0]];
    bit [15:0] written[$];
    bit [31:0] value;

    for (int queue = 0; queue < 8; queue++) begin
      registers.push_back(REG_WQ_OCCUPANCY + 16'(4 * queue));
      repeat (3)
        void'(submit(make_descriptor(OPCODE_FILL, FLAG_CRAV | FLAG_RCR, pasid, records.take(), rng.next(),
                                     buffers.take(64, 0), 64), queue, "fill held in its queue", DROP_ON_RETRY));
    end
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    foreach (registers[index]) begin
      reg_read(registers[index], value);
      if (value == 32'd0)
        bench_fail($sformatf("register %h reads 0, so its aliases cannot be told from it", registers[index]));
    end

    foreach (registers[index])
      for (int address_bit = 2; address_bit < 16; address_bit++)
        if (!is_register(registers[index] ^ (16'd1 << address_bit)))
          aliases[registers[index] ^ (16'd1 << address_bit)] = 1;
    foreach (aliases[address])
      reg_expect(address, 32'd0);
    for (int address_bit = 2; address_bit < 16; address_bit++) begin
      written.push_back(REG_CONTROL ^ (16'd1 << address_bit));
      written.push_back(REG_WQ_ENABLE ^ (16'd1 << address_bit));
    end
    foreach (written[index])
      if (!is_register(written[index]))
        reg_write(written[index], 32'd0);
    reg_expect(REG_CONTROL, 32'd1);
    reg_expect(REG_WQ_ENABLE, 32'h0000_00FF);
    $display("register aliases: %0d addresses read, writes to the neighbours of CONTROL and WQ_ENABLE ignored",
             aliases.num());
  endtask

  // With the write port closed, every engine fills up with beats and front-end error records pile
  // up in the completion writer. Once the port opens, every writer must get its turn.
  task automatic test_arbiter();
    start_up();
    read_delay_min = 2;
    read_delay_max = 10;
    read_window = 4;
    for (int index = 0; index < 4; index++)
      void'(submit_copy(index, 4096, -1, -1, "long copy"));
    repeat (100)
      @(posedge clk);
    write_ready_percent = 0;
    for (int index = 0; index < 16; index++)
      void'(submit(make_descriptor(8'h02, FLAG_CRAV, any_pasid(), records.take(), 0, 0, 64), 5 + index % 3,
                   "error record"));
    for (int index = 0; index < 4; index++)
      void'(submit_copy(4, 64, 0, 0, "64-byte copy"));
    repeat (300)
      @(posedge clk);
    arbiter_watch = 1;
    watch_started_at = cycle + 1;
    write_ready_percent = 100;
    for (int index = 0; index < 40; index++) begin
      wait_below(20);
      void'(submit_copy(4, 64, 0, 0, "64-byte copy"));
      if (index % 4 == 0)
        void'(submit_copy(index % 4, 4096, -1, -1, "long copy"));
    end
    wait_idle();
    arbiter_watch = 0;
    $display("records due at most %0d; longest engine waits %0d %0d %0d %0d over %0d %0d %0d %0d writes; record gap %0d over %0d records",
             records_due_max, engine_wait_max[0], engine_wait_max[1], engine_wait_max[2], engine_wait_max[3],
             engine_writes_watched[0], engine_writes_watched[1], engine_writes_watched[2], engine_writes_watched[3],
             record_gap_max, records_watched);
    if (records_due_max < 4)
      bench_fail("the arbiter run never had four records due");
    for (int engine = 0; engine < 4; engine++)
      if (engine_wait_max[engine] > ARBITER_BOUND)
        bench_fail($sformatf("engine %0d waited %0d cycles for a write grant with records pending", engine,
                             engine_wait_max[engine]));
    if (records_watched == 0 || record_gap_max > ARBITER_BOUND)
      bench_fail($sformatf("records waited %0d cycles for a write grant", record_gap_max));

    // Read grants keep their rotation while the mesh holds off the request port two cycles in five
    read_stall_period = 5;
    read_stall_cycles = 2;
    read_order_watch = 1;
    for (int index = 0; index < 8; index++)
      void'(submit_copy(index, 8192, -1, -1, "copy under read stalls"));
    wait_idle();
    read_order_watch = 0;
    read_stall_period = 0;
    $display("read grants checked for their order: %0d", read_order_checked);
    if (read_order_checked < 1000)
      bench_fail($sformatf("only %0d read grants were checked for their order", read_order_checked));
  endtask

  // Model self-check against the figures quoted for it
  function automatic void check_model();
    byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    model scratch = new();
    expectation outcome;
    if (crc32c(32'd0, text, 9) != 32'hE306_9283)
      bench_fail("model: CRC32C of 123456789 is not E3069283");
    outcome = scratch.predict(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, 1, 64'h8000, 64'h1005, 64'h303D, 200), 0);
    if (outcome.sources.size() != 4 || outcome.enables.num() != 5 || outcome.data_bytes() != 200)
      bench_fail("model: copy from offset 5 to offset 61 is not four source and five destination lines");
    scratch.faulting[64'h1140] = 1;
    outcome = scratch.predict(make_descriptor(OPCODE_MOVE, FLAG_CRAV | FLAG_RCR, 1, 64'h8000, 64'h1000, 64'h2020, 4096), 0);
    if (outcome.status != STATUS_PAGE_FAULT || outcome.bytes_completed != 320 || outcome.data_bytes() != 320)
      bench_fail("model: copy with source line 5 faulting");
  endfunction

  localparam int PIPELINE_CYCLES = 11;
  localparam int LATENCY_LIMIT = 16;

  function automatic void check_read_rules(expectation reader, address_t address);
    if (fence_watch && reader.batch != null && (reader.flags & FLAG_FENCE) != 0)
      foreach (reader.batch.children[index]) begin
        expectation earlier = reader.batch.children[index];
        if (earlier == reader)
          break;
        if (earlier.writes_left != 0)
          bench_fail($sformatf({"fence: %s read line %h while %0d data lines of %s were not accepted at the ",
                                "write port; a child with Fence waits until the earlier children of its batch have ",
                                "completed"}, reader.describe(), address, earlier.writes_left, earlier.describe()));
      end
    if (drain_watch && reader.record_seen)
      bench_fail($sformatf({"fault drain: read of line %h of %s moved after its record; after a fault the engine ",
                            "stops sending reads and waits for its outstanding tags before it reports"}, address,
                           reader.describe()));
    if (reader.first_next + reader.second_next == 1) begin
      if (latency_watch)
        taken_order[reader.engine].push_back(reader);
      if (rate_watch && first_read_at < 0)
        first_read_at = cycle;
    end
  endfunction

  function automatic void check_record_rules(expectation owner);
    if (drain_watch && owner.reads_outstanding != 0)
      bench_fail($sformatf({"fault drain: record of %s accepted with %0d of its reads not yet completed; after a ",
                            "fault the engine waits for its outstanding tags before it reports"}, owner.describe(),
                           owner.reads_outstanding));
  endfunction

  function automatic void check_rejected_read(address_t address);
    if (rejected_reads.exists(address))
      bench_fail($sformatf({"record check: read of line %h of %s; a descriptor with CRAV set and its record address ",
                            "not 32-byte aligned fails with status 1B and never reaches an engine"}, address,
                           rejected_reads[address]));
  endfunction

  function automatic void check_rejected_write(address_t address, bit [63:0] enables);
    if (rejected_writes.exists(address))
      bench_fail($sformatf({"record check: write of line %h (byte enables %h) of %s; a descriptor with CRAV set and ",
                            "its record address not 32-byte aligned fails with status 1B and never reaches an engine"},
                           address, enables, rejected_writes[address]));
  endfunction

  // A run may name several tests, each from a fresh bench and a fresh reset
  task automatic restart_bench();
    rng = new(64'(seed) ^ 64'h5EED_0000_0000_0000);
    reference_model = new();
    mesh_memory = new();
    board = new();
    buffers = new(64'h0000_1000_0000_0000);
    records = new(64'h0000_2000_0000_0000);
    read_delay_min = 4;
    read_delay_max = 40;
    read_window = 8;
    read_ready_percent = 100;
    read_stall_period = 0;
    read_stall_cycles = 0;
    write_ready_percent = 100;
    held_line.delete();
    release_at.delete();
    request_seen.delete();
    completion_seen.delete();
    reads_accepted = 0;
    retries_seen = 0;
    first_submit_at = -1;
    exact_reset_edges = 0;
    quiet_after_reset = 0;
    paced_engine = -1;
    arbiter_watch = 0;
    read_order_watch = 0;
    watchdog_limit = cycle + 400000;
  endtask

  // Parts of a run left out with +skip=PART[,PART], to show each part on its own
  string skipped_parts[$];

  function automatic bit skipped(string part);
    foreach (skipped_parts[index])
      if (skipped_parts[index] == part)
        return 1;
    return 0;
  endfunction

  function automatic void split_names(string text, ref string names[$]);
    int start = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // Each batch holds a move from A to B and a fenced move from B to C. The write port is mostly
  // closed, so that the first child's last beat waits in the port's output buffer.
  task automatic test_fence_order();
    int batches = 240;
    int unsigned bytes = 0;
    void'($value$plusargs("batches=%d", batches));
    start_up();
    read_delay_min = 1;
    read_delay_max = 4;
    write_ready_percent = 25;
    fence_watch = 1;
    for (int index = 0; index < batches; index++) begin
      bit [19:0] pasid = any_pasid();
      int unsigned size = rng.range(1, 200);
      address_t first = buffers.take(size, rng.range(0, 63));
      address_t middle = buffers.take(size, rng.range(0, 63));
      address_t last = buffers.take(size, rng.range(0, 63));
      line_t entries[$];
      expectation outcome;
      entries.push_back(make_descriptor(OPCODE_MOVE, rng.chance(50) ? record_flags() : FLAG_CRAV, pasid, records.take(),
                                        first, middle, size));
      entries.push_back(make_descriptor(OPCODE_MOVE, (rng.chance(50) ? record_flags() : FLAG_CRAV) | FLAG_FENCE, pasid,
                                        records.take(), middle, last, size));
      wait_below(24);
      outcome = submit(batch_descriptor(write_list(entries), 2, pasid), index % 8, "fenced pair");
      if (outcome.status != STATUS_SUCCESS || outcome.children[1].data_bytes() != size)
        bench_fail("model: fenced pair");
      bytes += size;
    end
    wait_idle();
    fence_watch = 0;
    $display("fenced pairs %0d, %0d bytes moved twice", batches, bytes);
  endtask

  // Reset pulses of two to five edges on an idle block, with descriptors offered all the time
  task automatic test_reset_pulse();
    start_up();
    for (int round = 0; round < 2; round++)
      for (int width = 2; width <= 5; width++) begin
        if (skipped($sformatf("width%0d", width)))
          continue;
        for (int index = 0; index < 48; index++)
          void'(submit(with_noise(make_descriptor(OPCODE_NOP, record_flags(), any_pasid(), records.take(), 0, 0, 0)),
                       rng.below(8), "nop offered across a reset pulse", DROP_ON_RETRY));
        repeat (rng.range(4, 12))
          @(posedge clk);
        pulse_clk_reset(width);
        settle_after_reset();
        configure(1, 8'hFF);
      end
  endtask

  // Edge k of the pulse is E(k), and R1 is the edge after the last low one. The readies are
  // sampled low from E6, the edge after E5, through R11.
  task automatic pulse_clk_reset(int width);
    assert_clk_reset();
    for (int edge_index = 1; edge_index <= width + 11; edge_index++) begin
      @(posedge clk);
      if (edge_index >= 6 && (sub_ready !== 1'b0 || mesh_rdcpl_ready !== 1'b0))
        bench_fail($sformatf({"reset pulse: %s is %b at edge E%0d (R%0d) of a reset held low for %0d edges; sub_ready ",
                              "and mesh_rdcpl_ready stay low from E5 to R11 for every legal reset"},
                             sub_ready !== 1'b0 ? "sub_ready" : "mesh_rdcpl_ready",
                             sub_ready !== 1'b0 ? sub_ready : mesh_rdcpl_ready, edge_index, edge_index - width,
                             width));
      if (edge_index == width)
        release_clk_reset();
    end

    // Descriptors queued up to E5 are lost with the rest
    foreach (board.active[index])
      board.lose(board.active[index]);
  endtask

  // Moves of 4 KiB that fault on one of their first seven lines, with the read port mostly closed,
  // then compares that fault with or without a difference ahead of the fault
  task automatic test_fault_drain();
    byte unsigned data[$];
    start_up();
    read_ready_percent = 30;
    read_delay_min = 1;
    read_delay_max = 3;
    drain_watch = 1;

    // Moves
    for (int index = 0; index < (skipped("moves") ? 0 : 40); index++) begin
      address_t source = buffers.take(4096, rng.range(0, 63));
      mark_fault(line_of(source) + 64 * rng.range(0, 6));
      wait_below(16);
      void'(submit(copy_descriptor(source, buffers.take(4096, rng.range(0, 63)), 4096, record_flags()), index % 8,
                   "move ended by a fault"));
    end

    // Compares, half with a difference ahead of the fault
    for (int index = 0; index < (skipped("compares") ? 0 : 16); index++) begin
      int offset = rng.range(0, 63);
      address_t first = buffers.take(4096, offset);
      address_t second = buffers.take(4096, offset);
      int fault_line = rng.range(1, 6);
      address_t faulting = (index % 4 < 2 ? line_of(first) : line_of(second)) + 64 * fault_line;
      reference_model.reference.read_bytes(first, 4096, data);
      if (index % 2 == 0)
        data[rng.below(int'(line_of(first) + 64 * fault_line - first))] ^= 8'(rng.range(1, 255));
      poke_bytes(second, data);
      mark_fault(faulting);
      wait_below(16);
      void'(submit(with_noise(make_descriptor(OPCODE_COMPARE, record_flags(), any_pasid(), records.take(), first,
                                              second, 4096)), index % 8, "compare ended by a fault"));
    end

    // Compare patterns, the same way
    for (int index = 0; index < (skipped("patterns") ? 0 : 16); index++) begin
      address_t source = buffers.take(4096, rng.range(0, 63));
      bit [63:0] pattern = rng.next();
      int fault_line = rng.range(1, 6);
      data.delete();
      for (int position = 0; position < 4096; position++)
        data.push_back(pattern[8*(position % 8) +: 8]);
      if (index % 2 == 0)
        data[rng.below(int'(line_of(source) + 64 * fault_line - source))] ^= 8'(rng.range(1, 255));
      poke_bytes(source, data);
      mark_fault(line_of(source) + 64 * fault_line);
      wait_below(16);
      void'(submit(with_noise(make_descriptor(OPCODE_COMPARE_PATTERN, record_flags(), any_pasid(), records.take(),
                                              source, pattern, 4096)), index % 8, "compare pattern ended by a fault"));
    end
    wait_idle();
    drain_watch = 0;
  endtask

  // Latency from a completion to the first write beat that it lets go, for completions that arrived
  // at least quiet cycles after every earlier line of their engine, so that the head was waiting for
  // them alone
  function automatic int head_latency(int quiet, output int samples, output string worst_line);
    int worst = 0;
    samples = 0;
    worst_line = "";
    for (int engine = 0; engine < 4; engine++) begin
      longint head_ready = -1000;
      for (int position = 0; position < taken_order[engine].size(); position++) begin
        expectation item = taken_order[engine][position];
        address_t source = item.descriptor[128 +: 64];
        address_t destination = item.descriptor[192 +: 64];
        address_t last_byte = destination + item.descriptor[256 +: 32] - 1;
        address_t target = line_of(destination);
        bit writes = item.opcode inside {OPCODE_MOVE, OPCODE_COPY_CRC};
        foreach (item.first_walk[index]) begin
          address_t line_address = item.first_walk[index];
          longint earlier = head_ready;
          longint returned;
          int latency;
          if (!completion_seen.exists(line_address)) begin
            bench_fail($sformatf("no completion seen for line %h of %s", line_address, item.describe()));
            return worst;
          end
          returned = completion_seen[line_address];
          if (returned > head_ready)
            head_ready = returned;
          if (!writes || target > line_of(last_byte)
              || last_source_line(target, source, destination, last_byte) != line_address)
            continue;

          // First destination line that ends in this source line
          if (returned - earlier >= quiet) begin
            if (!first_valid_at.exists(target)) begin
              bench_fail($sformatf("no write seen for line %h of %s", target, item.describe()));
              return worst;
            end
            latency = int'(first_valid_at[target] - returned);
            samples++;
            if (!latency_histogram.exists(latency))
              latency_histogram[latency] = 0;
            latency_histogram[latency]++;
            if (latency > worst) begin
              worst = latency;
              worst_line = $sformatf("source line %0d of %0d of %s, completion at cycle %0d, engine %0d", index,
                                     item.first_walk.size(), item.describe(), returned, engine);
            end
          end
          while (target <= line_of(last_byte)
                 && last_source_line(target, source, destination, last_byte) == line_address)
            target += 64;
        end
      end
    end
    return worst;
  endfunction

  function automatic address_t last_source_line(address_t target, address_t source, address_t destination,
                                                address_t last_byte);
    address_t end_byte = target + 63 < last_byte ? target + 63 : last_byte;
    return line_of(end_byte - destination + source);
  endfunction

  // A copy with CRC whose head waits for each line, then a mix of small descriptors
  task automatic test_crc_latency();
    int descriptors = 2500;
    int samples;
    int worst;
    string worst_line;
    void'($value$plusargs("descriptors=%d", descriptors));
    start_up();
    latency_watch = 1;

    // Copy with CRC alone
    read_delay_min = 1;
    read_delay_max = 1;
    for (int round = 0; round < (skipped("alone") ? 0 : 4); round++) begin
      address_t source = buffers.take(192, 0);
      address_t destination = buffers.take(192, 0);
      expectation outcome;
      longint start = cycle;
      for (int line_index = 0; line_index < 3; line_index++)
        held_line[source + 64 * line_index] = 1;
      outcome = submit(with_noise(make_descriptor(OPCODE_COPY_CRC, record_flags(), any_pasid(), records.take(), source,
                                                  destination, 192, {32'd0, 32'(rng.next())})), rng.below(8),
                       "copy with crc, lines 60 cycles apart");
      while (!request_seen.exists(source + 128) || request_seen[source + 128] < start) begin
        @(posedge clk);
        if (cycle - start > 2000)
          bench_fail("the three reads of the copy with crc were not requested");
      end
      for (int line_index = 0; line_index < 3; line_index++)
        release_at[source + 64 * line_index] = cycle + 4 + 60 * line_index;
      wait_for(outcome, 3000);
      for (int line_index = 0; line_index < 3; line_index++) begin
        int latency = int'(first_valid_at[destination + 64 * line_index] - completion_seen[source + 64 * line_index]);
        $display("copy with crc alone: line %0d written %0d cycles after its completion", line_index, latency);
        if (latency > PIPELINE_CYCLES)
          bench_fail($sformatf({"crc latency: line %0d of a copy with CRC alone reached the write port %0d cycles ",
                                "after its completion; with the head line present and the port ready it takes %0d"},
                               line_index, latency, PIPELINE_CYCLES));
      end
    end
    held_line.delete();
    release_at.delete();
    for (int engine = 0; engine < 4; engine++)
      taken_order[engine].delete();

    // Mix of small descriptors
    latency_histogram.delete();
    read_delay_min = 1;
    read_delay_max = 20;
    for (int index = 0; index < (skipped("mix") ? 0 : descriptors); index++) begin
      int unsigned size = rng.range(1, 130);
      wait_below(64);
      case (index % 4)
        0: void'(submit_crc(index % 8, size, rng.range(0, 63)));
        1: void'(submit_copy_crc(index % 8, size, rng.range(0, 63), rng.range(0, 63)));
        2: void'(submit_copy(index % 8, size));
        default: void'(submit_pattern(index % 8, size, rng.range(0, 63), rng.chance(50) ? -1 : rng.below(size)));
      endcase
    end
    wait_idle();
    latency_watch = 0;
    worst = head_latency(10, samples, worst_line);
    if (skipped("mix"))
      return;
    $display("lines measured %0d, worst %s", samples, worst_line);
    foreach (latency_histogram[latency])
      $display("  latency %0d cycles: %0d lines", latency, latency_histogram[latency]);
    $display("FIGURE crc_cpl_to_wr_cycles %0d", worst);
    if (samples < 500)
      bench_fail($sformatf("only %0d lines of the mix were measured", samples));
    if (worst > LATENCY_LIMIT)
      bench_fail($sformatf({"crc latency: a completion reached its write %0d cycles later (%s); a completion for ",
                            "the head line reaches its write within %0d cycles"}, worst, worst_line, LATENCY_LIMIT));
  endtask

  // Every engine slot holds a move that the closed write port stalls, and every queue holds 16 fills
  task automatic stall_with_full_queues(bit [19:0] pasid, ref expectation moves[$]);
    bit [31:0] value;
    int reads_before;
    moves.delete();
    write_ready_percent = 0;
    for (int queue = 0; queue < 8; queue++)
      moves.push_back(submit(copy_descriptor(buffers.take(32768, 0), buffers.take(32768, 0), 32768, record_flags()),
                             queue, "move stalled by the write port", EXPECT_ACCEPT));
    do begin
      reads_before = reads_accepted;
      repeat (100)
        @(posedge clk);
    end while (reads_accepted != reads_before || waiting_submissions.size() > 0 || submitting
               || awaiting_response.size() > 0);
    reg_read(REG_STATUS, value);
    if (value[11:8] != 4'hF)
      bench_fail($sformatf("STATUS reads %h with a move for every engine slot", value));

    for (int queue = 0; queue < 8; queue++)
      repeat (20)
        void'(submit(make_descriptor(OPCODE_FILL, FLAG_CRAV | FLAG_RCR, pasid, records.take(), rng.next(),
                                     buffers.take(64, 0), 64), queue, "fill in a full queue", DROP_ON_RETRY));
    while (waiting_submissions.size() > 0 || submitting || awaiting_response.size() > 0)
      @(posedge clk);
    for (int queue = 0; queue < 8; queue++) begin
      reg_read(REG_WQ_OCCUPANCY + 16'(4 * queue), value);
      if (value != 32'd16)
        bench_fail($sformatf("WQ_OCC_%0d reads %0d after twenty fills with the engines stalled", queue, value));
    end
  endtask

  function automatic bit running_outside(bit [7:0] held_queues);
    void'(open_count());
    foreach (open_work[index])
      if (!held_queues[open_work[index].queue])
        return 1;
    return 0;
  endfunction

  // The port opens, and every descriptor that may run finishes
  task automatic drain_enabled(expectation moves[$], bit [7:0] held_queues);
    longint start = cycle;
    write_ready_percent = 100;
    foreach (moves[index])
      wait_for(moves[index], 20000);
    while (running_outside(held_queues)) begin
      @(posedge clk);
      if (cycle - start > 30000)
        report_stall("the enabled queues to drain");
    end
    repeat (1000)
      @(posedge clk);
  endtask

  task automatic expect_held(int queue, string when);
    bit [31:0] value;
    reg_read(REG_WQ_OCCUPANCY + 16'(4 * queue), value);
    if (value != 32'd16)
      bench_fail($sformatf({"queue disable: WQ_OCC_%0d reads %0d %s, expected 16; a register write takes effect ",
                            "before reg_ack rises, and a disabled queue or device holds the descriptors queued there"},
                           queue, value, when));
  endtask

  // Queue q is disabled with its 16 fills queued behind a stalled block, and must hold them while
  // the rest drains. Then the device is disabled the same way.
  task automatic test_queue_disable();
    bit [19:0] pasid = any_pasid();
    expectation moves[$];
    start_up();

    // Each queue in turn
    for (int queue = 0; queue < (skipped("queues") ? 0 : 8); queue++) begin
      stall_with_full_queues(pasid, moves);
      configure(1, 8'hFF & ~(8'd1 << queue));
      expect_held(queue, "once the write clearing its WQ_ENABLE bit was acknowledged");
      drain_enabled(moves, 8'd1 << queue);
      expect_held(queue, "after the rest of the block drained with its WQ_ENABLE bit clear");
      configure(1, 8'hFF);
      wait_idle();
    end

    // Device
    if (skipped("device"))
      return;
    stall_with_full_queues(pasid, moves);
    configure(0, 8'hFF);
    for (int queue = 0; queue < 8; queue++)
      expect_held(queue, "once the write clearing CONTROL.enable was acknowledged");
    drain_enabled(moves, 8'hFF);
    for (int queue = 0; queue < 8; queue++)
      expect_held(queue, "after the engines drained with CONTROL.enable clear");
    configure(1, 8'hFF);
    wait_idle();
  endtask

  // Descriptors whose record address is not 32-byte aligned, with CRAV set and RCR clear
  function automatic expectation submit_misaligned(byte unsigned opcode, address_t record, int unsigned size,
                                                   int fault_line, string name);
    address_t first = opcode == OPCODE_FILL ? rng.next() : buffers.take(size, rng.range(0, 63));
    address_t second = opcode inside {OPCODE_MOVE, OPCODE_COPY_CRC, OPCODE_FILL, OPCODE_COMPARE} ?
                       buffers.take(size, rng.range(0, 63)) : (opcode == OPCODE_CRC ? 64'd0 : rng.next());
    expectation outcome;
    string described = $sformatf("%s with its record at %h", name, record);
    if (opcode != OPCODE_FILL)
      for (address_t line_address = line_of(first); line_address <= line_of(first + size - 1); line_address += 64)
        rejected_reads[line_address] = described;
    if (opcode == OPCODE_COMPARE)
      for (address_t line_address = line_of(second); line_address <= line_of(second + size - 1); line_address += 64)
        rejected_reads[line_address] = described;
    if (opcode inside {OPCODE_MOVE, OPCODE_COPY_CRC, OPCODE_FILL})
      for (address_t line_address = line_of(second); line_address <= line_of(second + size - 1); line_address += 64)
        rejected_writes[line_address] = described;
    if (fault_line >= 0)
      mark_fault(line_of(first) + 64 * fault_line);
    outcome = submit(make_descriptor(opcode, FLAG_CRAV, any_pasid(), record, first, second, size, rng.next()),
                     rng.below(8), described, EXPECT_ACCEPT);
    if (outcome.status != STATUS_BAD_RECORD || !outcome.has_record || outcome.sources.size() != 0)
      bench_fail($sformatf("model: %s", described));
    return outcome;
  endfunction

  task automatic test_record_align();
    byte unsigned opcodes[$] = '{OPCODE_MOVE, OPCODE_FILL, OPCODE_COMPARE, OPCODE_COMPARE_PATTERN, OPCODE_CRC,
                                 OPCODE_COPY_CRC};
    expectation outcomes[$];
    longint start;
    start_up();
    read_delay_min = 2;
    read_delay_max = 20;

    // Moves with and without a fault
    if (!skipped("faulting"))
      outcomes.push_back(submit_misaligned(OPCODE_MOVE, 64'h70_0000_001C, 100, 1, "move faulting on its second line"));
    if (!skipped("clean"))
      outcomes.push_back(submit_misaligned(OPCODE_MOVE, 64'h70_0000_1024, 100, -1, "move"));

    // Every operation that reads or writes
    for (int index = 0; index < (skipped("mixed") ? 0 : 24); index++) begin
      int unsigned size = rng.range(1, 300);
      byte unsigned opcode = opcodes[index % opcodes.size()];
      outcomes.push_back(submit_misaligned(opcode, records.take() + rng.range(1, 31), size, rng.chance(30) ? 0 : -1,
                                           $sformatf("opcode %02h", opcode)));
    end

    // Each gets its record
    start = cycle;
    foreach (outcomes[index])
      while (!outcomes[index].record_seen) begin
        @(posedge clk);
        if (cycle - start > 5000)
          bench_fail($sformatf({"record check: no record for %s; a descriptor with CRAV set and its record address ",
                                "not 32-byte aligned gets a record with status 1B at the address with bits 4:0 ",
                                "cleared"}, outcomes[index].describe()));
      end
    wait_idle();
    rejected_reads.delete();
    rejected_writes.delete();
  endtask

  // One engine alone, for a move, a CRC and a compare pattern of 128 KiB. At a line a cycle that is
  // 2,048 cycles, and the first read's 30 cycles and the 11 of the pipeline bring it to about 2,090,
  // or 62.7 bytes a cycle, so the bar is 62.
  localparam int RATE_BYTES = 131072;
  localparam real RATE_BAR = 62.0;

  task automatic measure_rate(string figure, expectation outcome);
    real rate;
    wait_for(outcome, 20000);
    rate_watch = 0;
    rate = real'(RATE_BYTES) / real'(board.last_record_at - first_read_at);
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate < RATE_BAR)
      bench_fail($sformatf({"engine rate: %s of %0d bytes alone took %0d cycles from its first read to its record, ",
                            "%0.2f bytes a cycle against %0.1f; one engine copies one line per cycle"},
                           outcome.describe(), RATE_BYTES, board.last_record_at - first_read_at, rate, RATE_BAR));
  endtask

  task automatic test_engine_rate();
    start_up();
    read_delay_min = 30;
    read_delay_max = 30;
    read_window = 1;
    if (!skipped("move")) begin
      first_read_at = -1;
      rate_watch = 1;
      measure_rate("engine_move_bytes_per_cycle",
                   submit(copy_descriptor(buffers.take(RATE_BYTES, 0), buffers.take(RATE_BYTES, 0), RATE_BYTES,
                                          record_flags()), 0, "move alone"));
      wait_idle();
    end
    if (!skipped("crc")) begin
      first_read_at = -1;
      rate_watch = 1;
      measure_rate("engine_crc_bytes_per_cycle", submit_crc(1, RATE_BYTES, 0, "crc alone"));
      wait_idle();
    end
    if (!skipped("pattern")) begin
      first_read_at = -1;
      rate_watch = 1;
      measure_rate("engine_pattern_bytes_per_cycle", submit_pattern(2, RATE_BYTES, 0, -1, "compare pattern alone"));
    end
  endtask

  // Watchdog
  longint watchdog_limit = 400000;

  always @(posedge clk)
    if (cycle > watchdog_limit)
      bench_fail("watchdog: the run did not finish");

  initial begin
    string test_names[$];
    string skip_list = "";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("skip=%s", skip_list))
      split_names(skip_list, skipped_parts);
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = new(64'(seed) ^ 64'h5EED_0000_0000_0000);
    for (int tag = 0; tag < 1024; tag++)
      tag_busy[tag] = 0;
    for (int engine = 0; engine < 4; engine++) begin
      engine_outstanding[engine] = 0;
      engine_last_write[engine] = 0;
      engine_write_seen[engine] = 0;
      engine_wait_max[engine] = 0;
      engine_writes_watched[engine] = 0;
    end
    check_model();
    split_names(test_name, test_names);
    foreach (test_names[position]) begin
      if (position > 0)
        restart_bench();
      test_name = test_names[position];
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "reset_main": test_reset_main();
        "reset_reg": test_reset_reg();
        "copy_offsets": test_copy_offsets();
        "crc": test_crc();
        "compare": test_compare();
        "faults": test_faults();
        "batch": test_batch();
        "head_timing": test_head_timing();
        "errors": test_errors();
        "arbiter": test_arbiter();
        "fence_order": test_fence_order();
        "reset_pulse": test_reset_pulse();
        "fault_drain": test_fault_drain();
        "crc_latency": test_crc_latency();
        "queue_disable": test_queue_disable();
        "record_align": test_record_align();
        "engine_rate": test_engine_rate();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test(position == test_names.size() - 1);
    end
  end

endmodule
