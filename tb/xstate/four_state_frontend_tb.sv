// Front end from an unknown start: reset, idle, then descriptors into every queue with simple engines behind it
module four_state_frontend_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dma_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam logic [63:0] LIST_ADDRESS = 64'h0002_0000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ports_open = 1'b0;
  logic [3:0]   scan_out;
  logic         sub_valid = 1'b0;
  logic         sub_ready;
  logic [2:0]   sub_wq = '0;
  logic [511:0] sub_desc = '0;
  logic         sub_rsp_valid;
  logic         sub_rsp_retry;
  logic [3:0]   disp_valid;
  logic         disp_beat;
  logic [255:0] disp_data;
  logic [3:0]   slot_free = '0;
  logic         stage_valid = 1'b0;
  logic         stage_last = 1'b0;
  logic         stage_fault = 1'b0;
  logic [511:0] rdcpl_data = '0;
  logic         fe_evt_valid;
  logic [7:0]   fe_evt_status;
  logic [7:0]   fe_evt_result;
  logic [31:0]  fe_evt_bytes;
  logic [63:0]  fe_evt_fault_addr;
  logic [31:0]  fe_evt_crc;
  logic         fe_evt_record;
  logic [63:0]  fe_evt_cpl_addr;
  logic [19:0]  fe_evt_pasid;
  logic [3:0]   fe_evt_child;
  logic         fe_evt_take = 1'b0;
  logic         cpl_done_valid = 1'b0;
  logic [3:0]   cpl_done_child = '0;
  logic         cpl_done_ok = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [7:0]   cfg_wq_enable = '0;
  logic [39:0]  fe_wq_occupancy;
  logic [15:0]  fe_retry_count;

  dma_frontend dut (
    .clk(clk),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .sub_valid(sub_valid),
    .sub_ready(sub_ready),
    .sub_wq(sub_wq),
    .sub_desc(sub_desc),
    .sub_rsp_valid(sub_rsp_valid),
    .sub_rsp_retry(sub_rsp_retry),
    .disp_valid(disp_valid),
    .disp_beat(disp_beat),
    .disp_data(disp_data),
    .slot_free(slot_free),
    .stage_valid(stage_valid),
    .stage_last(stage_last),
    .stage_fault(stage_fault),
    .rdcpl_data(rdcpl_data),
    .fe_evt_valid(fe_evt_valid),
    .fe_evt_status(fe_evt_status),
    .fe_evt_result(fe_evt_result),
    .fe_evt_bytes(fe_evt_bytes),
    .fe_evt_fault_addr(fe_evt_fault_addr),
    .fe_evt_crc(fe_evt_crc),
    .fe_evt_record(fe_evt_record),
    .fe_evt_cpl_addr(fe_evt_cpl_addr),
    .fe_evt_pasid(fe_evt_pasid),
    .fe_evt_child(fe_evt_child),
    .fe_evt_take(fe_evt_take),
    .cpl_done_valid(cpl_done_valid),
    .cpl_done_child(cpl_done_child),
    .cpl_done_ok(cpl_done_ok),
    .cfg_enable(cfg_enable),
    .cfg_wq_enable(cfg_wq_enable),
    .fe_wq_occupancy(fe_wq_occupancy),
    .fe_retry_count(fe_retry_count)
  );

  always #0.5 clk = ~clk;

  // The bench samples and drives at the falling edge, so a netlist's clock
  // tree cannot race it. A value set at a falling edge is seen at the next
  // rising edge.
  int cycle = 0;
  always @(negedge clk) begin
    cycle++;
  end

  // Descriptors
  function automatic logic [511:0] descriptor(logic [7:0] opcode, logic [23:0] flags, logic [63:0] address_a,
                                              logic [63:0] address_b, logic [31:0] size, logic [63:0] record);
    logic [511:0] bits = '0;
    bits[DESC_PASID_LSB +: 32] = 32'h0000_0a11;
    bits[DESC_FLAGS_LSB +: 24] = flags;
    bits[DESC_OPCODE_LSB +: 8] = opcode;
    bits[DESC_CPL_ADDR_LSB +: 64] = record;
    bits[DESC_ADDR_A_LSB +: 64] = address_a;
    bits[DESC_ADDR_B_LSB +: 64] = address_b;
    bits[DESC_SIZE_LSB +: 32] = size;
    bits[DESC_CRC_SEED_LSB +: 32] = 32'h1234_5678;
    return bits;
  endfunction

  localparam logic [23:0] RECORD = FLAG_RCR | FLAG_CRAV;

  // Entry k of a batch list: moves, a fenced fill, a bad opcode and a nested batch
  function automatic logic [511:0] list_entry(logic [63:0] address);
    int index = int'((address - LIST_ADDRESS) >> 6) % 6;
    logic [63:0] record = 64'h0003_0000 + (address - LIST_ADDRESS) / 2;
    case (index)
      0: return descriptor(OPCODE_MOVE, RECORD, 64'h1000, 64'h5000, 256, record);
      1: return descriptor(OPCODE_FILL, RECORD | FLAG_FENCE, 64'h5555_aaaa_5555_aaaa, 64'h6000, 100, record);
      2: return descriptor(8'h02, FLAG_CRAV, 64'h0, 64'h0, 64, record);
      3: return descriptor(OPCODE_BATCH, RECORD, LIST_ADDRESS, 64'h0, 2, record);
      4: return descriptor(OPCODE_CRC_GEN, 24'h0, 64'h1003, 64'h0, 77, record);
      default: return descriptor(OPCODE_NOP, RECORD, 64'h0, 64'h0, 0, record);
    endcase
  endfunction

  // Engines
  // Every engine finishes its items in order after a few cycles. A batch
  // fetch returns its entries as staging beats, one engine at a time, and a
  // batch child reports its end through the record-done pulse.
  typedef struct {
    logic [511:0] item;
    int           due;
  } work_t;

  work_t        engine_work [4][$];
  logic [255:0] first_beat [4];
  int           dispatched = 0;
  int           fetches = 0;
  int           children_done = 0;
  int           staging_engine = -1;
  int           staging_index = 0;
  int           done_pending [$];

  always @(negedge clk) begin
    slot_free = '0;
    stage_valid = 1'b0;
    stage_last = 1'b0;
    cpl_done_valid = 1'b0;
    if (rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (disp_valid[engine] && !disp_beat) begin
          first_beat[engine] = disp_data;
        end
        if (disp_valid[engine] && disp_beat) begin
          engine_work[engine].push_back('{item: {disp_data, first_beat[engine]}, due: cycle + 6 + 5 * engine});
          dispatched++;
        end
      end

      // One staging beat a cycle, from the engine whose fetch is due first
      if (staging_engine < 0) begin
        for (int engine = 0; engine < 4; engine++) begin
          if (staging_engine < 0 && engine_work[engine].size() != 0 && engine_work[engine][0].due <= cycle
              && engine_work[engine][0].item[ITEM_OP_LSB +: 4] == OP_BATCH_FETCH) begin
            staging_engine = engine;
            staging_index = 0;
          end
        end
      end
      if (staging_engine >= 0) begin
        logic [511:0] item;
        int entries;
        item = engine_work[staging_engine][0].item;
        entries = int'(item[ITEM_SIZE_LSB +: 32]) / 64;
        stage_valid = 1'b1;
        stage_last = staging_index == entries - 1;
        rdcpl_data = list_entry(item[ITEM_ADDR_A_LSB +: 64] + 64'(64 * staging_index));
        staging_index++;
        if (stage_last) begin
          fetches++;
          void'(engine_work[staging_engine].pop_front());
          slot_free[staging_engine] = 1'b1;
          staging_engine = -1;
        end
      end

      for (int engine = 0; engine < 4; engine++) begin
        if (engine != staging_engine && engine_work[engine].size() != 0 && engine_work[engine][0].due <= cycle
            && engine_work[engine][0].item[ITEM_OP_LSB +: 4] != OP_BATCH_FETCH) begin
          logic [3:0] child;
          child = engine_work[engine][0].item[ITEM_CHILD_LSB +: 4];
          void'(engine_work[engine].pop_front());
          slot_free[engine] = 1'b1;
          if (child[3]) begin
            done_pending.push_back(int'(child));
          end
          if (engine_work[engine].size() != 0 && engine_work[engine][0].due < cycle + 3) begin
            engine_work[engine][0].due = cycle + 3;
          end
        end
      end

      if (done_pending.size() != 0) begin
        cpl_done_valid = 1'b1;
        cpl_done_child = 4'(done_pending.pop_front());
        children_done++;
        cpl_done_ok = cycle % 5 != 0;
      end
    end
  end

  // Front-end events are taken a cycle after they are offered
  int events_taken = 0;
  always @(negedge clk) begin
    fe_evt_take = rst_n && fe_evt_valid && !fe_evt_take;
    if (fe_evt_take) begin
      events_taken++;
    end
  end

  // Submission
  int submitted = 0;
  int responses = 0;
  int retries = 0;
  always @(negedge clk) begin
    if (rst_n && sub_rsp_valid) begin
      responses++;
      retries += sub_rsp_retry ? 1 : 0;
    end
  end

  task automatic submit(int queue, logic [511:0] bits);
    @(negedge clk);
    sub_valid = 1'b1;
    sub_wq = 3'(queue);
    sub_desc = bits;
    while (sub_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    sub_valid = 1'b0;
    submitted++;
  endtask

  // The bench must end well inside this time, or it has hung
  initial begin
    #50us;
    $fatal(1, "four-state bench: no end after 50 us, %0d submitted, %0d responses", submitted, responses);
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    ports_open = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    cfg_enable = 1'b1;
    cfg_wq_enable = 8'hbf;

    while (cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES) begin
      submit(0, descriptor(OPCODE_MOVE, RECORD, 64'h1000, 64'h4000, 256, 64'h9000));
      submit(1, descriptor(OPCODE_FILL, RECORD | FLAG_FILL16, 64'h1111_2222_3333_4444, 64'h4100, 130, 64'h9020));
      submit(2, descriptor(OPCODE_BATCH, RECORD, LIST_ADDRESS, 64'h0, 20, 64'h9040));
      submit(3, descriptor(OPCODE_COMPARE, RECORD, 64'h1000, 64'h2000, 64, 64'h9060));
      submit(4, descriptor(8'h07, FLAG_CRAV, 64'h0, 64'h0, 64, 64'h9080));
      submit(5, descriptor(OPCODE_MOVE, FLAG_RCR, 64'h1000, 64'h4000, 64, 64'h90a0));
      submit(6, descriptor(OPCODE_COPY_CRC, RECORD, 64'h1000, 64'h4000, 0, 64'h90c0));
      submit(7, descriptor(OPCODE_NOP, RECORD, 64'h0, 64'h0, 0, 64'h90e0));
      submit(0, descriptor(OPCODE_BATCH, RECORD, LIST_ADDRESS + 64, 64'h0, 1, 64'h9100));
      submit(1, descriptor(OPCODE_CRC_GEN, RECORD, 64'h1000, 64'h0, 4096, 64'h9111));
      submit(3, descriptor(OPCODE_COMPARE_PATTERN, 24'h0, 64'h1000, 64'h0, 64, 64'h9000));
    end

    // Drain, then a last stretch of idle cycles
    while (responses != submitted || fe_evt_valid || disp_valid != 4'd0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("four-state bench: %0d descriptors, %0d retries, %0d items dispatched, %0d list fetches, %0d children done, %0d events, %0d cycles",
             submitted, retries, dispatched, fetches, children_done, events_taken, cycle);
    $finish;
  end

endmodule
