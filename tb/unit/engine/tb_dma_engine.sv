// Directed smoke tests of one engine against a byte model of memory
module tb_dma_engine;
  import dma_pkg::*;

  localparam int MEMORY_BYTES = 1 << 20;
  localparam int PERIOD = 2;
  // The engine's share of the 11 cycles from a completion to its write request. The top adds its
  // input register, the registered grant and its output register.
  localparam int ENGINE_LATENCY = 8;
  // Reads of a slow line return no sooner than this many cycles after their grant
  localparam int SLOW_CYCLES = 40;
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         issue_enable;
  logic [3:0]   scan_out;
  logic         disp_valid;
  logic         disp_beat;
  logic [255:0] disp_data;
  logic         slot_free;
  logic         rdreq_valid;
  logic [63:6]  rdreq_addr;
  logic [19:0]  rdreq_pasid;
  logic [7:0]   rdreq_line;
  logic         rdreq_next_valid;
  logic         rdreq_grant;
  logic         rdcpl_valid;
  logic [7:0]   rdcpl_line;
  logic [1:0]   rdcpl_status;
  logic [511:0] rdcpl_data;
  logic         wr_valid;
  logic [63:6]  wr_addr;
  logic [511:0] wr_data;
  logic [63:0]  wr_be;
  logic [19:0]  wr_pasid;
  logic         wr_hint;
  logic         wr_last;
  logic         wr_nodata;
  logic         wr_internal;
  logic         wr_fault;
  logic         wr_next_valid;
  logic         wr_grant;
  logic         evt_valid;
  logic [7:0]   evt_status;
  logic [7:0]   evt_result;
  logic [31:0]  evt_bytes;
  logic [63:0]  evt_fault_addr;
  logic [31:0]  evt_crc;
  logic         evt_record;
  logic [63:0]  evt_cpl_addr;
  logic [19:0]  evt_pasid;
  logic [3:0]   evt_child;
  logic         evt_take;

  dma_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .engine_id(2'd1),
    .issue_enable(issue_enable),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_beat(disp_beat),
    .disp_data(disp_data),
    .slot_free(slot_free),
    .rdreq_valid(rdreq_valid),
    .rdreq_addr(rdreq_addr),
    .rdreq_pasid(rdreq_pasid),
    .rdreq_line(rdreq_line),
    .rdreq_next_valid(rdreq_next_valid),
    .rdreq_grant(rdreq_grant),
    .rdcpl_valid(rdcpl_valid),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_pasid(wr_pasid),
    .wr_hint(wr_hint),
    .wr_last(wr_last),
    .wr_nodata(wr_nodata),
    .wr_internal(wr_internal),
    .wr_fault(wr_fault),
    .wr_next_valid(wr_next_valid),
    .wr_grant(wr_grant),
    .evt_valid(evt_valid),
    .evt_status(evt_status),
    .evt_result(evt_result),
    .evt_bytes(evt_bytes),
    .evt_fault_addr(evt_fault_addr),
    .evt_crc(evt_crc),
    .evt_record(evt_record),
    .evt_cpl_addr(evt_cpl_addr),
    .evt_pasid(evt_pasid),
    .evt_child(evt_child),
    .evt_take(evt_take)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Memory seen by the engine, and the expected memory after every item
  logic [7:0] memory [MEMORY_BYTES];
  logic [7:0] expected [MEMORY_BYTES];
  bit         faulting [longint];
  bit         slow [longint];

  typedef struct {
    logic [7:0]  status;
    logic [7:0]  result;
    logic [31:0] bytes;
    logic [63:0] fault_addr;
    logic [31:0] crc;
    logic        record;
    logic [63:0] cpl_addr;
    logic [19:0] pasid;
    logic [3:0]  child;
  } completion_t;

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic         fault;
  } internal_t;

  logic [511:0] items [$];
  bit           item_alone [$];
  bit           alone_pasid [logic [19:0]];
  completion_t  completions [$];
  internal_t    internals [$];
  int           errors = 0;
  int           events_seen = 0;
  int           events_expected = 0;
  int           fetch_ends_seen = 0;
  int           fetch_ends_expected = 0;
  int           grant_percent = 100;
  int           return_percent = 60;
  longint       region = 64'h1000;
  bit           alone = 1'b0;

  // Reference functions
  function automatic logic [31:0] crc32c(longint address, int length, logic [31:0] seed);
    logic [31:0] state;
    state = ~seed;
    for (int i = 0; i < length; i++) begin
      state ^= 32'(expected[address + i]);
      for (int b = 0; b < 8; b++) begin
        state = state[0] ? (state >> 1) ^ CRC_POLY : state >> 1;
      end
    end
    return ~state;
  endfunction

  function automatic int clamp(int value, int limit);
    if (value < 0) begin
      return 0;
    end
    return value > limit ? limit : value;
  endfunction

  function automatic longint take_region(int bytes);
    longint base;
    base = region;
    region += longint'((bytes + 63) / 64 + 2) * 64;
    return base;
  endfunction

  task automatic fill_random(longint base, int bytes);
    for (int i = 0; i < bytes; i++) begin
      memory[base + i] = 8'($urandom);
      expected[base + i] = memory[base + i];
    end
  endtask

  task automatic post(logic [3:0] op, logic [23:0] flags, longint a, longint b, int size,
                      logic [31:0] seed, logic [63:0] pattern_upper, completion_t done);
    logic [511:0] item;
    item = '0;
    item[ITEM_OP_LSB +: 4] = op;
    item[ITEM_FLAGS_LSB +: 24] = flags;
    item[ITEM_PASID_LSB +: 20] = done.pasid;
    item[ITEM_ADDR_A_LSB +: 64] = a;
    item[ITEM_ADDR_B_LSB +: 64] = b;
    item[ITEM_SIZE_LSB +: 32] = size;
    item[ITEM_CHILD_LSB +: 4] = done.child;
    item[ITEM_RECORD_BIT] = done.record;
    item[ITEM_CPL_ADDR_LSB +: 64] = done.cpl_addr;
    item[ITEM_PATTERN_UPPER_LSB +: 64] = pattern_upper;
    item[ITEM_CRC_SEED_LSB +: 32] = seed;
    items.push_back(item);
    item_alone.push_back(alone);
    if (alone) begin
      alone_pasid[done.pasid] = 1'b1;
    end
    if (op != OP_BATCH_FETCH) begin
      completions.push_back(done);
      events_expected++;
    end else begin
      fetch_ends_expected++;
    end
  endtask

  function automatic completion_t start_completion();
    completion_t done;
    done.status = STATUS_SUCCESS;
    done.result = 8'd0;
    done.bytes = 32'd0;
    done.fault_addr = 64'd0;
    done.crc = 32'd0;
    done.record = 1'($urandom);
    done.cpl_addr = {$urandom, $urandom} & ~64'h1F;
    // The low byte counts items, so that reads and events can be matched to their item
    done.pasid = {12'($urandom), 8'(items.size())};
    done.child = 4'($urandom);
    return done;
  endfunction

  // First faulting line of an ascending or descending walk, -1 when none
  function automatic int first_fault(longint base, int lines, bit descending);
    for (int step = 0; step < lines; step++) begin
      int k;
      k = descending ? lines - 1 - step : step;
      if (faulting.exists((base >> 6) + k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Item builders
  task automatic move(longint source, longint destination, int size);
    completion_t done;
    int          lines;
    int          k;
    int          bytes;
    bit          descending;
    logic [7:0]  copy [];
    done = start_completion();
    lines = (int'(source & 63) + size + 63) / 64;
    descending = destination > source && destination < source + size;
    k = first_fault(source & ~longint'(63), lines, descending);
    copy = new[size];
    for (int i = 0; i < size; i++) begin
      copy[i] = expected[source + i];
    end
    if (k < 0) begin
      done.bytes = size;
      for (int i = 0; i < size; i++) begin
        expected[destination + i] = copy[i];
      end
    end else begin
      done.status = STATUS_PAGE_FAULT;
      done.fault_addr = ((source >> 6) + k) << 6;
      if (descending) begin
        done.result = 8'd1;
        bytes = clamp(int'(source & 63) + size - 64 * (k + 1), size);
        for (int i = size - bytes; i < size; i++) begin
          expected[destination + i] = copy[i];
        end
      end else begin
        bytes = clamp(64 * k - int'(source & 63), size);
        for (int i = 0; i < bytes; i++) begin
          expected[destination + i] = copy[i];
        end
      end
      done.bytes = bytes;
    end
    post(OP_MOVE, 24'h000100, source, destination, size, 32'd0, 64'd0, done);
  endtask

  task automatic copy_crc(longint source, longint destination, int size, logic [31:0] seed);
    completion_t done;
    int          k;
    done = start_completion();
    k = first_fault(source & ~longint'(63), (int'(source & 63) + size + 63) / 64, 1'b0);
    if (k < 0) begin
      done.bytes = size;
      done.crc = crc32c(source, size, seed);
    end else begin
      done.status = STATUS_PAGE_FAULT;
      done.fault_addr = ((source >> 6) + k) << 6;
      done.bytes = clamp(64 * k - int'(source & 63), size);
      done.crc = crc32c(source, done.bytes, seed);
    end
    for (int i = 0; i < int'(done.bytes); i++) begin
      expected[destination + i] = expected[source + i];
    end
    post(OP_COPY_CRC, 24'h0, source, destination, size, seed, 64'd0, done);
  endtask

  task automatic crc_gen(longint source, int size, logic [31:0] seed);
    completion_t done;
    int          k;
    done = start_completion();
    k = first_fault(source & ~longint'(63), (int'(source & 63) + size + 63) / 64, 1'b0);
    if (k < 0) begin
      done.bytes = size;
      done.crc = crc32c(source, size, seed);
    end else begin
      done.status = STATUS_PAGE_FAULT;
      done.fault_addr = ((source >> 6) + k) << 6;
      done.bytes = clamp(64 * k - int'(source & 63), size);
      done.crc = crc32c(source, done.bytes, seed);
    end
    post(OP_CRC_GEN, 24'h0, source, 64'd0, size, seed, 64'd0, done);
  endtask

  task automatic fill(longint destination, int size, logic [63:0] low, logic [63:0] high,
                      bit wide);
    completion_t  done;
    logic [127:0] pattern;
    done = start_completion();
    pattern = {wide ? high : low, low};
    for (int i = 0; i < size; i++) begin
      expected[destination + i] = pattern[8 * (wide ? i % 16 : i % 8) +: 8];
    end
    done.bytes = size;
    post(OP_FILL, wide ? 24'h010000 : 24'h0, low, destination, size, 32'd0, high, done);
  endtask

  task automatic compare_pattern(longint source, int size, logic [63:0] pattern);
    completion_t done;
    int          k;
    int          checked;
    done = start_completion();
    k = first_fault(source & ~longint'(63), (int'(source & 63) + size + 63) / 64, 1'b0);
    checked = k < 0 ? size : clamp(64 * k - int'(source & 63), size);
    done.bytes = size;
    for (int i = checked - 1; i >= 0; i--) begin
      if (expected[source + i] != pattern[8 * (i % 8) +: 8]) begin
        done.result = 8'd1;
        done.bytes = i;
      end
    end
    if (k >= 0 && done.result == 8'd0) begin
      done.status = STATUS_PAGE_FAULT;
      done.fault_addr = ((source >> 6) + k) << 6;
      done.bytes = checked;
    end
    post(OP_COMPARE_PATTERN, 24'h0, source, pattern, size, 32'd0, 64'd0, done);
  endtask

  task automatic compare(longint first, longint second, int size);
    completion_t done;
    int          lines_a;
    int          lines_b;
    int          next_b;
    int          compared;
    int          checked;
    bit          lead;
    longint      fault_line;
    longint      order [$];
    bit          is_a [$];
    done = start_completion();
    lines_a = (int'(first & 63) + size + 63) / 64;
    lines_b = (int'(second & 63) + size + 63) / 64;
    lead = (second & 63) > (first & 63);
    next_b = 0;
    if (lead) begin
      order.push_back((second >> 6) + next_b++);
      is_a.push_back(1'b0);
    end
    for (int i = 0; i < lines_a; i++) begin
      if (next_b < lines_b) begin
        order.push_back((second >> 6) + next_b++);
        is_a.push_back(1'b0);
      end
      order.push_back((first >> 6) + i);
      is_a.push_back(1'b1);
    end
    compared = 0;
    fault_line = -1;
    foreach (order[n]) begin
      if (faulting.exists(order[n])) begin
        fault_line = order[n];
        break;
      end
      if (is_a[n]) begin
        compared++;
      end
    end
    checked = fault_line < 0 ? size : clamp(64 * compared - int'(first & 63), size);
    done.bytes = size;
    for (int i = checked - 1; i >= 0; i--) begin
      if (expected[first + i] != expected[second + i]) begin
        done.result = 8'd1;
        done.bytes = i;
      end
    end
    if (fault_line >= 0 && done.result == 8'd0) begin
      done.status = STATUS_PAGE_FAULT;
      done.fault_addr = fault_line << 6;
      done.bytes = checked;
    end
    post(OP_COMPARE, 24'h0, first, second, size, 32'd0, 64'd0, done);
  endtask

  task automatic nop();
    completion_t done;
    done = start_completion();
    post(OP_NOP, 24'h0, 64'd0, 64'd0, 0, 32'd0, 64'd0, done);
  endtask

  task automatic batch_fetch(longint list, int entries);
    completion_t done;
    internal_t   beat;
    int          k;
    done = start_completion();
    k = first_fault(list, entries, 1'b0);
    for (int i = 0; i < (k < 0 ? entries : k); i++) begin
      for (int j = 0; j < 64; j++) begin
        beat.data[8 * j +: 8] = expected[list + 64 * i + j];
      end
      beat.last = k < 0 && i == entries - 1;
      beat.fault = 1'b0;
      internals.push_back(beat);
    end
    if (k >= 0) begin
      beat.data = '0;
      beat.last = 1'b1;
      beat.fault = 1'b1;
      internals.push_back(beat);
    end
    post(OP_BATCH_FETCH, 24'h0, list, 64'd0, 64 * entries, 32'd0, 64'd0, done);
  endtask

  // Top side of the dispatch bus. Stimulus comes from always blocks, not from a task waiting on
  // the clock, because Verilator applies such a task's writes before the gated flops sample.
  int credits = 2;
  int next_item = 0;
  bit second_beat = 1'b0;
  bit started = 1'b0;

  always @(posedge clk) begin
    int spent;
    spent = 0;
    disp_valid <= 1'b0;
    if (second_beat) begin
      disp_valid <= 1'b1;
      disp_beat <= 1'b1;
      disp_data <= items[next_item][511:256];
      second_beat <= 1'b0;
      next_item <= next_item + 1;
    end else if (started && next_item < items.size() && credits > 0
                 && (!item_alone[next_item] || next_item == events_seen + fetch_ends_seen)) begin
      disp_valid <= 1'b1;
      disp_beat <= 1'b0;
      disp_data <= items[next_item][255:0];
      second_beat <= 1'b1;
      spent = 1;
    end
    if (rst_n) begin
      credits <= credits - spent + (slot_free ? 1 : 0);
    end
  end

  // Mesh reads, returned out of order
  typedef struct {
    longint      line_address;
    logic [7:0]  line;
    logic [19:0] pasid;
    time         granted_at;
  } request_t;

  request_t outstanding [$];
  time      returned_at = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rdreq_grant <= 1'b0;
      rdcpl_valid <= 1'b0;
    end else begin
      if (rdreq_valid && rdreq_grant) begin
        request_t request;
        request.line_address = longint'(rdreq_addr);
        request.line = rdreq_line;
        request.pasid = rdreq_pasid;
        request.granted_at = $time;
        outstanding.push_back(request);
      end
      // A granted engine is granted again only where it says that a request follows
      rdreq_grant <= (rdreq_grant ? rdreq_next_valid : rdreq_valid)
                     && $urandom_range(99) < grant_percent;

      rdcpl_valid <= 1'b0;
      if (outstanding.size() > 0 && $urandom_range(99) < return_percent) begin
        int       pick;
        int       ready [$];
        request_t request;
        ready.delete();
        foreach (outstanding[i]) begin
          if (!slow.exists(outstanding[i].line_address)
              || $time >= outstanding[i].granted_at + PERIOD * SLOW_CYCLES) begin
            ready.push_back(i);
          end
        end
        if (ready.size() > 0) begin
          pick = ready[$urandom_range(ready.size() - 1)];
          request = outstanding[pick];
          outstanding.delete(pick);
          rdcpl_valid <= 1'b1;
          if (alone_pasid.exists(request.pasid)) begin
            returned_at = $time;
          end
          rdcpl_line <= request.line;
          rdcpl_status <= faulting.exists(request.line_address) ? MESH_PAGE_FAULT : MESH_OK;
          for (int j = 0; j < 64; j++) begin
            rdcpl_data[8 * j +: 8] <= memory[(request.line_address << 6) + j];
          end
        end
      end
    end
  end

  // Mesh writes, internal beats and events
  int marked_granted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_grant <= 1'b0;
      evt_take <= 1'b0;
    end else begin
      if (wr_valid && wr_grant) begin
        if (wr_internal) begin
          internal_t beat;
          if (internals.size() == 0) begin
            $error("internal beat with none expected");
            errors++;
          end else begin
            beat = internals.pop_front();
            if (wr_last != beat.last || wr_fault != beat.fault || wr_nodata != beat.fault
                || (!beat.fault && wr_data != beat.data)) begin
              $error("internal beat: last %0d fault %0d nodata %0d, expected last %0d fault %0d",
                     wr_last, wr_fault, wr_nodata, beat.last, beat.fault);
              errors++;
            end
          end
          if (wr_last) begin
            fetch_ends_seen++;
          end
        end else begin
          if (wr_fault) begin
            $error("wr_fault on a mesh beat");
            errors++;
          end
          if (wr_nodata && !wr_last) begin
            $error("unmarked nodata beat");
            errors++;
          end
          if (!wr_nodata) begin
            if (wr_be == 64'd0) begin
              $error("data beat without byte enables at line %h", wr_addr);
              errors++;
            end
            for (int j = 0; j < 64; j++) begin
              if (wr_be[j]) begin
                memory[{wr_addr, 6'd0} + j] = wr_data[8 * j +: 8];
              end
            end
          end
          if (wr_last) begin
            marked_granted++;
          end
        end
      end
      wr_grant <= (wr_grant ? wr_next_valid : wr_valid) && $urandom_range(99) < grant_percent;

      if (evt_valid && evt_take) begin
        completion_t want;
        events_seen++;
        marked_granted--;
        if (completions.size() == 0) begin
          $error("event with none expected");
          errors++;
        end else begin
          want = completions.pop_front();
          if (evt_status != want.status || evt_result != want.result || evt_bytes != want.bytes
              || evt_fault_addr != want.fault_addr || evt_crc != want.crc
              || evt_record != want.record || evt_cpl_addr != want.cpl_addr
              || evt_pasid != want.pasid || evt_child != want.child) begin
            $error("event %0d: status %h result %0d bytes %0d fault %h crc %h",
                   events_seen, evt_status, evt_result, evt_bytes, evt_fault_addr, evt_crc);
            $error("expected status %h result %0d bytes %0d fault %h crc %h",
                   want.status, want.result, want.bytes, want.fault_addr, want.crc);
            errors++;
          end
        end
      end
      evt_take <= evt_valid && !evt_take && marked_granted > (evt_take ? 1 : 0)
                  && $urandom_range(99) < grant_percent;
    end
  end

  // Handshake and ordering checks
  // A valid holds with its payload until its beat moves. An item's event, and the fault beat of a
  // list fetch, come only after every read of the item has been granted and has returned. A
  // marked data beat of an item that runs alone leaves within the engine's latency of its line.
  bit            request_held = 1'b0;
  bit            write_held = 1'b0;
  bit            event_held = 1'b0;
  bit            write_new = 1'b1;
  bit            event_new = 1'b1;
  logic [85:0]   request_payload;
  logic [658:0]  write_payload;
  logic [232:0]  event_payload;

  function automatic bit reads_open(logic [19:0] pasid);
    if (rdreq_valid && rdreq_pasid == pasid) begin
      return 1'b1;
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].pasid == pasid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (request_held && (rdreq_valid !== 1'b1
                           || {rdreq_addr, rdreq_pasid, rdreq_line} !== request_payload)) begin
        $error("read request changed before its grant");
        errors++;
      end
      if (write_held && (wr_valid !== 1'b1
                         || {wr_addr, wr_data, wr_be, wr_pasid, wr_hint, wr_last, wr_nodata,
                             wr_internal, wr_fault} !== write_payload)) begin
        $error("write beat changed before its grant");
        errors++;
      end
      if (event_held && (evt_valid !== 1'b1
                         || {evt_status, evt_result, evt_bytes, evt_fault_addr, evt_crc, evt_record,
                             evt_cpl_addr, evt_pasid, evt_child} !== event_payload)) begin
        $error("event changed before it was taken");
        errors++;
      end

      if (evt_valid && event_new && reads_open(evt_pasid)) begin
        $error("event of PASID %h raised while one of its reads is open", evt_pasid);
        errors++;
      end
      if (wr_valid && write_new && wr_internal && wr_fault && reads_open(wr_pasid)) begin
        $error("fetch fault beat of PASID %h raised while one of its reads is open", wr_pasid);
        errors++;
      end
      if (wr_valid && write_new && wr_last && !wr_nodata && !wr_internal
          && alone_pasid.exists(wr_pasid)) begin
        int latency;
        latency = int'(($time - returned_at) / PERIOD) - 1;
        if (latency > ENGINE_LATENCY) begin
          $error("marked beat of PASID %h came %0d cycles after its line, limit %0d", wr_pasid,
                 latency, ENGINE_LATENCY);
          errors++;
        end
      end
    end

    request_held <= rst_n && rdreq_valid && !rdreq_grant;
    write_held <= rst_n && wr_valid && !wr_grant;
    event_held <= rst_n && evt_valid && !evt_take;
    write_new <= !wr_valid || wr_grant;
    event_new <= !evt_valid || evt_take;
    request_payload <= {rdreq_addr, rdreq_pasid, rdreq_line};
    write_payload <= {wr_addr, wr_data, wr_be, wr_pasid, wr_hint, wr_last, wr_nodata, wr_internal,
                      wr_fault};
    event_payload <= {evt_status, evt_result, evt_bytes, evt_fault_addr, evt_crc, evt_record,
                      evt_cpl_addr, evt_pasid, evt_child};
  end

  // Test list. Items run overlapped, so no item reads or writes bytes that an earlier item
  // writes, except that later writes may land on earlier ones.
  task automatic copy_bytes(longint from, longint to, int bytes);
    for (int i = 0; i < bytes; i++) begin
      memory[to + i] = memory[from + i];
      expected[to + i] = memory[from + i];
    end
  endtask

  task automatic flip(longint address);
    memory[address] ^= 8'h40;
    expected[address] ^= 8'h40;
  endtask

  task automatic build_items(string name);
    longint a;
    longint b;
    case (name)
      "copy": begin
        a = take_region(8192);
        b = take_region(8192);
        fill_random(a, 8192);
        fill_random(b, 8192);
        move(a, b, 256);
        move(a + 5, b + 61, 200);
        move(a + 61, b + 5, 200);
        move(a + 1, b + 2, 1);
        move(a + 63, b, 2);
        move(a + 17, b + 17, 300);
        move(a, b + 32, 4096);
        a = take_region(4096);
        fill_random(a, 4096);
        move(a + 3, a + 100, 1000);
        move(a + 2000, a + 1950, 700);
        move(a + 3000, a + 3010, 64);
      end
      "sweep": begin
        for (int so = 0; so < 64; so += 7) begin
          for (int dst = 0; dst < 64; dst += 9) begin
            a = take_region(512);
            b = take_region(512);
            fill_random(a, 512);
            fill_random(b, 512);
            move(a + so, b + dst, 40 + 3 * so + dst);
          end
        end
      end
      "fill": begin
        b = take_region(4096);
        fill_random(b, 4096);
        fill(b + 3, 100, 64'h0706050403020100, 64'h0, 1'b0);
        fill(b + 512 + 37, 1000, 64'h1122334455667788, 64'h99AABBCCDDEEFF00, 1'b1);
        fill(b + 2048, 64, 64'hDEADBEEF01234567, 64'h0, 1'b0);
        nop();
      end
      "compare": begin
        a = take_region(1024);
        b = take_region(2048);
        fill_random(a, 1024);
        fill_random(b, 2048);
        copy_bytes(a + 5, b + 5, 200);
        copy_bytes(a + 5, b + 573, 200);
        copy_bytes(a + 61, b + 1085, 399);
        compare(a + 5, b + 5, 200);
        compare(a + 5, b + 573, 200);
        compare(b + 573, a + 5, 200);
        compare(a + 61, b + 1085, 399);
        a = take_region(1024);
        b = take_region(2048);
        fill_random(a, 1024);
        fill_random(b, 2048);
        copy_bytes(a + 5, b + 573, 200);
        copy_bytes(a + 61, b + 1085, 399);
        flip(b + 573 + 150);
        flip(b + 1085 + 3);
        compare(a + 5, b + 573, 200);
        compare(a + 5, b + 573, 150);
        compare(a + 61, b + 1085, 399);
        a = take_region(1024);
        for (int i = 0; i < 1024; i++) begin
          memory[a + i] = 8'h30 + 8'(i % 8);
          expected[a + i] = memory[a + i];
        end
        compare_pattern(a + 8, 300, 64'h3736353433323130);
        compare_pattern(a + 13, 300, 64'h3433323130373635);
        compare_pattern(a + 3, 300, 64'h3736353433323130);
        a = take_region(1024);
        for (int i = 0; i < 1024; i++) begin
          memory[a + i] = 8'h30 + 8'(i % 8);
          expected[a + i] = memory[a + i];
        end
        flip(a + 13 + 211);
        compare_pattern(a + 13, 300, 64'h3433323130373635);
      end
      "crc": begin
        a = take_region(4096);
        fill_random(a, 4096);
        for (int i = 0; i < 9; i++) begin
          memory[a + 7 + i] = 8'h31 + 8'(i);
          expected[a + 7 + i] = 8'h31 + 8'(i);
        end
        crc_gen(a + 7, 9, 32'd0);
        crc_gen(a, 100, 32'd0);
        crc_gen(a + 5, 100, 32'd0);
        crc_gen(a + 63, 1000, 32'h12345678);
        crc_gen(a + 128, 64, 32'd0);
        b = take_region(4096);
        fill_random(b, 4096);
        copy_crc(a + 9, b + 50, 777, 32'hFFFFFFFF);
        copy_crc(a + 20, b + 2000, 64, 32'd0);
      end
      "fault": begin
        a = take_region(16384);
        b = take_region(16384);
        fill_random(a, 16384);
        fill_random(b, 16384);
        faulting[(a + 64'h1000) / 64 + 5] = 1'b1;
        move(a + 64'h1000, b + 64'h2020, 4096);
        faulting[(a + 64'h3000) / 64] = 1'b1;
        move(a + 64'h3000 + 10, b + 64'h3000 + 5, 500);
        move(a + 64'h3000 + 5, b + 64'h3400 + 10, 500);
        faulting[(a + 64'h2000) / 64 + 2] = 1'b1;
        move(a + 64'h2000 + 10, b + 64'h1000 + 5, 500);
        crc_gen(a + 64'h2000 + 30, 300, 32'd0);
        compare_pattern(a + 64'h2000 + 1, 300, 64'h0);
        copy_bytes(a + 64'h2000 + 7, b + 64'h2400 + 9, 400);
        compare(a + 64'h2000 + 7, b + 64'h2400 + 9, 400);
        compare(b + 64'h2400 + 9, a + 64'h2000 + 7, 400);
        copy_crc(a + 64'h2000, b + 64'h2800, 400, 32'd0);
        crc_gen(a + 64'h2000 + 64 + 17, 300, 32'h5A5AC3C3);
        crc_gen(a + 64'h3000 + 20, 200, 32'h89ABCDEF);
        copy_crc(a + 64'h3000 + 3, b + 64'h3800, 300, 32'h01234567);
        copy_crc(a + 64'h2000 + 64 + 40, b + 64'h3c00 + 7, 300, 32'hFFFFFFFF);
        faulting[(a + 64'h2400) / 64 + 3] = 1'b1;
        move(a + 64'h2400 + 5, a + 64'h2400 + 40, 400);
        faulting[(a + 64'h2800) / 64 + 3] = 1'b1;
        move(a + 64'h2800 + 40, a + 64'h2800 + 39, 400);

        // The lines after each fault return late, so the fault reaches the head with reads open
        a = take_region(4096);
        b = take_region(4096);
        fill_random(a, 4096);
        fill_random(b, 4096);
        faulting[a / 64 + 1] = 1'b1;
        for (int k = 2; k < 10; k++) begin
          slow[a / 64 + k] = 1'b1;
        end
        move(a + 3, b + 7, 2000);
        copy_crc(a + 10, b + 2048 + 20, 1000, 32'h2468ACE0);
        a = take_region(4096);
        b = take_region(4096);
        fill_random(a, 4096);
        fill_random(b, 4096);
        copy_bytes(a + 5, b + 9, 1000);
        flip(b + 9 + 40);
        faulting[a / 64 + 3] = 1'b1;
        for (int k = 4; k < 12; k++) begin
          slow[a / 64 + k] = 1'b1;
          slow[b / 64 + k] = 1'b1;
        end
        compare(a + 5, b + 9, 1000);
      end
      "latency": begin
        alone = 1'b1;
        a = take_region(1024);
        b = take_region(1024);
        fill_random(a, 1024);
        fill_random(b, 1024);
        move(a, b, 64);
        copy_crc(a + 64, b + 64, 64, 32'd0);
        move(a + 128 + 5, b + 128 + 9, 40);
        copy_crc(a + 192 + 7, b + 192 + 7, 50, 32'h12345678);
        copy_crc(a + 256 + 2, b + 256 + 30, 20, 32'hFFFFFFFF);
        alone = 1'b0;
      end
      "stream": begin
        for (int i = 0; i < 60; i++) begin
          int size;
          size = 1 + $urandom_range(150);
          a = take_region(256);
          b = take_region(256);
          fill_random(a, 256);
          fill_random(b, 256);
          case ($urandom_range(5))
            0: crc_gen(a + $urandom_range(63), size, $urandom);
            1: copy_crc(a + $urandom_range(63), b + $urandom_range(63), size, $urandom);
            2: begin
              copy_bytes(a + 9, b + 40, size);
              if (size > 1 && $urandom_range(1) == 0) begin
                flip(b + 40 + $urandom_range(size - 1));
              end
              compare(a + 9, b + 40, size);
            end
            3: compare_pattern(a + $urandom_range(63), size, {$urandom, $urandom});
            4: nop();
            default: move(a + $urandom_range(63), b + $urandom_range(63), size);
          endcase
        end
      end
      "batch": begin
        a = take_region(4096);
        fill_random(a, 4096);
        batch_fetch(a, 16);
        nop();
        batch_fetch(a + 1024, 2);
        faulting[(a + 2048) / 64 + 3] = 1'b1;
        batch_fetch(a + 2048, 8);
        faulting[(a + 3072) / 64] = 1'b1;
        batch_fetch(a + 3072, 4);
        b = take_region(1024);
        fill_random(b, 1024);
        faulting[b / 64 + 2] = 1'b1;
        for (int k = 3; k < 12; k++) begin
          slow[b / 64 + k] = 1'b1;
        end
        batch_fetch(b, 12);
        b = take_region(256);
        move(a + 5, b + 30, 100);
      end
      default: begin
        $fatal(1, "unknown test %s", name);
      end
    endcase
  endtask

  initial begin
    string tests [$];
    string name;
    int    cycles;
    int    seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    if ($value$plusargs("test=%s", name)) begin
      tests.push_back(name);
    end else begin
      tests = '{"copy", "sweep", "fill", "compare", "crc", "fault", "batch", "latency", "stream"};
    end

    for (int i = 0; i < MEMORY_BYTES; i++) begin
      memory[i] = 8'd0;
      expected[i] = 8'd0;
    end
    foreach (tests[t]) begin
      build_items(tests[t]);
    end

    rst_n = 1'b0;
    issue_enable = 1'b0;
    disp_beat = 1'b0;
    disp_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    issue_enable = 1'b1;
    started = 1'b1;

    cycles = 0;
    while ((events_seen < events_expected || fetch_ends_seen < fetch_ends_expected)
           && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    if (events_seen != events_expected || fetch_ends_seen != fetch_ends_expected) begin
      $error("timed out: %0d of %0d events, %0d of %0d fetches", events_seen, events_expected,
             fetch_ends_seen, fetch_ends_expected);
      errors++;
    end
    for (int i = 0; i < MEMORY_BYTES; i++) begin
      if (memory[i] !== expected[i]) begin
        if (errors < 40) begin
          $error("memory %h: %h, expected %h", i, memory[i], expected[i]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS %0d items, %0d cycles, grant %0d%%", items.size(), cycles, grant_percent);
    end else begin
      $error("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
