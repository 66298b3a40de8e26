// Engine stand-in for the top's unit bench: plays the item plan and checks read completions
module dma_engine
  import unit_plan_pkg::*;
(
  input logic clk, input logic rst_n, input logic issue_enable, input logic [1:0] engine_id,
  input logic scan_en, input logic [3:0] scan_in, output logic [3:0] scan_out,
  input logic disp_valid, input logic disp_beat, input logic [255:0] disp_data, output logic slot_free,
  output logic rdreq_valid, output logic [63:6] rdreq_addr, output logic [19:0] rdreq_pasid, output logic [7:0] rdreq_line, output logic rdreq_next_valid, input logic rdreq_grant,
  input logic rdcpl_valid, input logic [7:0] rdcpl_line, input logic [1:0] rdcpl_status, input logic [511:0] rdcpl_data,
  output logic wr_valid, output logic [63:6] wr_addr, output logic [511:0] wr_data, output logic [63:0] wr_be, output logic [19:0] wr_pasid,
  output logic wr_hint, output logic wr_last, output logic wr_nodata, output logic wr_internal, output logic wr_fault, output logic wr_next_valid, input logic wr_grant,
  output logic evt_valid, output logic [7:0] evt_status, output logic [7:0] evt_result, output logic [31:0] evt_bytes,
  output logic [63:0] evt_fault_addr, output logic [31:0] evt_crc, output logic evt_record, output logic [63:0] evt_cpl_addr,
  output logic [19:0] evt_pasid, output logic [3:0] evt_child, input logic evt_take
);
  // Never promises a next beat, so every grant is decided from the registered valids
  assign rdreq_next_valid = 1'b0;
  assign wr_next_valid = 1'b0;

  // controls set by the bench
  bit write_on = 0;
  bit read_on = 0;
  int bubble_percent = 20;
  int read_limit = 1000000;

  int e;
  int item, beat;           // beat on the outputs
  int event_item;           // event on the outputs
  int started_item;         // last item with a beat shown
  int reads_issued, reads_done, errors;
  bit outstanding [256];
  logic [57:0] line_addr [256];
  int next_line;

  assign e = int'(engine_id);
  assign scan_out = '0;
  assign slot_free = 1'b0;

  function automatic bit item_has_event(int k);
    return item_kind(e, k) < 2;
  endfunction

  task automatic show_beat();
    int kind, n;
    kind = item_kind(e, item);
    n = item_beats(e, item);
    started_item = item;
    wr_addr <= beat_addr(e, item, beat);
    wr_data <= beat_data(e, item, beat);
    wr_be <= '1;
    wr_pasid <= 20'(e * 16 + item % 16);
    wr_hint <= 1'b0;
    wr_nodata <= (kind == 1) || (kind == 3 && beat == n);
    wr_internal <= (kind >= 2);
    wr_fault <= (kind == 3 && beat == n);
    wr_last <= (kind == 1) || (kind == 0 && beat == n - 1) || (kind == 2 && beat == n - 1) || (kind == 3 && beat == n);
  endtask

  task automatic show_event();
    while (!item_has_event(event_item)) event_item++;
    evt_status <= 8'h01 + 8'(event_item % 3 == 2 ? 2 : 0);
    evt_result <= 8'(event_item);
    evt_bytes <= {8'(e), 24'(event_item)};
    evt_fault_addr <= {32'hFA00_0000, 8'(e), 24'(event_item)};
    evt_crc <= {16'hC0C0, 8'(e), 8'(event_item)};
    evt_record <= item_record(e, event_item);
    evt_cpl_addr <= record_address(e, event_item);
    evt_pasid <= 20'(e * 16 + event_item % 16);
    evt_child <= {item_child(e, event_item), 3'(e)};
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item <= 0; beat <= 0; event_item <= 0; started_item <= -1;
      wr_valid <= 0; evt_valid <= 0; rdreq_valid <= 0;
      reads_issued <= 0; reads_done <= 0; next_line <= 0;
      for (int i = 0; i < 256; i++) outstanding[i] <= 0;
    end else begin
      // write beats: a beat holds until it is granted
      if (wr_grant) begin
        if (!wr_valid) begin $error("engine %0d: grant without a beat", e); errors++; end
        if (wr_last) begin item = item + 1; beat = 0; end
        else beat = beat + 1;
      end
      if (wr_grant || !wr_valid) begin
        if (write_on && $urandom_range(99) >= bubble_percent) begin
          wr_valid <= 1;
          show_beat();
        end else wr_valid <= 0;
      end
      // events: shown once the item has started, ahead of its marked beat
      if (evt_take) begin
        if (!evt_valid) begin $error("engine %0d: take without an event", e); errors++; end
        event_item = event_item + 1;
      end
      if (evt_take || !evt_valid) begin
        while (!item_has_event(event_item)) event_item++;
        if (write_on && event_item <= started_item) begin
          evt_valid <= 1;
          show_event();
        end else evt_valid <= 0;
      end
      // read requests
      if (rdreq_grant) begin
        outstanding[rdreq_line] <= 1;
        reads_issued <= reads_issued + 1;
        rdreq_valid <= 0;
        next_line = (next_line + 1) % 256;
      end else if (read_on && issue_enable && !outstanding[next_line] && reads_issued < read_limit
                   && $urandom_range(99) >= bubble_percent) begin
        rdreq_valid <= 1;
        rdreq_line <= 8'(next_line);
        rdreq_addr <= {2'b10, 16'(e), 24'(reads_issued), 16'(next_line)};
        line_addr[next_line] = {2'b10, 16'(e), 24'(reads_issued), 16'(next_line)};
        rdreq_pasid <= 20'(e);
      end
      if (rdreq_valid && !rdreq_grant && !issue_enable) begin
        $error("engine %0d: request while issue is disabled", e); errors++;
      end
      // read completions
      if (rdcpl_valid) begin
        if (!outstanding[rdcpl_line]) begin
          $error("engine %0d: completion for line %0d that is not outstanding", e, rdcpl_line); errors++;
        end else if (rdcpl_data !== read_data({2'(e), rdcpl_line}, line_addr[rdcpl_line])) begin
          $error("engine %0d: wrong data for line %0d", e, rdcpl_line); errors++;
        end
        outstanding[rdcpl_line] <= 0;
        reads_done <= reads_done + 1;
      end
    end
  end
endmodule
