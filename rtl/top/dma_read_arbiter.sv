// Read request arbiter: round robin over the engines onto the mesh read request port.
// A grant is decided a cycle ahead from the engines' registered valids and is held in a flop. The engine
// granted in the current cycle, whose next request is not visible yet, is granted again only when it
// says that a request will follow. Granted requests
// are merged by AND-OR into a two-entry output buffer, and a grant is only given when the buffer will
// have room for it even if the mesh stops taking beats.
module dma_read_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Engine requests
  input  logic [3:0]        rdreq_valid,
  input  logic [3:0][57:0]  rdreq_addr,
  input  logic [3:0][19:0]  rdreq_pasid,
  input  logic [3:0][7:0]   rdreq_line,
  input  logic [3:0]        rdreq_next_valid,
  output logic [3:0]        rdreq_grant,

  // Mesh read request port
  output logic              mesh_rdreq_valid,
  input  logic              mesh_rdreq_ready,
  output logic [63:0]       mesh_rdreq_addr,
  output logic [19:0]       mesh_rdreq_pasid,
  output logic [9:0]        mesh_rdreq_tag
);

  logic [3:0]  request;
  logic [3:0]  after_last;
  logic [3:0]  pick;
  logic [3:0]  grant_next;
  logic        port_room;
  logic        push;

  logic [57:0] merged_addr;
  logic [19:0] merged_pasid;
  logic [9:0]  merged_tag;

  logic        skid_valid;
  logic [57:0] skid_addr;
  logic [19:0] skid_pasid;
  logic [9:0]  skid_tag;
  logic [57:0] port_addr;
  logic        load_port;
  logic        load_skid;
  logic        port_clk;
  logic        skid_clk;

  // Grant decision
  assign request = rdreq_grant & rdreq_next_valid | ~rdreq_grant & rdreq_valid;

  dma_rotating_pick #(
    .WIDTH(4)
  ) u_pick (
    .request(request),
    .after_last(after_last),
    .pick(pick)
  );

  // Room for one more beat at the end of the next cycle, counting the beat that moves in this one
  assign push = |rdreq_grant;
  assign port_room = ~(skid_valid | (mesh_rdreq_valid & push)) | mesh_rdreq_ready;
  assign grant_next = port_room ? pick : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdreq_grant <= '0;
      after_last <= '1;
    end else begin
      rdreq_grant <= grant_next;
      if (grant_next != '0) begin
        after_last <= ~((grant_next - 4'd1) | grant_next);
      end
    end
  end

  // Merge of the granted request
  always_comb begin
    merged_addr = '0;
    merged_pasid = '0;
    merged_tag = '0;
    for (int e = 0; e < 4; e++) begin
      merged_addr = merged_addr | ({58{rdreq_grant[e]}} & rdreq_addr[e]);
      merged_pasid = merged_pasid | ({20{rdreq_grant[e]}} & rdreq_pasid[e]);
      merged_tag = merged_tag | ({10{rdreq_grant[e]}} & {2'(e), rdreq_line[e]});
    end
  end

  // Output buffer
  assign load_port = (~mesh_rdreq_valid | mesh_rdreq_ready) & (skid_valid | push);
  assign load_skid = push & mesh_rdreq_valid & (skid_valid ? mesh_rdreq_ready : ~mesh_rdreq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_rdreq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      mesh_rdreq_valid <= skid_valid | push | (mesh_rdreq_valid & ~mesh_rdreq_ready);
      skid_valid <= skid_valid ? (~mesh_rdreq_ready | push) : (mesh_rdreq_valid & ~mesh_rdreq_ready & push);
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

  always_ff @(posedge port_clk) begin
    port_addr <= skid_valid ? skid_addr : merged_addr;
    mesh_rdreq_pasid <= skid_valid ? skid_pasid : merged_pasid;
    mesh_rdreq_tag <= skid_valid ? skid_tag : merged_tag;
  end

  always_ff @(posedge skid_clk) begin
    skid_addr <= merged_addr;
    skid_pasid <= merged_pasid;
    skid_tag <= merged_tag;
  end

  assign mesh_rdreq_addr = {port_addr, 6'b0};

`ifndef SYNTHESIS
  // Post-reset checks
  // These invariants hold only once a reset has reached the flops. The staged reset reads as released
  // from an arbitrary power-up state, so the checks wait for the first cycle with rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  read_buffer_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(push && skid_valid && !mesh_rdreq_ready));
`endif

endmodule
