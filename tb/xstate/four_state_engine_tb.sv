// One engine from an unknown start: reset, idle, then a mix of work items against a small mesh
module four_state_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dma_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int FAULT_PAGE = 'h7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         issue_enable = 1'b0;
  logic [3:0]   scan_out;
  logic         disp_valid = 1'b0;
  logic         disp_beat = 1'b0;
  logic [255:0] disp_data = '0;
  logic         slot_free;
  logic         rdreq_valid;
  logic [63:6]  rdreq_addr;
  logic [19:0]  rdreq_pasid;
  logic [7:0]   rdreq_line;
  logic         rdreq_grant = 1'b0;
  logic         rdcpl_valid = 1'b0;
  logic [7:0]   rdcpl_line = '0;
  logic [1:0]   rdcpl_status = '0;
  logic [511:0] rdcpl_data = '0;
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
  logic         wr_grant = 1'b0;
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
  logic         evt_take = 1'b0;

  dma_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .engine_id(2'd2),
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

  always #0.5 clk = ~clk;

  // The bench samples and drives at the falling edge, so a netlist's clock
  // tree cannot race it. A value set at a falling edge is seen at the next
  // rising edge.
  int cycle = 0;
  always @(negedge clk) begin
    cycle++;
  end

  // Mesh reads
  // Grants never come in two consecutive cycles, as from the top. Each
  // granted line returns 4 to 40 cycles later, in any order.
  typedef struct {
    logic [7:0]  line;
    logic [63:6] address;
    int          due;
  } read_t;

  read_t reads [$];

  function automatic logic [511:0] line_data(logic [63:6] address);
    return {16{address[37:6] ^ 32'h5a3c_96e1}};
  endfunction

  always @(negedge clk) begin
    rdcpl_valid = 1'b0;
    rdreq_grant = rst_n && rdreq_valid && !rdreq_grant;
    if (rdreq_grant) begin
      reads.push_back('{line: rdreq_line, address: rdreq_addr, due: cycle + $urandom_range(4, 40)});
    end
    foreach (reads[index]) begin
      if (rst_n && reads[index].due <= cycle) begin
        rdcpl_valid = 1'b1;
        rdcpl_line = reads[index].line;
        rdcpl_status = reads[index].address[63:12] == 52'(FAULT_PAGE) ? MESH_PAGE_FAULT : MESH_OK;
        rdcpl_data = line_data(reads[index].address);
        reads.delete(index);
        break;
      end
    end
  end

  // Write beats and events
  // An event is taken only after the marked beat of its item has moved.
  int marked_beats = 0;
  int events_taken = 0;
  int write_beats = 0;

  always @(negedge clk) begin
    evt_take = rst_n && evt_valid && !evt_take && marked_beats > events_taken;
    if (evt_take) begin
      events_taken++;
    end
    wr_grant = rst_n && wr_valid && !wr_grant && (cycle % 11 != 0);
    if (wr_grant) begin
      write_beats++;
      if (wr_last && !wr_internal) begin
        marked_beats++;
      end
    end
  end

  // Dispatch
  int items_sent = 0;
  int slots_freed = 0;

  always @(negedge clk) begin
    if (rst_n && slot_free) begin
      slots_freed++;
    end
  end

  function automatic logic [511:0] work_item(logic [3:0] op, logic [23:0] flags, logic [63:0] address_a,
                                             logic [63:0] address_b, logic [31:0] size);
    logic [511:0] item = '0;
    item[ITEM_OP_LSB +: 4] = op;
    item[ITEM_FLAGS_LSB +: 24] = flags;
    item[ITEM_PASID_LSB +: 20] = 20'h0_0b1;
    item[ITEM_ADDR_A_LSB +: 64] = address_a;
    item[ITEM_ADDR_B_LSB +: 64] = address_b;
    item[ITEM_SIZE_LSB +: 32] = size;
    item[ITEM_RECORD_BIT] = flags[3];
    item[ITEM_LAST_CHUNK_BIT] = op == OP_BATCH_FETCH;
    item[ITEM_CPL_ADDR_LSB +: 64] = 64'h0000_9000 + 64'(items_sent * 32);
    item[ITEM_PATTERN_UPPER_LSB +: 64] = 64'h0123_4567_89ab_cdef;
    item[ITEM_CRC_SEED_LSB +: 32] = 32'(items_sent);
    return item;
  endfunction

  task automatic dispatch(logic [511:0] item);
    @(negedge clk);
    while (items_sent - slots_freed >= ENGINE_SLOTS) begin
      @(negedge clk);
    end
    disp_valid = 1'b1;
    disp_beat = 1'b0;
    disp_data = item[255:0];
    @(negedge clk);
    disp_beat = 1'b1;
    disp_data = item[511:256];
    @(negedge clk);
    disp_valid = 1'b0;
    disp_beat = 1'b0;
    disp_data = '0;
    items_sent++;
  endtask

  localparam logic [23:0] RECORD = FLAG_RCR | FLAG_CRAV;

  // The bench must end well inside this time, or it has hung
  initial begin
    #50us;
    $fatal(1, "four-state bench: no end after 50 us, %0d items sent, %0d slots freed", items_sent, slots_freed);
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    issue_enable = 1'b1;

    while (cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES) begin
      dispatch(work_item(OP_MOVE, RECORD, 64'h1000, 64'h4000, 256));
      dispatch(work_item(OP_MOVE, RECORD | FLAG_CC, 64'h1013, 64'h4125, 200));
      dispatch(work_item(OP_MOVE, RECORD, 64'h2000, 64'h2040, 300));
      dispatch(work_item(OP_FILL, RECORD | FLAG_FILL16, 64'h1122_3344_5566_7788, 64'h5008, 150));
      dispatch(work_item(OP_COMPARE, RECORD, 64'h1000, 64'h1000, 192));
      dispatch(work_item(OP_COMPARE, RECORD, 64'h1000, 64'h1040, 128));
      dispatch(work_item(OP_COMPARE_PATTERN, RECORD, 64'h3000, 64'h5a3c_96e1_5a3c_96e1, 64));
      dispatch(work_item(OP_CRC_GEN, RECORD, 64'h3005, 64'h0, 100));
      dispatch(work_item(OP_COPY_CRC, RECORD, 64'h3100, 64'h6033, 130));
      dispatch(work_item(OP_NOP, RECORD, 64'h0, 64'h0, 0));
      dispatch(work_item(OP_BATCH_FETCH, 24'h0, 64'h8000, 64'h0, 128));
      dispatch(work_item(OP_MOVE, RECORD, (64'(FAULT_PAGE) << 12) - 64, 64'ha000, 256));
      dispatch(work_item(OP_CRC_GEN, 24'h0, 64'(FAULT_PAGE) << 12, 64'h0, 96));
      dispatch(work_item(OP_BATCH_FETCH, 24'h0, (64'(FAULT_PAGE) << 12) - 64, 64'h0, 192));
    end

    // Drain, then a last stretch of idle cycles
    while (items_sent != slots_freed || reads.size() != 0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("four-state bench: %0d items, %0d write beats, %0d events, %0d cycles",
             items_sent, write_beats, events_taken, cycle);
    $finish;
  end

endmodule
