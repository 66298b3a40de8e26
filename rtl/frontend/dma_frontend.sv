// Front end of the block. Descriptors are queued in eight work queues, and a round robin over the
// queues and the batches in progress picks one descriptor at a time into a short pipeline: pick,
// SRAM read, read register, decode, then dispatch to an engine or a front-end event. A queue or
// batch is busy from its pick until its item leaves the last stage, so each keeps its own order
// and a batch descriptor is known before anything behind it is picked.
module dma_frontend
  import dma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         sub_valid,
  output logic         sub_ready,
  input  logic [2:0]   sub_wq,
  input  logic [511:0] sub_desc,
  output logic         sub_rsp_valid,
  output logic         sub_rsp_retry,

  output logic [3:0]   disp_valid,
  output logic         disp_beat,
  output logic [255:0] disp_data,
  input  logic [3:0]   slot_free,

  input  logic         stage_valid,
  input  logic         stage_last,
  input  logic         stage_fault,
  input  logic [511:0] rdcpl_data,

  output logic         fe_evt_valid,
  output logic [7:0]   fe_evt_status,
  output logic [7:0]   fe_evt_result,
  output logic [31:0]  fe_evt_bytes,
  output logic [63:0]  fe_evt_fault_addr,
  output logic [31:0]  fe_evt_crc,
  output logic         fe_evt_record,
  output logic [63:0]  fe_evt_cpl_addr,
  output logic [19:0]  fe_evt_pasid,
  output logic [3:0]   fe_evt_child,
  input  logic         fe_evt_take,

  input  logic         cpl_done_valid,
  input  logic [3:0]   cpl_done_child,
  input  logic         cpl_done_ok,

  input  logic         cfg_enable,
  input  logic [7:0]   cfg_wq_enable,

  output logic [39:0]  fe_wq_occupancy,
  output logic [15:0]  fe_retry_count
);

  localparam logic [1:0] KIND_QUEUE = 2'd0;
  localparam logic [1:0] KIND_CHILD = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;
  localparam logic [1:0] KIND_RECORD = 2'd3;

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Configuration, registered at the boundary
  logic       device_enable;
  logic [7:0] queue_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      device_enable <= 1'b0;
      queue_enable <= 8'd0;
    end else begin
      device_enable <= cfg_enable;
      queue_enable <= cfg_wq_enable;
    end
  end

  // Units
  logic [7:0]      pop;
  logic            queue_read;
  logic [1:0]      bank_busy;
  logic [511:0]    bank0_data;
  logic [511:0]    bank1_data;
  logic [7:0][3:0] queue_head;
  logic [7:0][4:0] queue_count;

  logic            beat_write;
  logic            beat_end;
  logic            beat_fault;
  logic            beat_fence;
  logic [5:0]      staging_write_address;
  logic            staging_read;
  logic [511:0]    staging_data;

  logic [7:0]      busy;
  logic [7:0]      batch_active;
  logic [7:0]      child_request;
  logic [7:0]      fetch_request;
  logic [7:0]      record_request;
  logic [5:0]      child_address;
  logic [19:0]     item_pasid;
  logic [63:0]     fetch_address;
  logic [31:0]     fetch_size;
  logic            fetch_last;
  logic [7:0]      record_status;
  logic [8:0]      record_count;
  logic            record_needed;
  logic [63:0]     record_address;
  logic [57:0]     record_fault_line;

  logic            event_full;
  logic            dispatch_done;

  // Pipeline registers
  logic            a_valid;
  logic [2:0]      a_lane;
  logic [1:0]      a_kind;
  logic [5:0]      a_address;
  logic            r_valid;
  logic [2:0]      r_lane;
  logic [1:0]      r_kind;
  logic            d_valid;
  logic [2:0]      d_lane;
  logic [1:0]      d_kind;
  logic [511:0]    d_desc;
  logic            x_valid;
  logic [2:0]      x_lane;
  logic [1:0]      x_kind;
  logic            x_to_engine;
  logic            x_to_event;
  logic            x_start;
  logic            x_error;
  logic [7:0]      x_status;
  logic [8:0]      x_count;
  logic [511:0]    x_item;

  dma_work_queues u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .device_enable(device_enable),
    .queue_enable(queue_enable),
    .sub_valid(sub_valid),
    .sub_ready(sub_ready),
    .sub_wq(sub_wq),
    .sub_desc(sub_desc),
    .sub_rsp_valid(sub_rsp_valid),
    .sub_rsp_retry(sub_rsp_retry),
    .pop(pop),
    .read_enable(queue_read),
    .read_bank(a_lane[2]),
    .read_address(a_address),
    .bank_busy(bank_busy),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .queue_head(queue_head),
    .queue_count(queue_count),
    .retry_count(fe_retry_count)
  );

  assign fe_wq_occupancy = queue_count;

  dma_staging_buffer u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .stage_valid(stage_valid),
    .stage_last(stage_last),
    .stage_fault(stage_fault),
    .rdcpl_data(rdcpl_data),
    .beat_write(beat_write),
    .beat_end(beat_end),
    .beat_fault(beat_fault),
    .beat_fence(beat_fence),
    .write_address(staging_write_address),
    .read_enable(staging_read),
    .read_address(a_address),
    .read_data(staging_data)
  );

  // Pick
  logic [7:0] queue_request;
  logic [7:0] request;
  logic [7:0] grant;
  logic       a_free;
  logic       pick;
  logic [2:0] pick_lane;
  logic [1:0] pick_kind;
  logic [5:0] pick_address;

  for (genvar q = 0; q < WORK_QUEUES; q++) begin : g_request
    assign queue_request[q] = !batch_active[q] && !busy[q] && (queue_count[q] != 5'd0)
                              && device_enable && queue_enable[q];
  end

  assign request = queue_request | child_request | fetch_request | record_request;
  assign pick = a_free && (request != 8'd0);

  dma_round_robin #(
    .WIDTH(WORK_QUEUES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(pick),
    .grant(grant)
  );

  always_comb begin
    pick_lane = 3'd0;
    for (int q = 0; q < WORK_QUEUES; q++) begin
      if (grant[q]) begin
        pick_lane = 3'(q);
      end
    end
  end

  always_comb begin
    if ((grant & child_request) != 8'd0) begin
      pick_kind = KIND_CHILD;
    end else if ((grant & fetch_request) != 8'd0) begin
      pick_kind = KIND_FETCH;
    end else if ((grant & record_request) != 8'd0) begin
      pick_kind = KIND_RECORD;
    end else begin
      pick_kind = KIND_QUEUE;
    end
  end

  assign pick_address = (pick_kind == KIND_CHILD) ? child_address : {pick_lane[1:0], queue_head[pick_lane]};

  // Lane busy from pick until its item leaves
  logic x_done;
  logic a_dropped;

  for (genvar q = 0; q < WORK_QUEUES; q++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[q] <= 1'b0;
      end else if (pick && grant[q]) begin
        busy[q] <= 1'b1;
      end else if (x_done && (x_lane == 3'(q)) || a_dropped && (a_lane == 3'(q))) begin
        busy[q] <= 1'b0;
      end
    end
  end

  // Stage handshakes
  logic x_free;
  logic d_free;
  logic d_move;
  logic r_move;
  logic a_move;
  logic a_blocked;

  assign x_free = !x_valid || x_done;
  assign d_move = d_valid && x_free;
  assign d_free = !d_valid || d_move;
  assign r_move = r_valid;
  assign a_blocked = ((a_kind == KIND_QUEUE) && bank_busy[a_lane[2]])
                     || ((a_kind == KIND_CHILD) && beat_write);
  assign a_free = !a_valid || a_move || a_dropped;

  // A queue pick held here is dropped once its queue or the device is disabled, and its descriptor
  // stays queued, since only the read pops it. Batch children and list fetches go on.
  assign a_dropped = a_valid && (a_kind == KIND_QUEUE) && !(device_enable && queue_enable[a_lane]);

  // A read leaves only when the read register will be free in the next cycle, so the SRAM data is
  // always taken the cycle after the read and never has to hold across a write. This limits the
  // pipeline to an item every two cycles, the rate of the two-beat dispatch bus.
  assign a_move = a_valid && !a_dropped && !a_blocked && !r_valid && d_free;

  read_register_free : assert property (@(posedge clk) disable iff (!rst_n) r_valid |-> d_free);

  // SRAM reads leave from the pick register
  assign queue_read = a_move && (a_kind == KIND_QUEUE);
  assign staging_read = a_move && (a_kind == KIND_CHILD);

  // A queue entry is freed only when its read leaves. Freed at the pick, it could be overwritten by
  // a new submission while writes to the same bank still hold the read off.
  assign pop = queue_read ? (8'd1 << a_lane) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      if (a_free) begin
        a_valid <= pick;
      end
      r_valid <= a_move;
      if (d_free) begin
        d_valid <= r_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      a_lane <= pick_lane;
      a_kind <= pick_kind;
      a_address <= pick_address;
    end
    if (a_move) begin
      r_lane <= a_lane;
      r_kind <= a_kind;
    end
    if (r_move) begin
      d_lane <= r_lane;
      d_kind <= r_kind;
    end
  end

  // Read register: SRAM data is registered before any decoding
  always_ff @(posedge clk) begin
    if (r_move && (r_kind == KIND_CHILD)) begin
      d_desc <= staging_data;
    end else if (r_move && (r_kind == KIND_QUEUE)) begin
      d_desc <= r_lane[2] ? bank1_data : bank0_data;
    end
  end

  // Decode
  logic [511:0] decoded_item;
  logic [7:0]   decoded_status;
  logic         decoded_error;
  logic         decoded_record;
  logic         decoded_batch;

  dma_descriptor_decoder u_decoder (
    .descriptor(d_desc),
    .in_batch(d_kind == KIND_CHILD),
    .batch_pasid(item_pasid),
    .batch_id(d_lane),
    .item(decoded_item),
    .status(decoded_status),
    .error(decoded_error),
    .record_on_error(decoded_record),
    .start_batch(decoded_batch)
  );

  logic [511:0] next_item;
  logic         next_to_engine;
  logic         next_to_event;
  logic         next_start;
  logic         next_error;
  logic [7:0]   next_status;
  logic [8:0]   next_count;

  always_comb begin
    next_item = decoded_item;
    next_to_engine = !decoded_error && !decoded_batch;
    next_to_event = decoded_error && decoded_record;
    next_start = decoded_batch;
    next_error = decoded_error;
    next_status = decoded_status;
    next_count = 9'd0;
    if (d_kind == KIND_FETCH) begin
      next_item = '0;
      next_item[ITEM_OP_LSB +: 4] = OP_BATCH_FETCH;
      next_item[ITEM_PASID_LSB +: 20] = item_pasid;
      next_item[ITEM_ADDR_A_LSB +: 64] = fetch_address;
      next_item[ITEM_SIZE_LSB +: 32] = fetch_size;
      next_item[ITEM_CHILD_LSB +: 4] = {1'b1, d_lane};
      next_item[ITEM_LAST_CHUNK_BIT] = fetch_last;
      next_to_engine = 1'b1;
      next_to_event = 1'b0;
      next_start = 1'b0;
      next_error = 1'b0;
    end else if (d_kind == KIND_RECORD) begin
      next_item = '0;
      next_item[ITEM_PASID_LSB +: 20] = item_pasid;
      next_item[ITEM_ADDR_A_LSB +: 64] = {record_fault_line, 6'd0};
      next_item[ITEM_CPL_ADDR_LSB +: 64] = record_address;
      next_to_engine = 1'b0;
      next_to_event = record_needed;
      next_start = 1'b0;
      next_error = 1'b0;
      next_status = record_status;
      next_count = record_count;
    end
  end

  // Dispatch stage
  assign x_done = x_valid && (x_to_engine ? dispatch_done : (!x_to_event || !event_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_to_engine <= 1'b0;
      x_to_event <= 1'b0;
    end else if (x_free) begin
      x_valid <= d_move;
      x_to_engine <= d_move && next_to_engine;
      x_to_event <= d_move && next_to_event;
    end
  end

  always_ff @(posedge clk) begin
    if (d_move) begin
      x_lane <= d_lane;
      x_kind <= d_kind;
      x_start <= next_start;
      x_error <= next_error;
      x_status <= next_status;
      x_count <= next_count;
      x_item <= next_item;
    end
  end

  dma_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(x_valid && x_to_engine),
    .item(x_item),
    .item_done(dispatch_done),
    .slot_free(slot_free),
    .disp_valid(disp_valid),
    .disp_beat(disp_beat),
    .disp_data(disp_data)
  );

  dma_event_queue u_events (
    .clk(clk),
    .rst_n(rst_n),
    .push(x_done && x_to_event),
    .push_status(x_status),
    .push_count(x_count),
    .push_record_address(x_item[ITEM_CPL_ADDR_LSB +: 64]),
    .push_fault_line((x_kind == KIND_RECORD) ? x_item[ITEM_ADDR_A_LSB + 6 +: 58] : 58'd0),
    .push_pasid(x_item[ITEM_PASID_LSB +: 20]),
    .full(event_full),
    .fe_evt_take(fe_evt_take),
    .fe_evt_valid(fe_evt_valid),
    .fe_evt_status(fe_evt_status),
    .fe_evt_result(fe_evt_result),
    .fe_evt_bytes(fe_evt_bytes),
    .fe_evt_fault_addr(fe_evt_fault_addr),
    .fe_evt_crc(fe_evt_crc),
    .fe_evt_record(fe_evt_record),
    .fe_evt_cpl_addr(fe_evt_cpl_addr),
    .fe_evt_pasid(fe_evt_pasid),
    .fe_evt_child(fe_evt_child)
  );

  // Batches
  dma_batch_control u_batch (
    .clk(clk),
    .rst_n(rst_n),
    .busy(busy),
    .active(batch_active),
    .child_request(child_request),
    .fetch_request(fetch_request),
    .record_request(record_request),
    .pick(pick),
    .pick_lane(grant),
    .child_address(child_address),
    .beat_write(beat_write),
    .beat_end(beat_end),
    .beat_fault(beat_fault),
    .beat_fence(beat_fence),
    .write_address(staging_write_address),
    .item_lane(d_lane),
    .item_pasid(item_pasid),
    .fetch_address(fetch_address),
    .fetch_size(fetch_size),
    .fetch_last(fetch_last),
    .record_status(record_status),
    .record_count(record_count),
    .record_needed(record_needed),
    .record_address(record_address),
    .record_fault_line(record_fault_line),
    .done(x_done),
    .done_lane(x_lane),
    .done_start(x_start),
    .done_child_engine((x_kind == KIND_CHILD) && x_to_engine),
    .done_child_error((x_kind == KIND_CHILD) && x_error),
    .done_fetch(x_kind == KIND_FETCH),
    .done_record(x_kind == KIND_RECORD),
    .start_pasid(x_item[ITEM_PASID_LSB +: 20]),
    .start_list_line(x_item[ITEM_ADDR_A_LSB + 6 +: 58]),
    .start_count(x_item[ITEM_SIZE_LSB +: 9]),
    .start_record_address(x_item[ITEM_CPL_ADDR_LSB +: 64]),
    .start_rcr(x_item[ITEM_RECORD_BIT]),
    .start_crav(x_item[ITEM_FLAGS_LSB + 2]),
    .cpl_done_valid(cpl_done_valid),
    .cpl_done_child(cpl_done_child),
    .cpl_done_ok(cpl_done_ok)
  );

endmodule
