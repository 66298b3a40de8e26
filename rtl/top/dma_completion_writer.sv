// Completion-record writer: takes completion events from the engines and the front end and queues their
// records for the write arbiter. An engine's event is taken only after that engine's marked beat for the
// item has been granted, which we track with a count of granted marked beats per engine, so a record never
// overtakes its data. Front-end events never wait. A batch child's engine event, whether or not it writes
// a record, is reported to the front end on cpl_done once every beat that was in the write port's output
// buffer when the event was taken has been accepted, so a fenced child never reads ahead of that data.
module dma_completion_writer
  import dma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Engine events
  input  logic [3:0]        evt_valid,
  input  logic [3:0][7:0]   evt_status,
  input  logic [3:0][7:0]   evt_result,
  input  logic [3:0][31:0]  evt_bytes,
  input  logic [3:0][63:0]  evt_fault_addr,
  input  logic [3:0][31:0]  evt_crc,
  input  logic [3:0]        evt_record,
  input  logic [3:0][63:0]  evt_cpl_addr,
  input  logic [3:0][19:0]  evt_pasid,
  input  logic [3:0][3:0]   evt_child,
  output logic [3:0]        evt_take,

  // Front-end events
  input  logic              fe_evt_valid,
  input  logic [7:0]        fe_evt_status,
  input  logic [7:0]        fe_evt_result,
  input  logic [31:0]       fe_evt_bytes,
  input  logic [63:0]       fe_evt_fault_addr,
  input  logic [31:0]       fe_evt_crc,
  input  logic              fe_evt_record,
  input  logic [63:0]       fe_evt_cpl_addr,
  input  logic [19:0]       fe_evt_pasid,
  input  logic [3:0]        fe_evt_child,
  output logic              fe_evt_take,

  // Marked beats granted at the write arbiter, and engines that may not be granted another
  input  logic [3:0]        marked_grant,
  output logic [3:0]        marked_full,

  // Write port's output buffer
  input  logic              port_valid,
  input  logic              port_ready,
  input  logic              skid_held,

  // Batch child done
  output logic              cpl_done_valid,
  output logic [3:0]        cpl_done_child,
  output logic              cpl_done_ok,

  // Head of the record queue
  output logic              record_waiting,
  output logic [57:0]       record_addr,
  output logic              record_high_half,
  output logic [19:0]       record_pasid,
  output logic [255:0]      record_line,
  input  logic              record_grant
);

  localparam int RECORD_SLOTS = 4;
  localparam int DONE_SLOTS = 4;

  typedef struct packed {
    logic [19:0] pasid;
    logic [58:0] address;
    logic [31:0] crc;
    logic [63:0] fault_addr;
    logic [31:0] bytes;
    logic [7:0]  result;
    logic [7:0]  status;
  } record_t;

  record_t [4:0]  source_record;
  logic [4:0]     source_valid;
  logic [4:0]     source_writes;
  logic [4:0]     take;
  logic [4:0]     eligible;
  logic [4:0]     after_last;
  logic [4:0]     take_next;
  logic [3:0][2:0] marked_count;
  logic [3:0]     marked_ready;
  logic [3:0]     child_of_batch;
  logic           queue_room;
  logic [2:0]     record_pending_count;
  logic           done_push;
  logic           done_pop;
  logic           done_room;
  logic           port_accept;
  logic [1:0]     port_beats;
  logic [2:0]     done_count;
  logic [2:0]     done_index;
  logic [DONE_SLOTS-1:0][1:0] done_wait;
  logic [DONE_SLOTS-1:0][3:0] done_child;
  logic [DONE_SLOTS-1:0]      done_ok;

  record_t        taken;
  logic [3:0]     taken_child;
  logic           take_any;
  logic           push;
  logic           pop;
  logic [2:0]     write_index;
  record_t        queue [RECORD_SLOTS];

  // Sources, the front end last
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      source_record[e] = '{pasid: evt_pasid[e], address: evt_cpl_addr[e][63:5], crc: evt_crc[e],
                           fault_addr: evt_fault_addr[e], bytes: evt_bytes[e], result: evt_result[e],
                           status: evt_status[e]};
      child_of_batch[e] = evt_child[e][3];
    end
    source_record[4] = '{pasid: fe_evt_pasid, address: fe_evt_cpl_addr[63:5], crc: fe_evt_crc,
                         fault_addr: fe_evt_fault_addr, bytes: fe_evt_bytes, result: fe_evt_result,
                         status: fe_evt_status};
  end

  assign source_valid = {fe_evt_valid, evt_valid};
  assign source_writes = {fe_evt_record, evt_record};
  assign take = {fe_evt_take, evt_take};

  // Marked beats granted and not yet matched by a taken event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_count <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        marked_count[e] <= marked_count[e] + 3'(marked_grant[e]) - 3'(evt_take[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      marked_ready[e] = (marked_count[e] != 3'd0);
      marked_full[e] = (marked_count[e] == 3'd7);
    end
  end

  // Room for a record taken in the next cycle, counting the one taken in this cycle as a record.
  // A record leaving in this cycle is not counted, to keep the write grant off this path.
  assign pop = record_grant;
  assign queue_room = ({1'b0, record_pending_count} + 4'(take_any)) <= 4'd3;

  // Take decision, a cycle ahead and never twice in a row from one source. The taken event holds
  // its fields in the next cycle, so whether it writes a record is known here and registered.
  assign eligible = source_valid & {1'b1, marked_ready} & ~take & (~source_writes | {5{queue_room}})
                    & ~({1'b0, child_of_batch} & {5{~done_room}});

  dma_rotating_pick #(
    .WIDTH(5)
  ) u_pick (
    .request(eligible),
    .after_last(after_last),
    .pick(take_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_take <= '0;
      fe_evt_take <= 1'b0;
      take_any <= 1'b0;
      push <= 1'b0;
      after_last <= '1;
    end else begin
      evt_take <= take_next[3:0];
      fe_evt_take <= take_next[4];
      take_any <= (take_next != '0);
      push <= |(take_next & source_writes);
      if (take_next != '0) begin
        after_last <= ~((take_next - 5'd1) | take_next);
      end
    end
  end

  // Taken event
  always_comb begin
    taken = '0;
    taken_child = '0;
    for (int s = 0; s < 5; s++) begin
      taken = taken | (take[s] ? source_record[s] : '0);
    end
    for (int e = 0; e < 4; e++) begin
      taken_child = taken_child | ({4{evt_take[e]}} & evt_child[e]);
    end
  end

  // Batch child done
  // Each taken child waits in a short queue with the number of beats still ahead of it in the port's
  // output buffer, and leaves the head once they have all been accepted.
  assign done_push = |(evt_take & child_of_batch);
  assign done_pop = (done_count != 3'd0) & (done_wait[0] == 2'd0);
  assign done_room = ({1'b0, done_count} + 4'(done_push)) < 4'(DONE_SLOTS);
  assign port_accept = port_valid & port_ready;
  assign port_beats = 2'(port_valid) + 2'(skid_held) - 2'(port_accept);
  assign done_index = done_count - 3'(done_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + 3'(done_push) - 3'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DONE_SLOTS; i++) begin
      if (done_push && done_index == 3'(i)) begin
        done_wait[i] <= port_beats;
        done_child[i] <= taken_child;
        done_ok[i] <= (taken.status == STATUS_SUCCESS);
      end else if (done_pop && i < DONE_SLOTS - 1) begin
        done_wait[i] <= done_wait[i + 1] - 2'(port_accept && done_wait[i + 1] != 2'd0);
        done_child[i] <= done_child[i + 1];
        done_ok[i] <= done_ok[i + 1];
      end else if (port_accept && done_wait[i] != 2'd0) begin
        done_wait[i] <= done_wait[i] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_done_valid <= 1'b0;
    end else begin
      cpl_done_valid <= done_pop;
    end
    cpl_done_child <= done_child[0];
    cpl_done_ok <= done_ok[0];
  end

  // Record queue, shifting toward the head at slot 0
  assign write_index = record_pending_count - 3'(pop);

  for (genvar i = 0; i < RECORD_SLOTS; i++) begin : g_slot
    record_t held;
    logic    tail;
    logic    load;
    logic    gated_clk;

    // A slot at the write index is never shifted in the same cycle, so the data select can leave out push
    assign tail = (write_index == 3'(i));
    assign load = (push & tail) | (pop & (3'(i + 1) < record_pending_count));

    dma_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= tail ? taken : queue[(i + 1) % RECORD_SLOTS];
    end

    assign queue[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending_count <= '0;
    end else begin
      record_pending_count <= record_pending_count + 3'(push) - 3'(pop);
    end
  end

  // Record at the head, formatted as the 32-byte completion record
  assign record_waiting = (record_pending_count != 3'd0);
  assign record_addr = queue[0].address[58:1];
  assign record_high_half = queue[0].address[0];
  assign record_pasid = queue[0].pasid;
  assign record_line = {96'b0, queue[0].crc, queue[0].fault_addr, queue[0].bytes, 16'b0, queue[0].result, queue[0].status};

`ifndef SYNTHESIS
  // Post-reset checks
  // These invariants hold only once a reset has reached the flops. The staged reset reads as released
  // from an arbitrary power-up state, so the checks wait for the first cycle with rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  for (genvar e = 0; e < 4; e++) begin : g_marked_bound
    marked_count_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(marked_full[e] && marked_grant[e] && !evt_take[e]));
  end

  record_queue_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(push && !pop && (record_pending_count == 3'(RECORD_SLOTS))));

  done_queue_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(done_push && !done_pop && (done_count == 3'(DONE_SLOTS))));

  record_queue_occupied : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(pop && (record_pending_count == 3'd0)));
`endif

endmodule
