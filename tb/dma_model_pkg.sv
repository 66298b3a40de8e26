// Reference model of the DMA block at descriptor level
package dma_model_pkg;

  typedef bit [511:0] line_t;
  typedef bit [63:0] address_t;

  // Opcodes
  localparam byte unsigned OPCODE_NOP = 8'h00;
  localparam byte unsigned OPCODE_BATCH = 8'h01;
  localparam byte unsigned OPCODE_MOVE = 8'h03;
  localparam byte unsigned OPCODE_FILL = 8'h04;
  localparam byte unsigned OPCODE_COMPARE = 8'h05;
  localparam byte unsigned OPCODE_COMPARE_PATTERN = 8'h06;
  localparam byte unsigned OPCODE_CRC = 8'h10;
  localparam byte unsigned OPCODE_COPY_CRC = 8'h11;

  // Completion status
  localparam byte unsigned STATUS_SUCCESS = 8'h01;
  localparam byte unsigned STATUS_PAGE_FAULT = 8'h03;
  localparam byte unsigned STATUS_BATCH_FAIL = 8'h05;
  localparam byte unsigned STATUS_BATCH_PAGE_FAULT = 8'h06;
  localparam byte unsigned STATUS_UNSUPPORTED = 8'h10;
  localparam byte unsigned STATUS_INVALID_FLAGS = 8'h11;
  localparam byte unsigned STATUS_BAD_SIZE = 8'h13;
  localparam byte unsigned STATUS_BAD_COUNT = 8'h14;
  localparam byte unsigned STATUS_BAD_LIST = 8'h18;
  localparam byte unsigned STATUS_BAD_RECORD = 8'h1B;

  // Descriptor flags
  localparam bit [23:0] FLAG_FENCE = 24'h000001;
  localparam bit [23:0] FLAG_BLOCK_ON_FAULT = 24'h000002;
  localparam bit [23:0] FLAG_CRAV = 24'h000004;
  localparam bit [23:0] FLAG_RCR = 24'h000008;
  localparam bit [23:0] FLAG_INTERRUPT = 24'h000010;
  localparam bit [23:0] FLAG_CACHE_CONTROL = 24'h000100;
  localparam bit [23:0] FLAG_FILL16 = 24'h010000;

  localparam int unsigned MAX_TRANSFER_BYTES = 32'h0010_0000;
  localparam int unsigned MAX_BATCH_COUNT = 256;

  function automatic address_t line_of(address_t address);
    return {address[63:6], 6'd0};
  endfunction

  function automatic line_t make_descriptor(byte unsigned opcode, bit [23:0] flags, bit [19:0] pasid,
                                            address_t record, address_t first, address_t second,
                                            bit [31:0] size, bit [63:0] extra = 64'd0);
    line_t descriptor = '0;
    descriptor[19:0] = pasid;
    descriptor[32 +: 24] = flags;
    descriptor[56 +: 8] = opcode;
    descriptor[64 +: 64] = record;
    descriptor[128 +: 64] = first;
    descriptor[192 +: 64] = second;
    descriptor[256 +: 32] = size;
    descriptor[320 +: 64] = extra;
    return descriptor;
  endfunction

  // CRC32C, reflected
  bit [31:0] crc_table[256];
  bit crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      bit [31:0] state = value;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        state = state[0] ? ((state >> 1) ^ 32'h82F6_3B78) : (state >> 1);
      crc_table[value] = state;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] state, byte unsigned value);
    if (!crc_table_ready)
      build_crc_table();
    return (state >> 8) ^ crc_table[state[7:0] ^ value];
  endfunction

  function automatic bit [31:0] crc32c(bit [31:0] seed, const ref byte unsigned data[$], input int unsigned count);
    bit [31:0] state = ~seed;
    for (int unsigned index = 0; index < count; index++)
      state = crc_step(state, data[index]);
    return ~state;
  endfunction

  // Sparse memory of 64-byte lines, optionally layered over a parent
  class memory;
    line_t lines[address_t];
    memory parent;

    function new(memory parent = null);
      this.parent = parent;
    endfunction

    // Lines never written read as a fixed function of their address, so the mesh and the model
    // agree without storing every source line.
    static function line_t background(address_t line_address);
      line_t line;
      bit [63:0] state = line_address ^ 64'h9E37_79B9_7F4A_7C15;
      for (int word = 0; word < 8; word++) begin
        state = state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
        line[64*word +: 64] = state ^ (state >> 29);
      end
      return line;
    endfunction

    function line_t read_line(address_t address);
      address_t line_address = line_of(address);
      if (lines.exists(line_address))
        return lines[line_address];
      if (parent != null)
        return parent.read_line(line_address);
      return background(line_address);
    endfunction

    function void write_line(address_t address, line_t data, bit [63:0] enables);
      address_t line_address = line_of(address);
      line_t line = read_line(line_address);
      for (int k = 0; k < 64; k++)
        if (enables[k])
          line[8*k +: 8] = data[8*k +: 8];
      lines[line_address] = line;
    endfunction

    function void read_bytes(address_t address, int unsigned count, ref byte unsigned data[$]);
      address_t line_address = line_of(address);
      int offset = address[5:0];
      line_t line = read_line(line_address);
      data.delete();
      for (int unsigned index = 0; index < count; index++) begin
        data.push_back(line[8*offset +: 8]);
        offset++;
        if (offset == 64 && index + 1 < count) begin
          offset = 0;
          line_address += 64;
          line = read_line(line_address);
        end
      end
    endfunction

    function void write_bytes(address_t address, const ref byte unsigned data[$]);
      address_t line_address = line_of(address);
      int offset = address[5:0];
      line_t line = read_line(line_address);
      for (int index = 0; index < data.size(); index++) begin
        line[8*offset +: 8] = data[index];
        offset++;
        if (offset == 64 || index + 1 == data.size()) begin
          lines[line_address] = line;
          offset = 0;
          line_address += 64;
          if (index + 1 < data.size())
            line = read_line(line_address);
        end
      end
    endfunction
  endclass

  // Expected outcome of one descriptor
  class expectation;
    int id;
    string name;
    line_t descriptor;
    int queue;
    byte unsigned opcode;
    bit [23:0] flags;
    bit [19:0] pasid;
    bit hint;

    byte unsigned status;
    byte unsigned result = 0;
    int unsigned bytes_completed = 0;
    address_t fault_address = 0;
    bit [31:0] crc = 0;
    bit has_record = 0;
    address_t record_address;

    // Destination lines with exact byte enables and data
    bit [63:0] enables[address_t];
    line_t data[address_t];
    longint written[address_t];
    int writes_left = 0;

    address_t sources[$];
    address_t first_walk[$];
    address_t second_walk[$];
    int first_next = 0;
    int second_next = 0;
    bit descending = 0;
    address_t last_line;
    expectation children[$];

    bit record_seen = 0;
    bit accepted = 0;
    bit lost = 0;
    longint accepted_at;
    longint last_write_at;
    int engine = -1;
    int reads_outstanding = 0;
    expectation batch;

    function void add_byte(address_t address, byte unsigned value);
      address_t line_address = line_of(address);
      int offset = address[5:0];
      line_t line;
      if (!enables.exists(line_address)) begin
        enables[line_address] = 64'd0;
        data[line_address] = '0;
        writes_left++;
      end
      line = data[line_address];
      line[8*offset +: 8] = value;
      data[line_address] = line;
      enables[line_address][offset] = 1'b1;
    endfunction

    function void add_sources(address_t base, int unsigned count);
      address_t first = line_of(base);
      address_t last = line_of(base + count - 1);
      for (address_t line_address = first; line_address <= last; line_address += 64)
        sources.push_back(line_address);
    endfunction

    // Source lines in the order that the engine reads them
    function void add_walk(address_t base, int unsigned count, bit down, bit second);
      address_t first = line_of(base);
      address_t last = line_of(base + count - 1);
      for (address_t line_address = first; line_address <= last; line_address += 64) begin
        sources.push_back(line_address);
        if (second)
          second_walk.push_back(line_address);
        else if (down)
          first_walk.push_front(line_address);
        else
          first_walk.push_back(line_address);
      end
    endfunction

    // Reads of one descriptor follow each source in walk order, and a batch list has none
    function bit read_in_order(address_t line_address);
      if (first_next < first_walk.size() && first_walk[first_next] == line_address) begin
        first_next++;
        return 1;
      end
      if (second_next < second_walk.size() && second_walk[second_next] == line_address) begin
        second_next++;
        return 1;
      end
      return first_walk.size() == 0 && second_walk.size() == 0;
    endfunction

    function int unsigned data_bytes();
      int unsigned total = 0;
      foreach (enables[line_address])
        total += $countones(enables[line_address]);
      return total;
    endfunction

    function bit [255:0] record_bits();
      bit [255:0] bits = '0;
      bits[7:0] = status;
      bits[15:8] = result;
      bits[63:32] = bytes_completed;
      bits[127:64] = fault_address;
      bits[159:128] = crc;
      return bits;
    endfunction

    function bit own_done();
      return writes_left == 0 && (!has_record || record_seen);
    endfunction

    function bit done();
      if (!own_done())
        return 0;
      foreach (children[index])
        if (!children[index].done())
          return 0;
      return 1;
    endfunction

    // Something at the write port shows that it finished
    function bit observable();
      if (has_record || enables.num() > 0)
        return 1;
      foreach (children[index])
        if (children[index].observable())
          return 1;
      return 0;
    endfunction

    function string describe();
      return $sformatf("#%0d %s (opcode %02h, queue %0d, PASID %h, status %02h, result %0d, bytes %0d, fault %h, crc %h)",
                       id, name, opcode, queue, pasid, status, result, bytes_completed, fault_address, crc);
    endfunction
  endclass

  class model;
    memory reference;
    bit faulting[address_t];
    int next_id = 0;

    function new();
      reference = new();
    endfunction

    // Decoder checks in priority order, 0 when the descriptor passes
    function byte unsigned decode_status(byte unsigned opcode, bit [23:0] flags, address_t record,
                                         address_t first, bit [31:0] size, bit in_batch);
      bit data_operation;
      data_operation = opcode inside {OPCODE_MOVE, OPCODE_FILL, OPCODE_COMPARE, OPCODE_COMPARE_PATTERN,
                                      OPCODE_CRC, OPCODE_COPY_CRC};
      if (!(data_operation || opcode == OPCODE_NOP || opcode == OPCODE_BATCH))
        return STATUS_UNSUPPORTED;
      if (in_batch && opcode == OPCODE_BATCH)
        return STATUS_UNSUPPORTED;
      if ((flags & FLAG_RCR) != 0 && (flags & FLAG_CRAV) == 0)
        return STATUS_INVALID_FLAGS;
      if (data_operation && (size == 0 || size > MAX_TRANSFER_BYTES))
        return STATUS_BAD_SIZE;
      if (opcode == OPCODE_BATCH && (size < 2 || size > MAX_BATCH_COUNT))
        return STATUS_BAD_COUNT;
      if (opcode == OPCODE_BATCH && first[5:0] != 0)
        return STATUS_BAD_LIST;
      if ((flags & (FLAG_RCR | FLAG_CRAV)) != 0 && record[4:0] != 0)
        return STATUS_BAD_RECORD;
      return 0;
    endfunction

    // First faulting line of a buffer in walk order, ascending unless told otherwise
    function bit first_fault(address_t base, int unsigned count, bit descending, output address_t fault_line);
      address_t first = line_of(base);
      address_t last = line_of(base + count - 1);
      bit found = 0;
      fault_line = 0;
      foreach (faulting[line_address])
        if (line_address >= first && line_address <= last)
          if (!found || (descending ? line_address > fault_line : line_address < fault_line)) begin
            fault_line = line_address;
            found = 1;
          end
      return found;
    endfunction

    // Bytes of a buffer that lie ahead of its faulting line
    static function int unsigned bytes_before(address_t base, int unsigned count, address_t fault_line);
      if (fault_line <= base)
        return 0;
      if (fault_line - base >= count)
        return count;
      return fault_line - base;
    endfunction

    function expectation predict(line_t descriptor, int queue, memory view = null, bit in_batch = 0);
      expectation outcome = new();
      byte unsigned opcode = descriptor[56 +: 8];
      bit [23:0] flags = descriptor[32 +: 24];
      address_t record = descriptor[64 +: 64];
      address_t first = descriptor[128 +: 64];
      address_t second = descriptor[192 +: 64];
      bit [31:0] size = descriptor[256 +: 32];
      bit [63:0] extra = descriptor[320 +: 64];

      if (view == null)
        view = reference;
      outcome.id = next_id++;
      outcome.descriptor = descriptor;
      outcome.queue = queue;
      outcome.opcode = opcode;
      outcome.flags = flags;
      outcome.pasid = descriptor[19:0];
      outcome.hint = (flags & FLAG_CACHE_CONTROL) != 0;
      outcome.record_address = {record[63:5], 5'd0};
      outcome.status = decode_status(opcode, flags, record, first, size, in_batch);

      // A descriptor that fails a check gets a record when CRAV is set, whatever RCR says
      if (outcome.status != 0) begin
        outcome.has_record = (flags & FLAG_CRAV) != 0;
        return outcome;
      end

      case (opcode)
        OPCODE_NOP: outcome.status = STATUS_SUCCESS;
        OPCODE_MOVE: predict_move(outcome, view, first, second, size, 0, 0);
        OPCODE_COPY_CRC: predict_move(outcome, view, first, second, size, 1, extra[31:0]);
        OPCODE_FILL: predict_fill(outcome, view, second, size, {extra, first}, (flags & FLAG_FILL16) != 0);
        OPCODE_COMPARE: predict_compare(outcome, view, first, second, size);
        OPCODE_COMPARE_PATTERN: predict_pattern(outcome, view, first, second, size);
        OPCODE_CRC: predict_crc(outcome, view, first, size, extra[31:0]);
        OPCODE_BATCH: predict_batch(outcome, view, first, size);
        default: outcome.status = STATUS_UNSUPPORTED;
      endcase

      outcome.has_record = (flags & FLAG_RCR) != 0 || (outcome.status != STATUS_SUCCESS && (flags & FLAG_CRAV) != 0);
      return outcome;
    endfunction

    // Memory move and copy with CRC. An overlapping move with the destination above the source walks
    // down, and a fault then keeps the bytes above the faulting line.
    function void predict_move(expectation outcome, memory view, address_t source, address_t destination,
                               int unsigned size, bit with_crc, bit [31:0] seed);
      byte unsigned buffer[$];
      bit descending = !with_crc && destination > source && destination < source + size;
      address_t fault_line;
      bit fault = first_fault(source, size, descending, fault_line);
      int unsigned low = 0;
      int unsigned high = size;

      outcome.add_walk(source, size, descending, 0);
      outcome.descending = descending;
      view.read_bytes(source, size, buffer);
      if (fault && !descending)
        high = bytes_before(source, size, fault_line);
      if (fault && descending)
        low = bytes_before(source, size, fault_line + 64);
      for (int unsigned index = low; index < high; index++)
        outcome.add_byte(destination + index, buffer[index]);

      outcome.status = fault ? STATUS_PAGE_FAULT : STATUS_SUCCESS;
      outcome.result = fault && descending;
      outcome.bytes_completed = high - low;
      outcome.fault_address = fault ? fault_line : 0;
      if (with_crc)
        outcome.crc = crc32c(seed, buffer, high);
    endfunction

    function void predict_fill(expectation outcome, memory view, address_t destination, int unsigned size,
                               bit [127:0] pattern, bit wide);
      for (int unsigned index = 0; index < size; index++)
        outcome.add_byte(destination + index, pattern[8*(wide ? index % 16 : index % 8) +: 8]);
      outcome.status = STATUS_SUCCESS;
      outcome.bytes_completed = size;
    endfunction

    // Two-buffer compare walks first 0, second 0, first 1, second 1 and so on in lines
    function void predict_compare(expectation outcome, memory view, address_t first, address_t second,
                                  int unsigned size);
      byte unsigned first_bytes[$];
      byte unsigned second_bytes[$];
      address_t first_fault_line;
      address_t second_fault_line;
      bit first_faults = first_fault(first, size, 0, first_fault_line);
      bit second_faults = first_fault(second, size, 0, second_fault_line);
      longint first_position = first_faults ? 2 * ((first_fault_line - line_of(first)) >> 6) : -1;
      longint second_position = second_faults ? 2 * ((second_fault_line - line_of(second)) >> 6) + 1 : -1;
      int unsigned checked = size;
      int unsigned difference = size;
      bit fault = 0;

      outcome.add_walk(first, size, 0, 0);
      outcome.add_walk(second, size, 0, 1);
      view.read_bytes(first, size, first_bytes);
      view.read_bytes(second, size, second_bytes);
      if (first_faults && (!second_faults || first_position < second_position)) begin
        fault = 1;
        outcome.fault_address = first_fault_line;
        checked = bytes_before(first, size, first_fault_line);
      end else if (second_faults) begin
        fault = 1;
        outcome.fault_address = second_fault_line;
        checked = bytes_before(second, size, second_fault_line);
      end
      for (int unsigned index = 0; index < size; index++)
        if (first_bytes[index] != second_bytes[index]) begin
          difference = index;
          break;
        end
      finish_compare(outcome, fault, checked, difference, size);
    endfunction

    function void predict_pattern(expectation outcome, memory view, address_t source, bit [63:0] pattern,
                                  int unsigned size);
      byte unsigned buffer[$];
      address_t fault_line;
      bit fault = first_fault(source, size, 0, fault_line);
      int unsigned checked = fault ? bytes_before(source, size, fault_line) : size;
      int unsigned difference = size;

      outcome.add_walk(source, size, 0, 0);
      view.read_bytes(source, size, buffer);
      for (int unsigned index = 0; index < size; index++)
        if (buffer[index] != pattern[8*(index % 8) +: 8]) begin
          difference = index;
          break;
        end
      outcome.fault_address = fault ? fault_line : 0;
      finish_compare(outcome, fault, checked, difference, size);
    endfunction

    // A difference ahead of the faulting line is reported as a difference
    static function void finish_compare(expectation outcome, bit fault, int unsigned checked,
                                        int unsigned difference, int unsigned size);
      if (difference < size && (!fault || difference < checked)) begin
        outcome.status = STATUS_SUCCESS;
        outcome.result = 1;
        outcome.bytes_completed = difference;
        outcome.fault_address = 0;
      end else if (fault) begin
        outcome.status = STATUS_PAGE_FAULT;
        outcome.bytes_completed = checked;
      end else begin
        outcome.status = STATUS_SUCCESS;
        outcome.bytes_completed = size;
      end
    endfunction

    function void predict_crc(expectation outcome, memory view, address_t source, int unsigned size,
                              bit [31:0] seed);
      byte unsigned buffer[$];
      address_t fault_line;
      bit fault = first_fault(source, size, 0, fault_line);
      int unsigned folded = fault ? bytes_before(source, size, fault_line) : size;

      outcome.add_walk(source, size, 0, 0);
      view.read_bytes(source, size, buffer);
      outcome.status = fault ? STATUS_PAGE_FAULT : STATUS_SUCCESS;
      outcome.bytes_completed = folded;
      outcome.fault_address = fault ? fault_line : 0;
      outcome.crc = crc32c(seed, buffer, folded);
    endfunction

    // Children run in list order against one layered view, so a fenced child sees what the
    // children ahead of it wrote. Entries from the faulting list line on are never dispatched, and
    // a fenced child behind a failed one is abandoned with every child after it. Children use the
    // batch's PASID whatever their own field holds.
    function void predict_batch(expectation outcome, memory view, address_t list, int unsigned count);
      memory layer = new(view);
      address_t fault_line;
      bit fault = first_fault(list, 64 * count, 0, fault_line);
      int unsigned delivered = fault ? (fault_line - list) >> 6 : count;
      bit any_failed = 0;
      bit abandoned = 0;

      outcome.add_sources(list, 64 * count);
      for (int unsigned index = 0; index < delivered; index++) begin
        line_t child_descriptor = layer.read_line(list + 64 * index);
        expectation child;
        if ((child_descriptor[32 +: 24] & FLAG_FENCE) != 0 && any_failed) begin
          abandoned = 1;
          break;
        end
        child_descriptor[19:0] = outcome.pasid;
        child = predict(child_descriptor, outcome.queue, layer, 1);
        child.name = $sformatf("child %0d of #%0d", index, outcome.id);
        child.batch = outcome;
        apply(child, layer);
        outcome.children.push_back(child);
        if (child.status != STATUS_SUCCESS)
          any_failed = 1;
      end
      outcome.bytes_completed = outcome.children.size();
      if (fault) begin
        outcome.status = STATUS_BATCH_PAGE_FAULT;
        outcome.fault_address = fault_line;
      end else
        outcome.status = any_failed || abandoned ? STATUS_BATCH_FAIL : STATUS_SUCCESS;
    endfunction

    static function void apply(expectation outcome, memory view);
      foreach (outcome.enables[line_address])
        view.write_line(line_address, outcome.data[line_address], outcome.enables[line_address]);
    endfunction

    // Writes of a queued descriptor become part of the reference memory
    function void accept(expectation outcome);
      apply(outcome, reference);
      foreach (outcome.children[index])
        accept(outcome.children[index]);
    endfunction
  endclass

endpackage
