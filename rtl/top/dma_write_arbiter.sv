// Write port arbiter: the four engines and the completion-record writer share the mesh write port.
// Grants are decided a cycle ahead from registered valids, round robin over five sources. A source granted
// in the current cycle is granted again only when its engine says that the next beat is a plain port
// write, since that beat is not visible yet. In the granted cycle the beat is merged by AND-OR of
// registered data into a two-entry output buffer. The merge runs in two chains, engines 0 and 1 from the
// west and engines 3 and 2 from the east, which meet under the mesh pins. A wr_nodata beat is granted in order but goes nowhere,
// and a wr_internal beat is sent to the front end through a lent cycle of the read-completion register.
module dma_write_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Engine beats
  input  logic [3:0]        wr_valid,
  input  logic [3:0][57:0]  wr_addr,
  input  logic [3:0][511:0] wr_data,
  input  logic [3:0][63:0]  wr_be,
  input  logic [3:0][19:0]  wr_pasid,
  input  logic [3:0]        wr_hint,
  input  logic [3:0]        wr_last,
  input  logic [3:0]        wr_nodata,
  input  logic [3:0]        wr_internal,
  input  logic [3:0]        wr_fault,
  input  logic [3:0]        wr_next_valid,
  output logic [3:0]        wr_grant,
  input  logic [3:0]        marked_full,

  // Completion record at the head of the record queue
  input  logic              record_waiting,
  input  logic [57:0]       record_addr,
  input  logic              record_high_half,
  input  logic [19:0]       record_pasid,
  input  logic [255:0]      record_line,
  output logic              record_grant,

  // Internal beat toward the read-completion register
  output logic              lend_next,
  output logic [511:0]      merged_data,
  output logic              merged_last,
  output logic              merged_fault,

  // Mesh write port
  output logic              mesh_wrreq_valid,
  input  logic              mesh_wrreq_ready,
  output logic [511:0]      mesh_wrreq_data,
  output logic [63:0]       mesh_wrreq_be,
  output logic [63:0]       mesh_wrreq_addr,
  output logic [19:0]       mesh_wrreq_pasid,
  output logic              mesh_wrreq_hint,
  output logic              skid_held
);

  logic [3:0]   marked_held;
  (* keep *) logic         engine0_write_request;
  (* keep *) logic         engine1_write_request;
  (* keep *) logic         engine2_write_request;
  (* keep *) logic         engine3_write_request;
  logic         record_request;
  logic [4:0]   request;
  logic [3:0]   off_port;
  logic [4:0]   after_last;
  logic [4:0]   pick_any;
  logic [4:0]   pick_off_port;
  logic [4:0]   after_any;
  logic [4:0]   after_off_port;
  logic         port_room;
  logic [4:0]   grant_next;
  (* keep *) logic         write_pointer_update;
  logic         record_grant_low;
  logic         record_grant_high;
  logic         push;

  localparam int BEAT_BITS = 58 + 512 + 64 + 20 + 3;

  logic [3:0][BEAT_BITS-1:0] engine_beat;
  (* keep *) logic [BEAT_BITS-1:0] west_first;
  (* keep *) logic [BEAT_BITS-1:0] west_merged;
  (* keep *) logic [BEAT_BITS-1:0] east_first;
  (* keep *) logic [BEAT_BITS-1:0] east_merged;
  logic [BEAT_BITS-1:0] engines_merged;

  logic [57:0]  merged_addr;
  logic [63:0]  merged_be;
  logic [19:0]  merged_pasid;
  logic         merged_hint;

  logic         skid_valid;
  logic [57:0]  skid_addr;
  logic [511:0] skid_data;
  logic [63:0]  skid_be;
  logic [19:0]  skid_pasid;
  logic         skid_hint;
  logic [57:0]  port_addr;
  (* keep *) logic         wrreq_hint_next;
  logic         load_port;
  logic         load_skid;
  logic         port_clk;
  logic         skid_clk;

  // Requests, one net per source. A marked beat waits while its engine's count of granted
  // marked beats is full.
  assign marked_held = marked_full & wr_last;
  assign engine0_write_request = wr_grant[0] ? wr_next_valid[0] : wr_valid[0] & ~marked_held[0];
  assign engine1_write_request = wr_grant[1] ? wr_next_valid[1] : wr_valid[1] & ~marked_held[1];
  assign engine2_write_request = wr_grant[2] ? wr_next_valid[2] : wr_valid[2] & ~marked_held[2];
  assign engine3_write_request = wr_grant[3] ? wr_next_valid[3] : wr_valid[3] & ~marked_held[3];
  assign record_request = record_waiting & ~record_grant;
  assign request = {record_request, engine3_write_request, engine2_write_request, engine1_write_request, engine0_write_request};

  // Beats that never use the write port. A source granted again asks for a plain port write.
  assign off_port = (wr_nodata | wr_internal) & ~wr_grant;

  dma_rotating_pick #(
    .WIDTH(5)
  ) u_pick_any (
    .request(request),
    .after_last(after_last),
    .pick(pick_any)
  );

  dma_rotating_pick #(
    .WIDTH(5)
  ) u_pick_off_port (
    .request(request & {1'b0, off_port}),
    .after_last(after_last),
    .pick(pick_off_port)
  );

  // Pointers above each pick
  always_comb begin
    after_any = '0;
    after_off_port = '0;
    for (int s = 1; s < 5; s++) begin
      after_any[s] = after_any[s - 1] | pick_any[s - 1];
      after_off_port[s] = after_off_port[s - 1] | pick_off_port[s - 1];
    end
  end

  // The ready input only selects between results of the two picks, to keep the path from the pin short
  assign port_room = ~(skid_valid | (mesh_wrreq_valid & push)) | mesh_wrreq_ready;
  assign grant_next = port_room ? pick_any : pick_off_port;
  assign write_pointer_update = port_room ? (request != '0) : ((request & {1'b0, off_port}) != '0);
  assign lend_next = |(grant_next[3:0] & wr_internal & ~wr_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_grant <= '0;
      record_grant <= 1'b0;
      record_grant_low <= 1'b0;
      record_grant_high <= 1'b0;
      push <= 1'b0;
      after_last <= '1;
    end else begin
      wr_grant <= grant_next[3:0];
      record_grant <= grant_next[4];
      record_grant_low <= grant_next[4] & ~record_high_half;
      record_grant_high <= grant_next[4] & record_high_half;
      push <= |(grant_next & {1'b1, ~off_port});
      if (write_pointer_update) begin
        after_last <= port_room ? after_any : after_off_port;
      end
    end
  end

  // Merge of the granted beat
  // Each engine's beat is gated under its own pins and joins the chain from its side, so only one
  // beat-wide bus a side runs along the strip to the final merge. The chain nets are kept to hold
  // that order in synthesis.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_beat[e] = {wr_addr[e], wr_data[e], wr_be[e], wr_pasid[e], wr_hint[e], wr_last[e], wr_fault[e]};
    end
  end

  assign west_first = {BEAT_BITS{wr_grant[0]}} & engine_beat[0];
  assign west_merged = west_first | ({BEAT_BITS{wr_grant[1]}} & engine_beat[1]);
  assign east_first = {BEAT_BITS{wr_grant[3]}} & engine_beat[3];
  assign east_merged = east_first | ({BEAT_BITS{wr_grant[2]}} & engine_beat[2]);
  assign engines_merged = west_merged | east_merged;

  always_comb begin
    {merged_addr, merged_data, merged_be, merged_pasid, merged_hint, merged_last, merged_fault} = engines_merged;
    merged_addr = merged_addr | ({58{record_grant}} & record_addr);
    merged_data = merged_data | {{256{record_grant_high}} & record_line, {256{record_grant_low}} & record_line};
    merged_be = merged_be | {{32{record_grant_high}}, {32{record_grant_low}}};
    merged_pasid = merged_pasid | ({20{record_grant}} & record_pasid);
    merged_hint = merged_hint | record_grant;
  end

  // Output buffer
  assign load_port = (~mesh_wrreq_valid | mesh_wrreq_ready) & (skid_valid | push);
  assign load_skid = push & mesh_wrreq_valid & (skid_valid ? mesh_wrreq_ready : ~mesh_wrreq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_wrreq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      mesh_wrreq_valid <= skid_valid | push | (mesh_wrreq_valid & ~mesh_wrreq_ready);
      skid_valid <= skid_valid ? (~mesh_wrreq_ready | push) : (mesh_wrreq_valid & ~mesh_wrreq_ready & push);
    end
  end

  dma_clock_gate u_port_gate (
    .clk(clk),
    .enable(load_port),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  dma_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  assign wrreq_hint_next = skid_valid ? skid_hint : merged_hint;

  always_ff @(posedge port_clk) begin
    port_addr <= skid_valid ? skid_addr : merged_addr;
    mesh_wrreq_data <= skid_valid ? skid_data : merged_data;
    mesh_wrreq_be <= skid_valid ? skid_be : merged_be;
    mesh_wrreq_pasid <= skid_valid ? skid_pasid : merged_pasid;
    mesh_wrreq_hint <= wrreq_hint_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_addr <= merged_addr;
    skid_data <= merged_data;
    skid_be <= merged_be;
    skid_pasid <= merged_pasid;
    skid_hint <= merged_hint;
  end

  assign mesh_wrreq_addr = {port_addr, 6'b0};
  assign skid_held = skid_valid;

`ifndef SYNTHESIS
  // Post-reset checks
  // These invariants hold only once a reset has reached the flops. The staged reset reads as released
  // from an arbitrary power-up state, so the checks wait for the first cycle with rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  write_buffer_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(push && skid_valid && !mesh_wrreq_ready));
`endif

endmodule
