// Deniliquin DMA top: the front end, four engines and the strip logic between them and the mesh ports.
// The strip holds the reset staging, the read request and write arbiters, the read-completion register
// with its broadcast, the completion-record writer and the register block with its clock-domain bridge.
module dma_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         regclk,
  input  logic         regrst_n,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,

  // Mesh read request
  output logic         mesh_rdreq_valid,
  input  logic         mesh_rdreq_ready,
  output logic [63:0]  mesh_rdreq_addr,
  output logic [19:0]  mesh_rdreq_pasid,
  output logic [9:0]   mesh_rdreq_tag,

  // Mesh read completion
  input  logic         mesh_rdcpl_valid,
  output logic         mesh_rdcpl_ready,
  input  logic [511:0] mesh_rdcpl_data,
  input  logic [9:0]   mesh_rdcpl_tag,
  input  logic [1:0]   mesh_rdcpl_status,

  // Mesh write request
  output logic         mesh_wrreq_valid,
  input  logic         mesh_wrreq_ready,
  output logic [511:0] mesh_wrreq_data,
  output logic [63:0]  mesh_wrreq_be,
  output logic [63:0]  mesh_wrreq_addr,
  output logic [19:0]  mesh_wrreq_pasid,
  output logic         mesh_wrreq_hint,

  // Descriptor submission
  input  logic         sub_valid,
  output logic         sub_ready,
  input  logic [2:0]   sub_wq,
  input  logic [511:0] sub_desc,
  output logic         sub_rsp_valid,
  output logic         sub_rsp_retry,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // Resets and drain
  logic              frontend_rst_n;
  logic [3:0]        engine_rst_n;
  logic              top_rst_n;
  logic              ports_open;
  logic              drain_active;
  logic              issue_enable;

  // Dispatch
  logic [3:0]        disp_valid;
  logic              disp_beat;
  logic [255:0]      disp_data;
  logic [3:0]        engine_disp_valid;
  logic              engine_disp_beat;
  logic [255:0]      engine_disp_data;
  logic [3:0]        slot_free;

  // Engine read requests
  logic [3:0]        rdreq_valid;
  logic [3:0][57:0]  rdreq_addr;
  logic [3:0][19:0]  rdreq_pasid;
  logic [3:0][7:0]   rdreq_line;
  logic [3:0]        rdreq_next_valid;
  logic [3:0]        rdreq_grant;

  // Read-completion broadcast
  logic [3:0]        rdcpl_valid;
  logic [7:0]        rdcpl_line;
  logic [1:0]        rdcpl_status;
  logic [511:0]      rdcpl_data;
  logic              stage_valid;
  logic              stage_last;
  logic              stage_fault;
  logic              frontend_stage_valid;
  logic              frontend_stage_last;
  logic              frontend_stage_fault;
  logic [511:0]      frontend_stage_data;

  // Engine write beats
  logic [3:0]        wr_valid;
  logic [3:0][57:0]  wr_addr;
  logic [3:0][511:0] wr_data;
  logic [3:0][63:0]  wr_be;
  logic [3:0][19:0]  wr_pasid;
  logic [3:0]        wr_hint;
  logic [3:0]        wr_last;
  logic [3:0]        wr_nodata;
  logic [3:0]        wr_internal;
  logic [3:0]        wr_fault;
  logic [3:0]        wr_next_valid;
  logic [3:0]        wr_grant;
  logic              skid_held;

  // Engine completion events
  logic [3:0]        evt_valid;
  logic [3:0][7:0]   evt_status;
  logic [3:0][7:0]   evt_result;
  logic [3:0][31:0]  evt_bytes;
  logic [3:0][63:0]  evt_fault_addr;
  logic [3:0][31:0]  evt_crc;
  logic [3:0]        evt_record;
  logic [3:0][63:0]  evt_cpl_addr;
  logic [3:0][19:0]  evt_pasid;
  logic [3:0][3:0]   evt_child;
  logic [3:0]        evt_take;

  // Front-end completion events
  logic              fe_evt_valid;
  logic [7:0]        fe_evt_status;
  logic [7:0]        fe_evt_result;
  logic [31:0]       fe_evt_bytes;
  logic [63:0]       fe_evt_fault_addr;
  logic [31:0]       fe_evt_crc;
  logic              fe_evt_record;
  logic [63:0]       fe_evt_cpl_addr;
  logic [19:0]       fe_evt_pasid;
  logic [3:0]        fe_evt_child;
  logic              fe_evt_take;
  logic              cpl_done_valid;
  logic [3:0]        cpl_done_child;
  logic              cpl_done_ok;

  // Record queue to the write arbiter
  logic [3:0]        marked_full;
  logic              record_waiting;
  logic [57:0]       record_addr;
  logic              record_high_half;
  logic [19:0]       record_pasid;
  logic [255:0]      record_line;
  logic              record_grant;

  // Internal beats
  logic              lend_next;
  logic [511:0]      merged_data;
  logic              merged_last;
  logic              merged_fault;

  // Registers
  logic              cfg_enable;
  logic [7:0]        cfg_wq_enable;
  logic [39:0]       fe_wq_occupancy;
  logic [15:0]       fe_retry_count;
  logic              request_level;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_data;
  logic              acknowledge_level;
  logic [31:0]       read_hold;

  dma_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .frontend_rst_n(frontend_rst_n),
    .engine_rst_n(engine_rst_n),
    .top_rst_n(top_rst_n),
    .ports_open(ports_open),
    .drain_active(drain_active),
    .issue_enable(issue_enable)
  );

  // Dispatch register
  // The bus crosses the whole strip, so it is registered once amid the engines.
  dma_dispatch_register u_dispatch_register (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .in_valid(disp_valid),
    .in_beat(disp_beat),
    .in_data(disp_data),
    .out_valid(engine_disp_valid),
    .out_beat(engine_disp_beat),
    .out_data(engine_disp_data)
  );

  // Staging register
  // The front end's copy of the broadcast runs from the strip's middle to its west end.
  dma_staging_register u_staging_register (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_last(stage_last),
    .in_fault(stage_fault),
    .in_data(rdcpl_data),
    .out_valid(frontend_stage_valid),
    .out_last(frontend_stage_last),
    .out_fault(frontend_stage_fault),
    .out_data(frontend_stage_data)
  );

  // Partitions
  dma_frontend u_frontend (
    .clk(clk),
    .rst_n(frontend_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ports_open(ports_open),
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
    .stage_valid(frontend_stage_valid),
    .stage_last(frontend_stage_last),
    .stage_fault(frontend_stage_fault),
    .rdcpl_data(frontend_stage_data),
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

  dma_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .issue_enable(issue_enable),
    .engine_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .disp_valid(engine_disp_valid[0]),
    .disp_beat(engine_disp_beat),
    .disp_data(engine_disp_data),
    .slot_free(slot_free[0]),
    .rdreq_valid(rdreq_valid[0]),
    .rdreq_addr(rdreq_addr[0]),
    .rdreq_pasid(rdreq_pasid[0]),
    .rdreq_line(rdreq_line[0]),
    .rdreq_next_valid(rdreq_next_valid[0]),
    .rdreq_grant(rdreq_grant[0]),
    .rdcpl_valid(rdcpl_valid[0]),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .wr_valid(wr_valid[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .wr_be(wr_be[0]),
    .wr_pasid(wr_pasid[0]),
    .wr_hint(wr_hint[0]),
    .wr_last(wr_last[0]),
    .wr_nodata(wr_nodata[0]),
    .wr_internal(wr_internal[0]),
    .wr_fault(wr_fault[0]),
    .wr_next_valid(wr_next_valid[0]),
    .wr_grant(wr_grant[0]),
    .evt_valid(evt_valid[0]),
    .evt_status(evt_status[0]),
    .evt_result(evt_result[0]),
    .evt_bytes(evt_bytes[0]),
    .evt_fault_addr(evt_fault_addr[0]),
    .evt_crc(evt_crc[0]),
    .evt_record(evt_record[0]),
    .evt_cpl_addr(evt_cpl_addr[0]),
    .evt_pasid(evt_pasid[0]),
    .evt_child(evt_child[0]),
    .evt_take(evt_take[0])
  );

  dma_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .issue_enable(issue_enable),
    .engine_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .disp_valid(engine_disp_valid[1]),
    .disp_beat(engine_disp_beat),
    .disp_data(engine_disp_data),
    .slot_free(slot_free[1]),
    .rdreq_valid(rdreq_valid[1]),
    .rdreq_addr(rdreq_addr[1]),
    .rdreq_pasid(rdreq_pasid[1]),
    .rdreq_line(rdreq_line[1]),
    .rdreq_next_valid(rdreq_next_valid[1]),
    .rdreq_grant(rdreq_grant[1]),
    .rdcpl_valid(rdcpl_valid[1]),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .wr_valid(wr_valid[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .wr_be(wr_be[1]),
    .wr_pasid(wr_pasid[1]),
    .wr_hint(wr_hint[1]),
    .wr_last(wr_last[1]),
    .wr_nodata(wr_nodata[1]),
    .wr_internal(wr_internal[1]),
    .wr_fault(wr_fault[1]),
    .wr_next_valid(wr_next_valid[1]),
    .wr_grant(wr_grant[1]),
    .evt_valid(evt_valid[1]),
    .evt_status(evt_status[1]),
    .evt_result(evt_result[1]),
    .evt_bytes(evt_bytes[1]),
    .evt_fault_addr(evt_fault_addr[1]),
    .evt_crc(evt_crc[1]),
    .evt_record(evt_record[1]),
    .evt_cpl_addr(evt_cpl_addr[1]),
    .evt_pasid(evt_pasid[1]),
    .evt_child(evt_child[1]),
    .evt_take(evt_take[1])
  );

  dma_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .issue_enable(issue_enable),
    .engine_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .disp_valid(engine_disp_valid[2]),
    .disp_beat(engine_disp_beat),
    .disp_data(engine_disp_data),
    .slot_free(slot_free[2]),
    .rdreq_valid(rdreq_valid[2]),
    .rdreq_addr(rdreq_addr[2]),
    .rdreq_pasid(rdreq_pasid[2]),
    .rdreq_line(rdreq_line[2]),
    .rdreq_next_valid(rdreq_next_valid[2]),
    .rdreq_grant(rdreq_grant[2]),
    .rdcpl_valid(rdcpl_valid[2]),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .wr_valid(wr_valid[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .wr_be(wr_be[2]),
    .wr_pasid(wr_pasid[2]),
    .wr_hint(wr_hint[2]),
    .wr_last(wr_last[2]),
    .wr_nodata(wr_nodata[2]),
    .wr_internal(wr_internal[2]),
    .wr_fault(wr_fault[2]),
    .wr_next_valid(wr_next_valid[2]),
    .wr_grant(wr_grant[2]),
    .evt_valid(evt_valid[2]),
    .evt_status(evt_status[2]),
    .evt_result(evt_result[2]),
    .evt_bytes(evt_bytes[2]),
    .evt_fault_addr(evt_fault_addr[2]),
    .evt_crc(evt_crc[2]),
    .evt_record(evt_record[2]),
    .evt_cpl_addr(evt_cpl_addr[2]),
    .evt_pasid(evt_pasid[2]),
    .evt_child(evt_child[2]),
    .evt_take(evt_take[2])
  );

  dma_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .issue_enable(issue_enable),
    .engine_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .disp_valid(engine_disp_valid[3]),
    .disp_beat(engine_disp_beat),
    .disp_data(engine_disp_data),
    .slot_free(slot_free[3]),
    .rdreq_valid(rdreq_valid[3]),
    .rdreq_addr(rdreq_addr[3]),
    .rdreq_pasid(rdreq_pasid[3]),
    .rdreq_line(rdreq_line[3]),
    .rdreq_next_valid(rdreq_next_valid[3]),
    .rdreq_grant(rdreq_grant[3]),
    .rdcpl_valid(rdcpl_valid[3]),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .wr_valid(wr_valid[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .wr_be(wr_be[3]),
    .wr_pasid(wr_pasid[3]),
    .wr_hint(wr_hint[3]),
    .wr_last(wr_last[3]),
    .wr_nodata(wr_nodata[3]),
    .wr_internal(wr_internal[3]),
    .wr_fault(wr_fault[3]),
    .wr_next_valid(wr_next_valid[3]),
    .wr_grant(wr_grant[3]),
    .evt_valid(evt_valid[3]),
    .evt_status(evt_status[3]),
    .evt_result(evt_result[3]),
    .evt_bytes(evt_bytes[3]),
    .evt_fault_addr(evt_fault_addr[3]),
    .evt_crc(evt_crc[3]),
    .evt_record(evt_record[3]),
    .evt_cpl_addr(evt_cpl_addr[3]),
    .evt_pasid(evt_pasid[3]),
    .evt_child(evt_child[3]),
    .evt_take(evt_take[3])
  );

  // Strip logic
  dma_read_arbiter u_read_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rdreq_valid(rdreq_valid),
    .rdreq_addr(rdreq_addr),
    .rdreq_pasid(rdreq_pasid),
    .rdreq_line(rdreq_line),
    .rdreq_next_valid(rdreq_next_valid),
    .rdreq_grant(rdreq_grant),
    .mesh_rdreq_valid(mesh_rdreq_valid),
    .mesh_rdreq_ready(mesh_rdreq_ready),
    .mesh_rdreq_addr(mesh_rdreq_addr),
    .mesh_rdreq_pasid(mesh_rdreq_pasid),
    .mesh_rdreq_tag(mesh_rdreq_tag)
  );

  dma_read_return u_read_return (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .drain_active(drain_active),
    .lend_next(lend_next),
    .merged_data(merged_data),
    .merged_last(merged_last),
    .merged_fault(merged_fault),
    .mesh_rdcpl_valid(mesh_rdcpl_valid),
    .mesh_rdcpl_ready(mesh_rdcpl_ready),
    .mesh_rdcpl_data(mesh_rdcpl_data),
    .mesh_rdcpl_tag(mesh_rdcpl_tag),
    .mesh_rdcpl_status(mesh_rdcpl_status),
    .rdcpl_valid(rdcpl_valid),
    .rdcpl_line(rdcpl_line),
    .rdcpl_status(rdcpl_status),
    .rdcpl_data(rdcpl_data),
    .stage_valid(stage_valid),
    .stage_last(stage_last),
    .stage_fault(stage_fault)
  );

  dma_write_arbiter u_write_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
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
    .marked_full(marked_full),
    .record_waiting(record_waiting),
    .record_addr(record_addr),
    .record_high_half(record_high_half),
    .record_pasid(record_pasid),
    .record_line(record_line),
    .record_grant(record_grant),
    .lend_next(lend_next),
    .merged_data(merged_data),
    .merged_last(merged_last),
    .merged_fault(merged_fault),
    .mesh_wrreq_valid(mesh_wrreq_valid),
    .mesh_wrreq_ready(mesh_wrreq_ready),
    .mesh_wrreq_data(mesh_wrreq_data),
    .mesh_wrreq_be(mesh_wrreq_be),
    .mesh_wrreq_addr(mesh_wrreq_addr),
    .mesh_wrreq_pasid(mesh_wrreq_pasid),
    .mesh_wrreq_hint(mesh_wrreq_hint),
    .skid_held(skid_held)
  );

  dma_completion_writer u_completion_writer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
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
    .evt_take(evt_take),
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
    .marked_grant(wr_grant & wr_last & ~wr_internal),
    .marked_full(marked_full),
    .port_valid(mesh_wrreq_valid),
    .port_ready(mesh_wrreq_ready),
    .skid_held(skid_held),
    .cpl_done_valid(cpl_done_valid),
    .cpl_done_child(cpl_done_child),
    .cpl_done_ok(cpl_done_ok),
    .record_waiting(record_waiting),
    .record_addr(record_addr),
    .record_high_half(record_high_half),
    .record_pasid(record_pasid),
    .record_line(record_line),
    .record_grant(record_grant)
  );

  // Register port
  dma_register_block u_register_block (
    .clk(clk),
    .rst_n(top_rst_n),
    .request_level(request_level),
    .reg_we(request_write),
    .reg_addr(request_address),
    .reg_wdata(request_data),
    .acknowledge_level(acknowledge_level),
    .read_hold(read_hold),
    .drain_active(drain_active),
    .disp_valid(disp_valid),
    .disp_beat(disp_beat),
    .slot_free(slot_free),
    .fe_wq_occupancy(fe_wq_occupancy),
    .fe_retry_count(fe_retry_count),
    .cfg_enable(cfg_enable),
    .cfg_wq_enable(cfg_wq_enable)
  );

  dma_register_bridge u_register_bridge (
    .regclk(regclk),
    .regrst_n(regrst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_level(acknowledge_level),
    .read_hold(read_hold)
  );

  // Chains 20 and 21 are the strip's own and are stitched in the layout
  assign scan_out[21:20] = 2'b0;

endmodule
