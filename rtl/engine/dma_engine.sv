// One engine of the block. Work items wait in two slots, their source lines are read with the
// reorder line as the tag, and the lines retire in order through the rotator, the CRC fold and
// the compare unit into byte-enabled write beats and one completion event per item. The retire
// side sends a token down the pipeline for every line, flush or fill step, and the write generator
// counts destination lines from those tokens. Every stage after the SRAM read moves on one enable,
// advance, which is high when the output flops are free.
module dma_engine
  import dma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   engine_id,
  input  logic         issue_enable,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         disp_valid,
  input  logic         disp_beat,
  input  logic [255:0] disp_data,
  output logic         slot_free,

  output logic         rdreq_valid,
  output logic [63:6]  rdreq_addr,
  output logic [19:0]  rdreq_pasid,
  output logic [7:0]   rdreq_line,
  output logic         rdreq_next_valid,
  input  logic         rdreq_grant,

  input  logic         rdcpl_valid,
  input  logic [7:0]   rdcpl_line,
  input  logic [1:0]   rdcpl_status,
  input  logic [511:0] rdcpl_data,

  output logic         wr_valid,
  output logic [63:6]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_be,
  output logic [19:0]  wr_pasid,
  output logic         wr_hint,
  output logic         wr_last,
  output logic         wr_nodata,
  output logic         wr_internal,
  output logic         wr_fault,
  output logic         wr_next_valid,
  input  logic         wr_grant,

  output logic         evt_valid,
  output logic [7:0]   evt_status,
  output logic [7:0]   evt_result,
  output logic [31:0]  evt_bytes,
  output logic [63:0]  evt_fault_addr,
  output logic [31:0]  evt_crc,
  output logic         evt_record,
  output logic [63:0]  evt_cpl_addr,
  output logic [19:0]  evt_pasid,
  output logic [3:0]   evt_child,
  input  logic         evt_take
);

  // Pipeline token, one per retire step, losing fields as it passes the stages that use them
  typedef struct packed {
    logic slot;
    logic start;
    logic write;
    logic hold_b;
    logic compare;
    logic first;
    logic last;
    logic marked;
    logic fault;
  } late_token_t;

  typedef struct packed {
    late_token_t late;
    logic        load_prev;
    logic        a_side;
    logic        crc;
  } middle_token_t;

  typedef struct packed {
    middle_token_t middle;
    logic          read;
    logic          fill;
  } token_t;

  // Scan chains are stitched in the layout, and the tag's engine bits are added in the top.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_inputs = (^scan_in) ^ (^engine_id) ^ (^disp_data[255:214]);

  logic advance;

  // Boundary registers
  logic         disp_valid_q;
  logic         disp_beat_q;
  logic [213:0] disp_data_q;
  logic         rdcpl_valid_q;
  logic [7:0]   rdcpl_line_q;
  logic         rdcpl_fault_q;
  logic [511:0] rdcpl_data_q;
  logic         issue_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      rdcpl_valid_q <= 1'b0;
      issue_enable_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      rdcpl_valid_q <= rdcpl_valid;
      issue_enable_q <= issue_enable;
    end
  end

  logic disp_clk;
  logic completion_clk;

  dma_clock_gate u_disp_gate (
    .clk(clk),
    .enable(disp_valid),
    .test_enable(scan_en),
    .gated_clk(disp_clk)
  );

  dma_clock_gate u_completion_gate (
    .clk(clk),
    .enable(rdcpl_valid),
    .test_enable(scan_en),
    .gated_clk(completion_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_beat_q <= disp_beat;
    disp_data_q <= disp_data[213:0];
  end

  always_ff @(posedge completion_clk) begin
    rdcpl_line_q <= rdcpl_line;
    rdcpl_fault_q <= rdcpl_status != MESH_OK;
    rdcpl_data_q <= rdcpl_data;
  end

  // Slots

  logic        beat_first;
  logic        beat_second;
  logic        alloc_slot;

  logic [3:0]  item_op;
  logic [63:0] item_addr_a;
  logic [63:0] item_addr_b;
  logic [20:0] item_size;

  assign beat_first = disp_valid_q & ~disp_beat_q;
  assign beat_second = disp_valid_q & disp_beat_q;

  assign item_op = disp_data_q[ITEM_OP_LSB +: 4];
  assign item_addr_a = disp_data_q[ITEM_ADDR_A_LSB +: 64];
  assign item_addr_b = disp_data_q[ITEM_ADDR_B_LSB +: 64];
  assign item_size = disp_data_q[ITEM_SIZE_LSB +: 21];

  // Setup, first step from the first beat
  logic [3:0]  setup_op;
  logic [5:0]  setup_offset_a;
  logic [5:0]  setup_offset_b;
  logic [20:0] setup_size;
  logic [57:0] setup_line_a;
  logic [57:0] setup_line_b;
  logic [63:0] setup_end_a;
  logic [63:0] setup_end_b;
  logic        setup_b_above_a;
  logic [14:0] setup_count_a;
  logic [14:0] setup_count_b;
  logic        setup_wide_pattern;
  logic        setup_hint;
  logic [19:0] setup_pasid;
  logic [3:0]  setup_child;
  logic        setup_record;
  logic        setup_record_valid;
  logic        setup_clk;

  dma_clock_gate u_setup_gate (
    .clk(clk),
    .enable(beat_first),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_op <= item_op;
    setup_offset_a <= item_addr_a[5:0];
    setup_offset_b <= item_addr_b[5:0];
    setup_size <= item_size;
    setup_line_a <= item_addr_a[63:6];
    setup_line_b <= item_addr_b[63:6];
    setup_end_a <= item_addr_a + 64'(item_size) - 64'd1;
    setup_end_b <= item_addr_b + 64'(item_size) - 64'd1;
    setup_b_above_a <= item_addr_b > item_addr_a;
    setup_count_a <= 15'((22'(item_addr_a[5:0]) + 22'(item_size) + 22'd63) >> 6);
    setup_count_b <= 15'((22'(item_addr_b[5:0]) + 22'(item_size) + 22'd63) >> 6);
    setup_wide_pattern <= disp_data_q[ITEM_FLAGS_LSB + 16];
    setup_hint <= disp_data_q[ITEM_FLAGS_LSB + 8];
    setup_pasid <= disp_data_q[ITEM_PASID_LSB +: 20];
    setup_child <= disp_data_q[ITEM_CHILD_LSB +: 4];
    setup_record <= disp_data_q[ITEM_RECORD_BIT];
    setup_record_valid <= disp_data_q[ITEM_FLAGS_LSB + 2];
  end

  // Setup, second step
  logic        derive_desc;
  logic        derive_first_write;
  logic        derive_flush;
  logic        derive_lead;
  logic        derive_low_current;
  logic [5:0]  derive_shift;
  logic [14:0] derive_count_b;
  logic [57:0] derive_line_a;
  logic [57:0] derive_line_b;
  logic [5:0]  derive_dest_first;
  logic [5:0]  derive_dest_last;
  logic [21:0] derive_fault_start;

  logic        copy_op;
  logic        a_not_after_b;
  logic        a_before_b;
  logic        b_not_after_a;
  logic [5:0]  copy_shift;
  logic [5:0]  compare_shift;

  assign copy_op = setup_op == OP_MOVE || setup_op == OP_COPY_CRC;
  assign a_not_after_b = setup_offset_a <= setup_offset_b;
  assign a_before_b = setup_offset_a < setup_offset_b;
  assign b_not_after_a = setup_offset_b <= setup_offset_a;
  assign copy_shift = setup_offset_a - setup_offset_b;
  assign compare_shift = setup_offset_b - setup_offset_a;

  // Memmove order: descending only when the destination starts inside the source
  assign derive_desc = setup_op == OP_MOVE && setup_b_above_a
                       && {setup_line_b, setup_offset_b} <= setup_end_a;

  always_comb begin
    derive_first_write = 1'b1;
    derive_flush = 1'b0;
    derive_lead = 1'b0;
    derive_low_current = 1'b1;
    derive_shift = 6'd0;
    derive_count_b = setup_count_a;
    derive_line_a = setup_line_a;
    derive_line_b = setup_line_a;
    derive_dest_first = setup_offset_a;
    derive_dest_last = setup_end_a[5:0];
    derive_fault_start = -22'(setup_offset_a);

    if (copy_op) begin
      derive_shift = copy_shift;
      derive_count_b = setup_count_b;
      derive_line_b = setup_line_b;
      derive_dest_first = setup_offset_b;
      derive_dest_last = setup_end_b[5:0];
      if (derive_desc) begin
        derive_first_write = setup_count_b == setup_count_a + 15'(a_before_b);
        derive_flush = a_before_b;
        derive_line_a = setup_end_a[63:6];
        derive_line_b = setup_end_b[63:6];
        derive_fault_start = 22'(setup_offset_a) + 22'(setup_size) - 22'({setup_count_a, 6'd0});
      end else begin
        derive_first_write = a_not_after_b;
        derive_flush = setup_count_b == setup_count_a + 15'(a_not_after_b);
        derive_low_current = copy_shift == 6'd0;
      end
    end

    if (setup_op == OP_FILL) begin
      derive_shift = -setup_offset_b;
      derive_count_b = setup_count_b;
      derive_line_b = setup_line_b;
      derive_dest_first = setup_offset_b;
      derive_dest_last = setup_end_b[5:0];
    end

    if (setup_op == OP_COMPARE) begin
      derive_shift = compare_shift;
      derive_count_b = setup_count_b;
      derive_line_b = setup_line_b;
      derive_lead = !b_not_after_a;
      derive_low_current = compare_shift == 6'd0;
    end
  end

  // Slot registers, written at the second beat
  typedef struct packed {
    logic [3:0]   op;
    logic         hint;
    logic [19:0]  pasid;
    logic [3:0]   child;
    logic         record;
    logic         record_valid;
    logic [20:0]  size;
    logic [63:5]  cpl_addr;
    logic [31:0]  seed;
    logic [127:0] pattern;
    logic         desc;
    logic         first_write;
    logic         flush;
    logic         lead;
    logic         low_current;
    logic [5:0]   shift;
    logic [14:0]  count_a;
    logic [14:0]  count_b;
    logic [57:0]  line_a;
    logic [57:0]  line_b;
    logic [5:0]   src_first;
    logic [5:0]   src_last;
    logic [5:0]   dest_first;
    logic [5:0]   dest_last;
    logic [21:0]  fault_start;
  } slot_t;

  slot_t slots [2];
  slot_t new_slot;

  // Pattern byte i of the buffer is compared with source byte (i mod 8), so we turn the pattern
  // to the source's offset once per item. The fill pattern is the A address field.
  logic [63:0] setup_addr_b;
  logic [63:0] compare_pattern;
  logic [63:0] slot_pattern;

  assign setup_addr_b = {setup_line_b, setup_offset_b};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      compare_pattern[8 * k +: 8] = setup_addr_b[8 * ((k - int'(setup_offset_a[2:0])) & 7) +: 8];
    end
  end

  assign slot_pattern = setup_op == OP_FILL ? {setup_line_a, setup_offset_a} : compare_pattern;

  always_comb begin
    new_slot.op = setup_op;
    new_slot.hint = setup_hint;
    new_slot.pasid = setup_pasid;
    new_slot.child = setup_child;
    new_slot.record = setup_record;
    new_slot.record_valid = setup_record_valid;
    new_slot.size = setup_size;
    new_slot.cpl_addr = disp_data_q[ITEM_CPL_ADDR_LSB - 256 + 5 +: 59];
    new_slot.seed = disp_data_q[ITEM_CRC_SEED_LSB - 256 +: 32];
    new_slot.pattern = {slot_pattern, slot_pattern};
    if (setup_op == OP_FILL && setup_wide_pattern) begin
      new_slot.pattern[127:64] = disp_data_q[ITEM_PATTERN_UPPER_LSB - 256 +: 64];
    end
    new_slot.desc = derive_desc;
    new_slot.first_write = derive_first_write;
    new_slot.flush = derive_flush;
    new_slot.lead = derive_lead;
    new_slot.low_current = derive_low_current;
    new_slot.shift = derive_shift;
    new_slot.count_a = setup_count_a;
    new_slot.count_b = derive_count_b;
    new_slot.line_a = derive_line_a;
    new_slot.line_b = derive_line_b;
    new_slot.src_first = setup_offset_a;
    new_slot.src_last = setup_end_a[5:0];
    new_slot.dest_first = derive_dest_first;
    new_slot.dest_last = derive_dest_last;
    new_slot.fault_start = derive_fault_start;
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic  slot_clk;
    slot_t stored;

    dma_clock_gate u_slot_gate (
      .clk(clk),
      .enable(beat_second && alloc_slot == index[0]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= new_slot;
    end

    assign slots[index] = stored;
  end

  // Slot state
  logic [1:0]  slot_valid;
  logic        release_slot;
  logic        release_now;
  logic [1:0]  slot_issue_closed;
  logic [15:0] slot_issued [2];
  logic [1:0]  slot_retire_done;
  logic [1:0]  slot_finished;
  logic [1:0]  slot_fault;
  logic [57:0] slot_fault_line [2];
  logic [20:0] slot_fault_bytes [2];

  logic        issue_slot;
  logic        issue_close;
  logic [15:0] issue_close_count;
  logic        retire_slot;
  logic        retire_close;
  logic        fault_now;
  logic [57:0] fault_line;
  logic [20:0] fault_bytes;
  logic        finish_batch;
  logic        output_slot;
  logic        event_slot;

  assign release_now = slot_valid[release_slot] & slot_issue_closed[release_slot]
                       & slot_retire_done[release_slot] & slot_finished[release_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= 1'b0;
      release_slot <= 1'b0;
      slot_free <= 1'b0;
      slot_valid <= 2'b00;
      slot_issue_closed <= 2'b00;
      slot_retire_done <= 2'b00;
      slot_finished <= 2'b00;
      slot_fault <= 2'b00;
    end else begin
      slot_free <= release_now;

      if (beat_second) begin
        alloc_slot <= ~alloc_slot;
        slot_valid[alloc_slot] <= 1'b1;
      end

      if (issue_close) begin
        slot_issue_closed[issue_slot] <= 1'b1;
      end

      if (retire_close) begin
        slot_retire_done[retire_slot] <= 1'b1;
      end

      if (fault_now) begin
        slot_fault[retire_slot] <= 1'b1;
      end

      if (finish_batch) begin
        slot_finished[output_slot] <= 1'b1;
      end

      if (evt_take) begin
        slot_finished[event_slot] <= 1'b1;
      end

      if (release_now) begin
        release_slot <= ~release_slot;
        slot_valid[release_slot] <= 1'b0;
        slot_issue_closed[release_slot] <= 1'b0;
        slot_retire_done[release_slot] <= 1'b0;
        slot_finished[release_slot] <= 1'b0;
        slot_fault[release_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_close) begin
      slot_issued[issue_slot] <= issue_close_count;
    end
    if (fault_now) begin
      slot_fault_line[retire_slot] <= fault_line;
      slot_fault_bytes[retire_slot] <= fault_bytes;
    end
  end

  // Read generator

  logic        issue_active;
  logic        issue_compare;
  logic        issue_desc;
  logic        issue_lead;
  logic        issue_expect_b;
  logic [57:0] issue_line_a;
  logic [57:0] issue_line_b;
  logic [14:0] issue_left_a;
  logic [14:0] issue_left_b;
  logic [15:0] issue_count;
  logic [7:0]  tail;
  logic [8:0]  lines_in_use;

  logic        issue_start;
  logic        issue_reads;
  logic        issue_stop;
  logic        request_free;
  logic        take_b;
  logic        issue_ready;
  logic        issue_now;
  logic        issue_last;
  logic        fault_stop;
  logic        head_move;

  assign issue_start = !issue_active & slot_valid[issue_slot] & !slot_issue_closed[issue_slot];
  assign issue_reads = slots[issue_slot].op != OP_NOP && slots[issue_slot].op != OP_FILL;
  assign issue_stop = issue_active & fault_stop;
  assign request_free = !rdreq_valid | rdreq_grant;
  assign take_b = issue_compare & issue_expect_b & issue_left_b != 15'd0;
  assign issue_ready = issue_active & !issue_stop & issue_enable_q & !lines_in_use[8];
  assign issue_now = issue_ready & request_free;
  assign issue_last = issue_now & !take_b & issue_left_a == 15'd1;

  assign issue_close = issue_start & !issue_reads | issue_last | issue_stop;
  assign issue_close_count = issue_start ? 16'd0 : issue_count + 16'(issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
      issue_active <= 1'b0;
      tail <= 8'd0;
      lines_in_use <= 9'd0;
      rdreq_valid <= 1'b0;
      fault_stop <= 1'b0;
    end else begin
      if (issue_start && issue_reads) begin
        issue_active <= 1'b1;
      end
      if (issue_close) begin
        issue_slot <= ~issue_slot;
        issue_active <= 1'b0;
      end

      if (issue_now) begin
        tail <= tail + 8'd1;
      end
      lines_in_use <= lines_in_use + 9'(issue_now) - 9'(head_move);

      if (request_free) begin
        rdreq_valid <= issue_now;
      end

      // A fault in the item being issued stops its reads in the next cycle. The slot is compared
      // ahead of the register, because issue_slot changes only when the active item closes.
      fault_stop <= fault_now & retire_slot == issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_compare <= slots[issue_slot].op == OP_COMPARE;
      issue_desc <= slots[issue_slot].desc;
      issue_lead <= slots[issue_slot].lead;
      issue_expect_b <= 1'b1;
      issue_line_a <= slots[issue_slot].line_a;
      issue_line_b <= slots[issue_slot].line_b;
      issue_left_a <= slots[issue_slot].count_a;
      issue_left_b <= slots[issue_slot].count_b;
      issue_count <= 16'd0;
    end else if (issue_now) begin
      issue_count <= issue_count + 16'd1;
      if (take_b) begin
        issue_line_b <= issue_line_b + 58'd1;
        issue_left_b <= issue_left_b - 15'd1;
        issue_expect_b <= issue_lead;
        issue_lead <= 1'b0;
      end else begin
        issue_line_a <= issue_desc ? issue_line_a - 58'd1 : issue_line_a + 58'd1;
        issue_left_a <= issue_left_a - 15'd1;
        issue_expect_b <= 1'b1;
      end
    end
  end

  // Look-ahead for a grant in the next cycle
  assign rdreq_next_valid = issue_ready;

  always_ff @(posedge clk) begin
    if (issue_now) begin
      rdreq_addr <= take_b ? issue_line_b : issue_line_a;
      rdreq_pasid <= slots[issue_slot].pasid;
      rdreq_line <= tail;
    end
  end

  // Line state and head

  logic [255:0] line_valid;
  logic [255:0] line_fault;
  logic [7:0]   head;
  logic         head_valid;
  logic         head_fault;
  logic         next_valid;
  logic         next_fault;
  logic [7:0]   head_plus_one;
  logic [7:0]   head_plus_two;

  assign head_plus_one = head + 8'd1;
  assign head_plus_two = head + 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      for (int line = 0; line < 256; line++) begin
        if (rdcpl_valid_q && rdcpl_line_q == 8'(line)) begin
          line_valid[line] <= 1'b1;
        end else if (head_move && head == 8'(line)) begin
          line_valid[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rdcpl_valid_q) begin
      line_fault[rdcpl_line_q] <= rdcpl_fault_q;
    end
  end

  // The look-ahead bits for the head and the line after it are the only valid bits in the
  // retire loop. A completion written at the edge where the head moves sets them directly,
  // because the array still shows the old bit at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (head_move) begin
      head <= head_plus_one;
      head_valid <= next_valid | (rdcpl_valid_q && rdcpl_line_q == head_plus_one);
      next_valid <= line_valid[head_plus_two] | (rdcpl_valid_q && rdcpl_line_q == head_plus_two);
    end else begin
      head_valid <= head_valid | (rdcpl_valid_q && rdcpl_line_q == head);
      next_valid <= next_valid | (rdcpl_valid_q && rdcpl_line_q == head_plus_one);
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      head_fault <= rdcpl_valid_q && rdcpl_line_q == head_plus_one ? rdcpl_fault_q : next_fault;
      next_fault <= rdcpl_valid_q && rdcpl_line_q == head_plus_two ? rdcpl_fault_q
                                                                    : line_fault[head_plus_two];
    end else begin
      if (rdcpl_valid_q && rdcpl_line_q == head) begin
        head_fault <= rdcpl_fault_q;
      end
      if (rdcpl_valid_q && rdcpl_line_q == head_plus_one) begin
        next_fault <= rdcpl_fault_q;
      end
    end
  end

  // Retire control

  logic        retire_active;
  logic        retire_start;
  logic        retire_discard;
  logic        retire_expect_b;
  logic        retire_lead;
  logic        retire_flush_pending;
  logic        retire_first_a;
  logic [14:0] retire_left_a;
  logic [14:0] retire_left_b;
  logic [15:0] retire_count;
  logic [21:0] retire_fault_bytes;
  logic [57:0] retire_line_a;
  logic [57:0] retire_line_b;

  logic [3:0]  retire_op;
  logic        retire_load;
  logic        retire_compare;
  logic        retire_uses_lines;
  logic        retire_copy;
  logic        retire_crc;
  logic        want_a_line;
  logic        want_b_line;
  logic        want_b_flush;
  logic        want_flush;
  logic        want_line;
  logic        emit;
  logic        line_taken;
  logic        discard_done;
  logic        discard_move;
  logic        suppress_write;
  token_t      token;

  assign retire_op = slots[retire_slot].op;
  assign retire_load = !retire_active & slot_valid[retire_slot] & !slot_retire_done[retire_slot];
  assign retire_compare = retire_op == OP_COMPARE;
  assign retire_uses_lines = retire_op != OP_NOP && retire_op != OP_FILL;
  assign retire_copy = retire_op == OP_MOVE || retire_op == OP_COPY_CRC;
  assign retire_crc = retire_op == OP_CRC_GEN || retire_op == OP_COPY_CRC;

  // Compare takes a B line (or a B flush) and then an A line, after one lead B line when B
  // starts later in its line than A.
  assign want_b_line = retire_compare & retire_expect_b & retire_left_b != 15'd0;
  assign want_b_flush = retire_compare & retire_expect_b & retire_left_b == 15'd0;
  assign want_a_line = retire_uses_lines & !(retire_compare & retire_expect_b)
                       & retire_left_a != 15'd0;
  assign want_flush = retire_uses_lines & !retire_compare & retire_left_a == 15'd0;
  assign want_line = want_a_line | want_b_line;

  assign emit = advance & retire_active & !retire_discard & (!want_line | head_valid);
  assign line_taken = emit & want_line;
  assign fault_now = line_taken & head_fault;
  assign discard_done = slot_issue_closed[retire_slot] & retire_count == slot_issued[retire_slot];
  // Discarded lines never enter the pipeline, so they drain while it stalls. The marked beat of a
  // faulted item waits for this drain at the write register.
  assign discard_move = retire_active & retire_discard & head_valid & !discard_done;
  assign head_move = line_taken | discard_move;

  assign suppress_write = retire_first_a & !slots[retire_slot].first_write;

  always_comb begin
    token.read = want_line & !head_fault;
    token.fill = retire_op == OP_FILL;
    token.middle.load_prev = want_line & !(retire_compare & want_a_line);
    token.middle.a_side = retire_compare & want_a_line;
    token.middle.crc = (want_a_line | fault_now) & retire_crc;
    token.middle.late.slot = retire_slot;
    token.middle.late.start = retire_start;
    token.middle.late.write = retire_op == OP_FILL
                              | retire_op == OP_BATCH_FETCH & want_a_line & !head_fault
                              | retire_copy & (want_flush | want_a_line & !suppress_write);
    token.middle.late.hold_b = want_b_flush | want_b_line & !retire_lead & !head_fault;
    token.middle.late.compare = (want_a_line | fault_now)
                                & (retire_compare | retire_op == OP_COMPARE_PATTERN);
    token.middle.late.first = retire_first_a;
    token.middle.late.last = want_a_line & retire_left_a == 15'd1 | fault_now;
    token.middle.late.marked = retire_op == OP_NOP
                               | retire_op == OP_FILL & retire_left_b == 15'd1
                               | want_a_line & retire_left_a == 15'd1
                                 & (retire_compare | !retire_flush_pending)
                               | want_flush
                               | fault_now;
    token.middle.late.fault = fault_now;
  end

  assign retire_close = emit & token.middle.late.marked & !fault_now
                        | retire_active & retire_discard & discard_done;

  assign fault_line = want_b_line ? retire_line_b : retire_line_a;
  assign fault_bytes = retire_fault_bytes[21] ? 21'd0 : retire_fault_bytes[20:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= 1'b0;
      retire_active <= 1'b0;
    end else begin
      if (retire_load) begin
        retire_active <= 1'b1;
      end
      if (retire_close) begin
        retire_slot <= ~retire_slot;
        retire_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_load) begin
      retire_start <= 1'b1;
      retire_discard <= 1'b0;
      retire_expect_b <= 1'b1;
      retire_lead <= slots[retire_slot].lead;
      retire_flush_pending <= slots[retire_slot].flush;
      retire_first_a <= 1'b1;
      retire_left_a <= slots[retire_slot].count_a;
      retire_left_b <= slots[retire_slot].count_b;
      retire_count <= 16'd0;
      retire_fault_bytes <= slots[retire_slot].fault_start;
      retire_line_a <= slots[retire_slot].line_a;
      retire_line_b <= slots[retire_slot].line_b;
    end else begin
      if (head_move) begin
        retire_count <= retire_count + 16'd1;
      end

      if (emit) begin
        retire_start <= 1'b0;
      end

      if (fault_now) begin
        retire_discard <= 1'b1;
      end else if (emit) begin
        if (want_b_line) begin
          retire_left_b <= retire_left_b - 15'd1;
          retire_line_b <= retire_line_b + 58'd1;
          retire_expect_b <= retire_lead;
          retire_lead <= 1'b0;
        end
        if (want_b_flush) begin
          retire_expect_b <= 1'b0;
        end
        if (want_a_line) begin
          retire_left_a <= retire_left_a - 15'd1;
          retire_line_a <= slots[retire_slot].desc ? retire_line_a - 58'd1 : retire_line_a + 58'd1;
          retire_first_a <= 1'b0;
          retire_fault_bytes <= retire_fault_bytes + 22'd64;
          retire_expect_b <= 1'b1;
        end
        if (want_flush) begin
          retire_flush_pending <= 1'b0;
        end
        if (retire_op == OP_FILL) begin
          retire_left_b <= retire_left_b - 15'd1;
        end
      end
    end
  end

  // Reorder buffer

  logic [511:0] buffer_data;

  dma_reorder_buffer u_buffer (
    .clk(clk),
    .write_enable(rdcpl_valid_q & !rdcpl_fault_q),
    .write_line(rdcpl_line_q),
    .write_data(rdcpl_data_q),
    .read_enable(line_taken & !head_fault),
    .read_line(head),
    .read_data(buffer_data)
  );

  // Retire pipeline: SRAM output, read register, rotator stages, write register

  logic         read_token_valid;
  token_t       read_token;
  logic         s0_valid;
  middle_token_t s0_token;
  logic [511:0] s0_data;
  logic         s1_valid;
  late_token_t  s1_token;
  logic         s2_valid;
  late_token_t  s2_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_token_valid <= 1'b0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      read_token_valid <= emit;
      s0_valid <= read_token_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_token <= token;
      s0_token <= read_token.middle;
      s1_token <= s0_token.late;
      s2_token <= s1_token;
    end
  end

  // A fill step loads the pattern in place of a line, and the rotator turns it to the
  // destination offset like any source line.
  logic read_clk;

  dma_clock_gate u_read_gate (
    .clk(clk),
    .enable(advance & read_token_valid & (read_token.fill | read_token.read)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s0_data <= read_token.fill ? {4{slots[read_token.middle.late.slot].pattern}} : buffer_data;
  end

  // Rotator inputs
  logic [511:0] previous_data;
  logic         s0_low_current;
  logic         s0_high_previous;
  logic [511:0] rotate_low;
  logic [511:0] rotate_high;
  logic [5:0]   rotate_shift;
  logic [511:0] rotate_out;

  assign s0_low_current = s0_token.a_side | slots[s0_token.late.slot].low_current;
  assign s0_high_previous = slots[s0_token.late.slot].desc;
  assign rotate_low = s0_low_current ? s0_data : previous_data;
  assign rotate_high = s0_high_previous ? previous_data : s0_data;
  assign rotate_shift = s0_token.a_side ? 6'd0 : slots[s0_token.late.slot].shift;

  logic previous_clk;
  logic rotator_clk;

  dma_clock_gate u_previous_gate (
    .clk(clk),
    .enable(advance & s0_valid & s0_token.load_prev),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data <= s0_data;
  end

  // The datapath units run on clocks gated by their advance enable, in place of a mux at every
  // flop.
  dma_clock_gate u_rotator_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(rotator_clk)
  );

  dma_rotator u_rotator (
    .clk(rotator_clk),
    .advance(1'b1),
    .in_low(rotate_low),
    .in_high(rotate_high),
    .in_shift(rotate_shift),
    .out_data(rotate_out)
  );

  // Source byte masks
  function automatic logic [63:0] bytes_from(logic [5:0] first);
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) begin
      mask[k] = 6'(k) >= first;
    end
    return mask;
  endfunction

  function automatic logic [63:0] bytes_to(logic [5:0] last);
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) begin
      mask[k] = 6'(k) <= last;
    end
    return mask;
  endfunction

  function automatic logic [63:0] source_mask(logic first_line, logic last_line, logic fault,
                                              logic [5:0] first, logic [5:0] last);
    logic [63:0] mask;
    mask = fault ? 64'd0 : {64{1'b1}};
    if (first_line) begin
      mask &= bytes_from(first);
    end
    if (last_line) begin
      mask &= bytes_to(last);
    end
    return mask;
  endfunction

  function automatic logic [511:0] widen(logic [63:0] mask);
    logic [511:0] wide;
    for (int k = 0; k < 64; k++) begin
      wide[8 * k +: 8] = {8{mask[k]}};
    end
    return wide;
  endfunction

  // CRC from the read register
  logic [63:0]  crc_mask;
  logic         crc_advance;
  logic         crc_out_valid;
  logic [31:0]  crc_out;

  // The block that a fault sends is empty to the CRC unit, which ignores its data.
  assign crc_mask = source_mask(s0_token.late.first, s0_token.late.last, 1'b0,
                                slots[s0_token.late.slot].src_first,
                                slots[s0_token.late.slot].src_last);

  // The result units also run while a pending event waits for their result, with no new block
  // entering, so a stalled pipeline cannot hold back the result that the event waits for.
  logic crc_clk;

  dma_clock_gate u_crc_gate (
    .clk(clk),
    .enable(crc_advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  dma_crc32c_fold u_crc (
    .clk(crc_clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .in_valid(advance & s0_valid & s0_token.crc),
    .in_first(s0_token.late.first),
    .in_last(s0_token.late.last),
    .in_empty(s0_token.late.fault),
    .in_data(s0_data & widen(crc_mask)),
    .in_seed(slots[s0_token.late.slot].seed),
    .in_lead(slots[s0_token.late.slot].src_first),
    .in_tail(~slots[s0_token.late.slot].src_last),
    .out_valid(crc_out_valid),
    .out_crc(crc_out)
  );

  // Compare from the rotator output. The aligned B block waits in the write register for its A
  // block, which that register never holds a write beat for, because compare items write
  // nothing and their B and A steps follow each other.
  logic [511:0] s3_data;
  logic [511:0] compare_b;
  logic [63:0]  compare_mask;
  logic [31:0]  compare_base;
  logic [31:0]  compare_base_next;
  logic         compare_advance;
  logic         compare_out_valid;
  logic         compare_out_differ;
  logic [31:0]  compare_out_offset;

  assign compare_mask = source_mask(s2_token.first, s2_token.last, s2_token.fault,
                                    slots[s2_token.slot].src_first, slots[s2_token.slot].src_last);
  assign compare_base_next = s2_token.first ? -32'(slots[s2_token.slot].src_first) : compare_base;

  logic compare_clk;

  assign compare_b = slots[s2_token.slot].op == OP_COMPARE_PATTERN
                     ? {4{slots[s2_token.slot].pattern}}
                     : s3_data;

  always_ff @(posedge clk) begin
    if (advance && s2_valid && s2_token.compare) begin
      compare_base <= compare_base_next + 32'd64;
    end
  end

  dma_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  dma_compare_unit u_compare (
    .clk(compare_clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .in_valid(advance & s2_valid & s2_token.compare),
    .in_first(s2_token.first),
    .in_last(s2_token.last),
    .in_a(rotate_out),
    .in_b(compare_b),
    .in_mask(compare_mask),
    .in_base(compare_base_next),
    .out_valid(compare_out_valid),
    .out_differ(compare_out_differ),
    .out_offset(compare_out_offset)
  );

  // Write generator

  logic        s2_desc;
  logic [5:0]  s2_shift;
  logic [57:0] write_line;
  logic [14:0] write_left;
  logic        write_first;
  logic [57:0] current_line;
  logic [14:0] current_left;
  logic        current_first;
  logic        low_end;
  logic        high_end;
  logic [63:0] cut_mask;
  logic [63:0] write_mask;

  assign s2_desc = slots[s2_token.slot].desc;
  assign s2_shift = slots[s2_token.slot].shift;
  assign current_line = s2_token.start ? slots[s2_token.slot].line_b : write_line;
  assign current_left = s2_token.start ? slots[s2_token.slot].count_b : write_left;
  assign current_first = s2_token.start | write_first;
  assign low_end = s2_desc ? current_left == 15'd1 : current_first;
  assign high_end = s2_desc ? current_first : current_left == 15'd1;

  // A fault flush keeps only the bytes that came from the line before the faulting one.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      if (s2_desc) begin
        cut_mask[k] = 7'(k) + 7'(s2_shift) >= 7'd64;
      end else begin
        cut_mask[k] = s2_shift != 6'd0 && 7'(k) + 7'(s2_shift) < 7'd64;
      end
    end
  end

  always_comb begin
    write_mask = {64{1'b1}};
    if (low_end) begin
      write_mask &= bytes_from(slots[s2_token.slot].dest_first);
    end
    if (high_end) begin
      write_mask &= bytes_to(slots[s2_token.slot].dest_last);
    end
    if (s2_token.fault) begin
      write_mask &= cut_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      if (s2_token.write) begin
        write_line <= s2_desc ? current_line - 58'd1 : current_line + 58'd1;
        write_left <= current_left - 15'd1;
        write_first <= 1'b0;
      end else if (s2_token.start) begin
        write_line <= current_line;
        write_left <= current_left;
        write_first <= 1'b1;
      end
    end
  end

  logic         s3_valid;
  logic         s3_plain_write;
  logic         s3_slot;
  logic         s3_marked;
  logic         s3_nodata;
  logic         s3_fault;
  logic [57:0]  s3_line;
  logic [63:0]  s3_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_plain_write <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid & (s2_token.write | s2_token.marked);
      s3_plain_write <= s2_valid & s2_token.write & !s2_token.marked
                        & slots[s2_token.slot].op != OP_BATCH_FETCH;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_slot <= s2_token.slot;
      s3_marked <= s2_token.marked;
      s3_nodata <= !s2_token.write || write_mask == 64'd0;
      s3_fault <= s2_token.fault;
      s3_line <= current_line;
      s3_be <= s2_token.write ? write_mask : 64'd0;
    end
  end

  logic write_clk;

  dma_clock_gate u_write_gate (
    .clk(clk),
    .enable(advance & s2_valid & (s2_token.write | s2_token.hold_b)),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    s3_data <= rotate_out;
  end

  // Results

  // Each item holds its slot until its event is taken, so no more than two results or two events
  // ever wait here, and a marked beat never waits for room.
  logic [1:0]       crc_count;
  logic [1:0][31:0] crc_result;
  logic [1:0]       compare_count;
  logic [1:0][32:0] compare_result;
  logic             crc_push;
  logic             crc_pop;
  logic             compare_push;
  logic             compare_pop;

  logic [3:0]  s3_op;
  logic        s3_batch;
  logic        s3_crc;
  logic        s3_compare;
  logic        s3_event;
  logic        s3_blocked;

  typedef struct packed {
    logic slot;
    logic crc;
    logic compare;
  } pending_t;

  logic [1:0]  pending_valid;
  pending_t    pending [2];
  pending_t    pending_new;
  logic        pending_slot;
  logic        pending_crc;
  logic        pending_compare;
  logic        pending_load;
  logic        pending_index;
  logic        pending_ready;
  logic        pending_move;

  assign s3_op = slots[s3_slot].op;
  assign s3_batch = s3_op == OP_BATCH_FETCH;
  assign s3_crc = s3_op == OP_CRC_GEN || s3_op == OP_COPY_CRC;
  assign s3_compare = s3_op == OP_COMPARE || s3_op == OP_COMPARE_PATTERN;
  assign s3_event = s3_marked & !s3_batch;

  // The marked beat of a faulted item waits until the retire side has drained the item's
  // outstanding lines, so its event, or the fault beat of a list fetch, follows every read of the
  // item. The fault token is always the marked one.
  assign s3_blocked = s3_valid & s3_fault & !slot_retire_done[s3_slot];

  // Events waiting for their results
  // The marked beat leaves without its results. Its event waits for them in a queue of two
  // ahead of the event register.
  assign pending_slot = pending[0].slot;
  assign pending_crc = pending[0].crc;
  assign pending_compare = pending[0].compare;
  assign pending_ready = (!pending_crc | crc_count != 2'd0)
                         & (!pending_compare | compare_count != 2'd0);
  assign pending_move = pending_valid[0] & pending_ready & (!evt_valid | evt_take);
  assign pending_load = advance & s3_valid & s3_event;
  assign pending_index = pending_move ? pending_valid[1] : pending_valid[0];
  assign pending_new = '{slot: s3_slot, crc: s3_crc, compare: s3_compare};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 2'b00;
    end else begin
      if (pending_move) begin
        pending_valid <= {1'b0, pending_valid[1]};
      end
      if (pending_load) begin
        pending_valid[pending_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_move) begin
      pending[0] <= pending[1];
    end
    if (pending_load) begin
      pending[pending_index] <= pending_new;
    end
  end

  assign advance = (!wr_valid | wr_grant) & !s3_blocked;
  assign crc_advance = advance | pending_valid[0] & pending_crc & crc_count == 2'd0;
  assign compare_advance = advance | pending_valid[0] & pending_compare & compare_count == 2'd0;

  assign crc_push = crc_advance & crc_out_valid;
  assign crc_pop = pending_move & pending_crc;
  assign compare_push = compare_advance & compare_out_valid;
  assign compare_pop = pending_move & pending_compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_count <= 2'd0;
      compare_count <= 2'd0;
    end else begin
      crc_count <= crc_count + 2'(crc_push) - 2'(crc_pop);
      compare_count <= compare_count + 2'(compare_push) - 2'(compare_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_pop) begin
      crc_result[0] <= crc_result[1];
    end
    if (crc_push) begin
      crc_result[crc_count - 2'(crc_pop)] <= crc_out;
    end
    if (compare_pop) begin
      compare_result[0] <= compare_result[1];
    end
    if (compare_push) begin
      compare_result[compare_count - 2'(compare_pop)] <= {compare_out_differ, compare_out_offset};
    end
  end

  // Output beat and completion event

  logic [3:0] pending_op;
  logic       pending_differ;
  logic       pending_page_fault;

  // Event bits that never change are tied rather than held. The top takes the record address in
  // 32-byte units, so its low five bits are not kept.
  logic        event_fault;
  logic        event_result;
  logic [63:6] event_fault_line;
  logic [63:5] event_record_line;

  assign evt_status = event_fault ? STATUS_PAGE_FAULT : STATUS_SUCCESS;
  assign evt_result = {7'd0, event_result};
  assign evt_fault_addr = {event_fault_line, 6'd0};
  assign evt_cpl_addr = {event_record_line, 5'd0};

  assign finish_batch = advance & s3_valid & s3_marked & s3_batch;
  assign output_slot = s3_slot;

  // Look-ahead for a grant in the next cycle
  assign wr_next_valid = s3_plain_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (!wr_valid || wr_grant) begin
        wr_valid <= s3_valid & !s3_blocked;
      end
      if (pending_move) begin
        evt_valid <= 1'b1;
      end else if (evt_take) begin
        evt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      wr_addr <= s3_line;
      wr_be <= s3_be;
      wr_pasid <= slots[s3_slot].pasid;
      wr_hint <= slots[s3_slot].hint;
      wr_last <= s3_marked;
      wr_nodata <= s3_marked & s3_nodata;
      wr_internal <= s3_batch;
      wr_fault <= s3_batch & s3_fault;
    end
  end

  logic output_clk;

  dma_clock_gate u_output_gate (
    .clk(clk),
    .enable(advance & s3_valid & !s3_nodata),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_data <= s3_data;
  end

  assign pending_op = slots[pending_slot].op;
  assign pending_differ = pending_compare & compare_result[0][32];
  assign pending_page_fault = slot_fault[pending_slot] & !pending_differ;

  always_ff @(posedge clk) begin
    if (pending_move) begin
      event_slot <= pending_slot;
      event_fault <= pending_page_fault;
      // A faulted descending move reports result 1, which tells software that the top of the
      // buffer was copied and the bottom was not.
      event_result <= pending_differ | pending_page_fault & slots[pending_slot].desc;
      if (pending_differ) begin
        evt_bytes <= compare_result[0][31:0];
      end else if (pending_page_fault) begin
        evt_bytes <= 32'(slot_fault_bytes[pending_slot]);
      end else if (pending_op == OP_NOP) begin
        evt_bytes <= 32'd0;
      end else begin
        evt_bytes <= 32'(slots[pending_slot].size);
      end
      event_fault_line <= pending_page_fault ? slot_fault_line[pending_slot] : 58'd0;
      evt_crc <= pending_crc ? crc_result[0] : 32'd0;
      // A fault writes a record whenever the record address is valid, even without a request
      evt_record <= slots[pending_slot].record
                    | (pending_page_fault & slots[pending_slot].record_valid);
      event_record_line <= slots[pending_slot].cpl_addr;
      evt_pasid <= slots[pending_slot].pasid;
      evt_child <= slots[pending_slot].child;
    end
  end

`ifndef SYNTHESIS
  // Post-reset checks
  // They start at the first cycle with rst_n low, because a reset stage can read as released from
  // an unknown power-up state before any reset has reached the flops.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  read_next_follows : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    rdreq_grant && rdreq_next_valid |=> rdreq_valid);

  write_next_follows : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wr_grant && wr_next_valid |=> wr_valid && !wr_last && !wr_nodata && !wr_internal);

  pending_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(pending_load && pending_valid[1] && !pending_move));

  crc_result_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(crc_push && !crc_pop && crc_count == 2'd2));

  compare_result_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(compare_push && !compare_pop && compare_count == 2'd2));
`endif

endmodule
