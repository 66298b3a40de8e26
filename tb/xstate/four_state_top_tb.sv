// Whole block from an unknown start: both resets, the drain and idle, then descriptors against a mesh memory
module four_state_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dma_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int REG_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = MESH_DRAIN_CYCLES + 300;
  localparam int TRAFFIC_CYCLES = 2500;
  localparam logic [63:0] LIST_ADDRESS = 64'h0002_0000;
  localparam logic [63:0] FAULT_PAGE = 64'h0000_7000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         regclk = 1'b0;
  logic         regrst_n = 1'b0;
  logic [21:0]  scan_out;
  logic         mesh_rdreq_valid;
  logic         mesh_rdreq_ready = 1'b0;
  logic [63:0]  mesh_rdreq_addr;
  logic [19:0]  mesh_rdreq_pasid;
  logic [9:0]   mesh_rdreq_tag;
  logic         mesh_rdcpl_valid = 1'b0;
  logic         mesh_rdcpl_ready;
  logic [511:0] mesh_rdcpl_data = '0;
  logic [9:0]   mesh_rdcpl_tag = '0;
  logic [1:0]   mesh_rdcpl_status = '0;
  logic         mesh_wrreq_valid;
  logic         mesh_wrreq_ready = 1'b0;
  logic [511:0] mesh_wrreq_data;
  logic [63:0]  mesh_wrreq_be;
  logic [63:0]  mesh_wrreq_addr;
  logic [19:0]  mesh_wrreq_pasid;
  logic         mesh_wrreq_hint;
  logic         sub_valid = 1'b0;
  logic         sub_ready;
  logic [2:0]   sub_wq = '0;
  logic [511:0] sub_desc = '0;
  logic         sub_rsp_valid;
  logic         sub_rsp_retry;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  dma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .regclk(regclk),
    .regrst_n(regrst_n),
    .scan_en(1'b0),
    .scan_in(22'd0),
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

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 regclk = ~regclk;
  end

  // The bench samples and drives at the falling edge of each clock, so a
  // netlist's clock tree cannot race it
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

  // Entry k of a batch list: moves, a fenced fill, a bad opcode, a nested batch and a CRC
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

  // Mesh memory
  // Lines never written hold a pattern of their address, and the batch list
  // region holds list entries.
  logic [511:0] memory [logic [57:0]];

  function automatic logic [511:0] read_line(logic [57:0] line);
    logic [63:0] address = {line, 6'd0};
    if (memory.exists(line)) begin
      return memory[line];
    end
    if (address >= LIST_ADDRESS && address < LIST_ADDRESS + 64'h4000) begin
      return list_entry(address);
    end
    return {16{address[37:6] ^ 32'h5a3c_96e1}};
  endfunction

  // Mesh reads
  // Completions come back 10 to 60 cycles after their request, in any order.
  typedef struct {
    logic [9:0]  tag;
    logic [57:0] line;
    int          due;
  } read_t;

  read_t reads [$];
  bit    offering = 1'b0;
  int    read_count = 0;

  always @(negedge clk) begin
    mesh_rdreq_ready = rst_n && cycle % 13 != 0;
    if (mesh_rdreq_valid && mesh_rdreq_ready) begin
      reads.push_back('{tag: mesh_rdreq_tag, line: mesh_rdreq_addr[63:6], due: cycle + $urandom_range(10, 60)});
      read_count++;
    end

    if (!offering) begin
      mesh_rdcpl_valid = 1'b0;
      foreach (reads[index]) begin
        if (!offering && reads[index].due <= cycle && $urandom_range(0, 3) != 0) begin
          mesh_rdcpl_valid = 1'b1;
          mesh_rdcpl_tag = reads[index].tag;
          mesh_rdcpl_status = {reads[index].line, 6'd0} >> 12 == FAULT_PAGE >> 12 ? MESH_PAGE_FAULT : MESH_OK;
          mesh_rdcpl_data = read_line(reads[index].line);
          reads.delete(index);
          offering = 1'b1;
        end
      end
    end
    if (offering && mesh_rdcpl_ready) begin
      offering = 1'b0;
    end
  end

  // Mesh writes
  int write_count = 0;
  always @(negedge clk) begin
    mesh_wrreq_ready = rst_n && cycle % 7 != 0;
    if (mesh_wrreq_valid && mesh_wrreq_ready) begin
      logic [511:0] line;
      line = read_line(mesh_wrreq_addr[63:6]);
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (mesh_wrreq_be[byte_index]) begin
          line[8 * byte_index +: 8] = mesh_wrreq_data[8 * byte_index +: 8];
        end
      end
      memory[mesh_wrreq_addr[63:6]] = line;
      write_count++;
    end
  end

  // Register port, four-phase on regclk
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge regclk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge regclk);
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge regclk);
    end
  endtask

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
    #100us;
    $fatal(1, "four-state bench: no end after 100 us, %0d submitted, %0d responses, %0d reads open",
           submitted, responses, reads.size());
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(negedge regclk);
    regrst_n = 1'b1;
  end

  initial begin
    int quiet;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    register_access(1'b1, REG_CONTROL, 32'h1);
    register_access(1'b1, REG_WQ_ENABLE, 32'hbf);
    register_access(1'b0, REG_ID, 32'h0);

    while (cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES) begin
      submit(0, descriptor(OPCODE_MOVE, RECORD, 64'h1000, 64'h4000, 256, 64'h9000));
      submit(1, descriptor(OPCODE_FILL, RECORD | FLAG_FILL16, 64'h1111_2222_3333_4444, 64'h4100, 130, 64'h9020));
      submit(2, descriptor(OPCODE_BATCH, RECORD, LIST_ADDRESS, 64'h0, 20, 64'h9040));
      submit(3, descriptor(OPCODE_COMPARE, RECORD, 64'h1000, 64'h2000, 192, 64'h9060));
      submit(4, descriptor(8'h07, FLAG_CRAV, 64'h0, 64'h0, 64, 64'h9080));
      submit(5, descriptor(OPCODE_MOVE, FLAG_RCR | FLAG_CC, 64'h1013, 64'h4027, 300, 64'h90a0));
      submit(6, descriptor(OPCODE_COPY_CRC, RECORD, 64'h1000, 64'h4000, 64, 64'h90c0));
      submit(7, descriptor(OPCODE_NOP, RECORD, 64'h0, 64'h0, 0, 64'h90e0));
      submit(0, descriptor(OPCODE_MOVE, RECORD, FAULT_PAGE - 128, 64'h8000, 512, 64'h9100));
      submit(1, descriptor(OPCODE_CRC_GEN, RECORD, 64'h1000, 64'h0, 4096, 64'h9111));
      submit(3, descriptor(OPCODE_COMPARE_PATTERN, RECORD, 64'h1000, 64'h0, 64, 64'h9140));
      submit(7, descriptor(OPCODE_BATCH, RECORD, FAULT_PAGE - 64, 64'h0, 4, 64'h9160));
      register_access(1'b0, REG_STATUS, 32'h0);
    end

    // Drain, then a last stretch of idle cycles
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk);
      quiet = (responses == submitted && reads.size() == 0 && !mesh_wrreq_valid && !mesh_rdreq_valid)
              ? quiet + 1 : 0;
    end
    $display("four-state bench: %0d descriptors, %0d retries, %0d reads, %0d writes, %0d cycles",
             submitted, retries, read_count, write_count, cycle);
    $finish;
  end

endmodule
