// Classes shared by the testbench runs
package dma_bench_pkg;
  import dma_model_pkg::*;

  // xorshift64*, so that a seed gives the same run in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value = next();
      if (limit == 0)
        return 0;
      return int'(value[63:32] % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction
  endclass

  // Buffers never share a line, and a guard line sits between neighbours
  class region_allocator;
    address_t next;

    function new(address_t base);
      next = base;
    endfunction

    function address_t take(int unsigned size, int unsigned offset = 0);
      address_t start = line_of(next) + 64 + offset;
      next = line_of(start + size + 63) + 64;
      return start;
    endfunction
  endclass

  // Records are packed two to a line on purpose. Line numbers are scattered over address bits 44:6
  // and 63:46 by odd multipliers, so that those bits take both values. Bit 45 is always set to keep
  // records clear of the buffers, and the low field alone keeps the lines distinct.
  class record_allocator;
    address_t base;
    longint unsigned taken = 0;

    function new(address_t base);
      this.base = base;
    endfunction

    function address_t take();
      longint unsigned line = taken >> 1;
      address_t low = (line * 64'h9E37_79B9_7F4A_7C15) & 64'h7F_FFFF_FFFF;
      address_t high = (line * 64'hC2B2_AE3D_27D4_EB4F) & 64'h3_FFFF;
      address_t slot = base | high << 46 | low << 6 | (taken & 1) << 5;
      taken++;
      return slot;
    endfunction
  endclass

  typedef enum int {
    RESUBMIT,        // sent again after a retry, which is legal only on a full or disabled queue
    DROP_ON_RETRY,   // dropped after such a retry
    EXPECT_ACCEPT,
    EXPECT_RETRY
  } submit_policy_t;

  class submission;
    line_t descriptor;
    int queue;
    expectation outcome;
    submit_policy_t policy;
    longint accepted_at;
    int retries = 0;
  endclass

  class reader_list;
    expectation readers[$];
  endclass

  class scoreboard;
    expectation line_owner[address_t];
    expectation record_owner[address_t];
    reader_list readers[address_t];
    expectation active[$];
    expectation engine_order[4][$];
    expectation last_reader;
    longint lost_until = -1;
    longint last_record_at = 0;
    longint data_bytes = 0;
    int data_writes = 0;
    int records = 0;

    function void collect(expectation outcome, ref expectation all[$]);
      all.push_back(outcome);
      foreach (outcome.children[index])
        collect(outcome.children[index], all);
    endfunction

    // Registers every line that the descriptor may read or write. An overlap with live work is a bench bug.
    function string add(expectation outcome);
      expectation all[$];
      collect(outcome, all);
      foreach (all[index]) begin
        expectation item = all[index];
        foreach (item.enables[line_address]) begin
          if (line_owner.exists(line_address) && line_owner[line_address] != item && !line_owner[line_address].done()
              && !line_owner[line_address].lost)
            return $sformatf("bench: destination line %h of %s is live in %s", line_address, item.describe(),
                             line_owner[line_address].describe());
          line_owner[line_address] = item;
        end
        if (item.has_record) begin
          if (record_owner.exists(item.record_address) && record_owner[item.record_address] != item
              && !record_owner[item.record_address].done() && !record_owner[item.record_address].lost)
            return $sformatf("bench: record slot %h is live", item.record_address);
          record_owner[item.record_address] = item;
        end
        foreach (item.sources[source_index]) begin
          address_t line_address = item.sources[source_index];
          if (!readers.exists(line_address))
            readers[line_address] = new();
          readers[line_address].readers.push_back(item);
        end
      end
      active.push_back(outcome);
      return "";
    endfunction

    function void drop_reader(expectation item, address_t line_address);
      if (!readers.exists(line_address))
        return;
      for (int index = readers[line_address].readers.size() - 1; index >= 0; index--)
        if (readers[line_address].readers[index] == item)
          readers[line_address].readers.delete(index);
      if (readers[line_address].readers.size() == 0)
        readers.delete(line_address);
    endfunction

    function void unregister(expectation outcome);
      expectation all[$];
      collect(outcome, all);
      foreach (all[index]) begin
        expectation item = all[index];
        foreach (item.enables[line_address])
          if (line_owner.exists(line_address) && line_owner[line_address] == item)
            line_owner.delete(line_address);
        if (item.has_record && record_owner.exists(item.record_address) && record_owner[item.record_address] == item)
          record_owner.delete(item.record_address);
        foreach (item.sources[source_index])
          drop_reader(item, item.sources[source_index]);
      end
      foreach (active[index])
        if (active[index] == outcome) begin
          active.delete(index);
          break;
        end
    endfunction

    // A retried descriptor must have left no trace at the write port
    function string remove(expectation outcome);
      expectation all[$];
      collect(outcome, all);
      foreach (all[index])
        if (all[index].record_seen || all[index].written.num() > 0)
          return $sformatf("%s was retried but has already written", all[index].describe());
      unregister(outcome);
      return "";
    endfunction

    function string on_read(address_t address, bit [19:0] pasid, int engine, longint now);
      last_reader = null;
      if (address[5:0] != 0)
        return $sformatf("read request address %h is not line aligned", address);
      if (!readers.exists(address))
        return $sformatf("read request for line %h outside every source", address);
      foreach (readers[address].readers[index]) begin
        expectation item = readers[address].readers[index];
        if (item.pasid != pasid)
          continue;
        if (item.lost && now > lost_until)
          return $sformatf("read request for line %h of work lost at reset (%s)", address, item.describe());
        if (!item.lost && !item.read_in_order(address))
          continue;
        if (item.engine < 0) begin
          item.engine = engine;
          if (item.opcode != OPCODE_BATCH)
            engine_order[engine].push_back(item);
        end
        last_reader = item;
        return "";
      end
      return $sformatf("read request for line %h with PASID %h is out of order or foreign; the sources there belong to %s",
                       address, pasid, readers[address].readers[0].describe());
    endfunction

    // An engine writes its items in the order it took them, which its first reads show
    function string check_engine_order(expectation owner, bit is_record);
      if (owner.engine < 0 || owner.opcode == OPCODE_BATCH)
        return "";
      while (engine_order[owner.engine].size() > 0 &&
             (engine_order[owner.engine][0].lost || engine_order[owner.engine][0].done()))
        void'(engine_order[owner.engine].pop_front());
      foreach (engine_order[owner.engine][index]) begin
        expectation item = engine_order[owner.engine][index];
        if (item == owner)
          break;
        if (item.lost)
          continue;
        if (item.writes_left != 0 || (is_record && item.has_record && !item.record_seen))
          return $sformatf("%s of %s on engine %0d ahead of %s, which the engine took first",
                           is_record ? "record" : "data", owner.describe(), owner.engine, item.describe());
      end
      return "";
    endfunction

    function string check_lost(expectation item, longint now);
      if (item.lost && now > lost_until)
        return $sformatf("write from work lost at reset: %s", item.describe());
      return "";
    endfunction

    static function string record_extra(line_t data, bit upper);
      bit [255:0] half = upper ? data[511:256] : data[255:0];
      bit [255:0] other = upper ? data[255:0] : data[511:256];
      if (half[31:16] != 0 || half[255:160] != 0)
        return ", reserved bytes not zero";
      if (other != 0)
        return ", other half of the line not zero";
      return "";
    endfunction

    function string on_write(address_t address, bit [63:0] enables, line_t data, bit [19:0] pasid, bit hint,
                             longint now, output expectation owner, output bit is_record);
      address_t slot;
      line_t expected;
      string problem;
      owner = null;
      is_record = 0;
      if (address[5:0] != 0)
        return $sformatf("write address %h is not line aligned", address);

      if (line_owner.exists(address)) begin
        owner = line_owner[address];
        problem = check_lost(owner, now);
        if (problem == "")
          problem = check_engine_order(owner, 0);
        if (problem != "")
          return problem;
        if (owner.written.exists(address))
          return $sformatf("line %h of %s written again (first at cycle %0d)", address, owner.describe(),
                           owner.written[address]);
        if (enables != owner.enables[address])
          return $sformatf("line %h of %s: byte enables %h, expected %h", address, owner.describe(), enables,
                           owner.enables[address]);
        expected = owner.data[address];
        for (int k = 0; k < 64; k++)
          if (enables[k] && data[8*k +: 8] != expected[8*k +: 8])
            return $sformatf("line %h of %s: byte %0d (address %h) is %02h, expected %02h", address,
                             owner.describe(), k, address + k, data[8*k +: 8], expected[8*k +: 8]);
        if (pasid != owner.pasid)
          return $sformatf("line %h of %s: PASID %h, expected %h", address, owner.describe(), pasid, owner.pasid);
        if (hint != owner.hint)
          return $sformatf("line %h of %s: hint %0d, expected %0d", address, owner.describe(), hint, owner.hint);
        if (owner.written.num() > 0 && (owner.descending ? address > owner.last_line : address < owner.last_line))
          return $sformatf("line %h of %s written after line %h, out of address order", address, owner.describe(),
                           owner.last_line);
        owner.written[address] = now;
        owner.last_line = address;
        owner.writes_left--;
        owner.last_write_at = now;
        data_writes++;
        data_bytes += $countones(enables);
        return "";
      end

      if (enables == 64'h0000_0000_FFFF_FFFF)
        slot = address;
      else if (enables == 64'hFFFF_FFFF_0000_0000)
        slot = address + 32;
      else
        return $sformatf("write to line %h (byte enables %h) outside every destination", address, enables);
      if (!record_owner.exists(slot))
        return $sformatf("write to line %h (byte enables %h) outside every destination and record", address,
                         enables);

      owner = record_owner[slot];
      is_record = 1;
      problem = check_lost(owner, now);
      if (problem == "")
        problem = check_engine_order(owner, 1);
      if (problem != "")
        return problem;
      if (owner.record_seen)
        return $sformatf("record of %s written twice", owner.describe());
      if (owner.writes_left != 0)
        return $sformatf("record of %s ahead of %0d of its data lines", owner.describe(), owner.writes_left);
      foreach (owner.children[index])
        if (!owner.children[index].done())
          return $sformatf("batch record of %s ahead of %s", owner.describe(), owner.children[index].describe());
      expected = slot[5] ? {owner.record_bits(), 256'd0} : {256'd0, owner.record_bits()};
      if (data != expected)
        return $sformatf("record of %s: seen status %02h result %0d bytes %0d fault %h crc %h%s",
                         owner.describe(), data[256*slot[5] +: 8], data[256*slot[5] + 8 +: 8],
                         data[256*slot[5] + 32 +: 32], data[256*slot[5] + 64 +: 64], data[256*slot[5] + 128 +: 32],
                         record_extra(data, slot[5]));
      if (pasid != owner.pasid)
        return $sformatf("record of %s: PASID %h, expected %h", owner.describe(), pasid, owner.pasid);
      if (hint != 1'b1)
        return $sformatf("record of %s: hint 0", owner.describe());
      owner.record_seen = 1;
      last_record_at = now;
      records++;
      return "";
    endfunction

    // Work that may still be in its queue: accepted and unfinished, or unobservable and recent
    function int queue_load(int queue, longint now);
      int load = 0;
      foreach (active[index]) begin
        expectation item = active[index];
        if (item.queue != queue || !item.accepted || item.lost)
          continue;
        if (item.observable() ? !item.done() : now - item.accepted_at < 400)
          load++;
      end
      return load;
    endfunction

    function void lose(expectation outcome);
      expectation all[$];
      collect(outcome, all);
      foreach (all[index])
        all[index].lost = 1;
    endfunction

    function void lose_all(longint deadline);
      foreach (active[index])
        lose(active[index]);
      lost_until = deadline;
    endfunction

    function void forget_lost();
      expectation lost_items[$];
      foreach (active[index])
        if (active[index].lost)
          lost_items.push_back(active[index]);
      foreach (lost_items[index])
        unregister(lost_items[index]);
    endfunction
  endclass

endpackage
