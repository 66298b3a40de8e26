// Checks a descriptor and forms its work item
module dma_descriptor_decoder
  import dma_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_batch,
  input  logic [19:0]  batch_pasid,
  input  logic [2:0]   batch_id,
  output logic [511:0] item,
  output logic [7:0]   status,
  output logic         error,
  output logic         record_on_error,
  output logic         start_batch
);

  logic [19:0] pasid;
  logic [23:0] flags;
  logic [7:0]  opcode;
  logic [63:0] record_address;
  logic [63:0] address_a;
  logic [63:0] address_b;
  logic [31:0] size;
  logic [3:0]  operation;
  logic        supported;
  logic        is_batch;
  logic        is_data;
  logic        crav;
  logic        rcr;

  assign pasid = descriptor[DESC_PASID_LSB +: 20];
  assign flags = descriptor[DESC_FLAGS_LSB +: 24];
  assign opcode = descriptor[DESC_OPCODE_LSB +: 8];
  assign record_address = descriptor[DESC_CPL_ADDR_LSB +: 64];
  assign address_a = descriptor[DESC_ADDR_A_LSB +: 64];
  assign address_b = descriptor[DESC_ADDR_B_LSB +: 64];
  assign size = descriptor[DESC_SIZE_LSB +: 32];
  assign crav = (flags & FLAG_CRAV) != 24'd0;
  assign rcr = (flags & FLAG_RCR) != 24'd0;

  // Opcode to operation
  always_comb begin
    supported = 1'b1;
    is_data = 1'b1;
    operation = OP_NOP;
    case (opcode)
      OPCODE_NOP: begin
        is_data = 1'b0;
      end
      OPCODE_BATCH: begin
        is_data = 1'b0;
      end
      OPCODE_MOVE: operation = OP_MOVE;
      OPCODE_FILL: operation = OP_FILL;
      OPCODE_COMPARE: operation = OP_COMPARE;
      OPCODE_COMPARE_PATTERN: operation = OP_COMPARE_PATTERN;
      OPCODE_CRC_GEN: operation = OP_CRC_GEN;
      OPCODE_COPY_CRC: operation = OP_COPY_CRC;
      default: begin
        supported = 1'b0;
        is_data = 1'b0;
      end
    endcase
  end

  assign is_batch = opcode == OPCODE_BATCH;

  // Checks in order, the first failure sets the status
  always_comb begin
    if (!supported) begin
      status = STATUS_BAD_OPCODE;
    end else if (is_batch && in_batch) begin
      status = STATUS_BAD_OPCODE;
    end else if (rcr && !crav) begin
      status = STATUS_INVALID_FLAGS;
    end else if (is_data && ((size == 32'd0) || (size > 32'(MAX_TRANSFER_BYTES)))) begin
      status = STATUS_TRANSFER_SIZE;
    end else if (is_batch && ((size < 32'd2) || (size > 32'(MAX_BATCH_COUNT)))) begin
      status = STATUS_DESCRIPTOR_COUNT;
    end else if (is_batch && (address_a[5:0] != 6'd0)) begin
      status = STATUS_LIST_ALIGN;
    end else if (crav && (record_address[4:0] != 5'd0)) begin
      status = STATUS_RECORD_ALIGN;
    end else begin
      status = STATUS_SUCCESS;
    end
  end

  assign error = status != STATUS_SUCCESS;
  assign record_on_error = crav;
  assign start_batch = is_batch && !error;

  // Work item; a batch keeps its own fields here until the batch logic takes them
  always_comb begin
    item = '0;
    item[ITEM_OP_LSB +: 4] = operation;
    item[ITEM_FLAGS_LSB +: 24] = flags;
    item[ITEM_PASID_LSB +: 20] = in_batch ? batch_pasid : pasid;
    item[ITEM_ADDR_A_LSB +: 64] = address_a;
    item[ITEM_ADDR_B_LSB +: 64] = address_b;
    item[ITEM_SIZE_LSB +: 32] = size;
    item[ITEM_CHILD_LSB +: 4] = in_batch ? {1'b1, batch_id} : 4'd0;
    item[ITEM_RECORD_BIT] = rcr;
    item[ITEM_CPL_ADDR_LSB +: 64] = record_address;
    item[ITEM_PATTERN_UPPER_LSB +: 64] = descriptor[DESC_PATTERN_UPPER_LSB +: 64];
    item[ITEM_CRC_SEED_LSB +: 32] = descriptor[DESC_CRC_SEED_LSB +: 32];
  end

endmodule
