// Batch lanes after a reset, watched from inside the batch control's RTL
// Only make batch-lane-check compiles this file. The sign-off command's benches may not reach inside
// the design, and its mutant and gate-level runs take flat netlists in which this module is gone.
module dma_batch_lane_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] active,
  input logic [7:0] child_request,
  input logic [7:0] fetch_request,
  input logic [7:0] record_request,
  input logic       pick,
  input logic [7:0] pick_lane,
  input logic       done,
  input logic [2:0] done_lane,
  input logic       done_start
);

  bit armed = 0;
  bit [7:0] started = '0;
  int reset_edges = 0;
  int release_edges = 0;
  int resets = 0;
  int starts = 0;

  function automatic string lane_state(int lane);
    string seen[$];
    string text;
    if (active[lane] === 1'b1)
      seen.push_back("is active");
    if (child_request[lane] === 1'b1)
      seen.push_back("requests a child");
    if (fetch_request[lane] === 1'b1)
      seen.push_back("requests a fetch");
    if (record_request[lane] === 1'b1)
      seen.push_back("requests its record");
    if (seen.size() > 0 && pick === 1'b1 && pick_lane[lane] === 1'b1)
      seen.push_back("is picked");
    foreach (seen[index])
      text = index == 0 ? seen[index] : {text, index == seen.size() - 1 ? " and " : ", ", seen[index]};
    return text;
  endfunction

  // Unknown flags are left to the bench's check of unknown outputs
  always @(posedge clk) begin
    if (armed)
      for (int lane = 0; lane < 8; lane++)
        if (!started[lane] && lane_state(lane) != "")
          dma_tb.bench_fail($sformatf("batch lane %0d %s at edge %s%0d of the front end's reset, %s", lane,
                                      lane_state(lane), rst_n ? "R" : "E", rst_n ? release_edges + 1 : reset_edges + 1,
                                      "with no batch started on it since"));

    if (rst_n === 1'b0) begin
      if (reset_edges == 0)
        resets++;
      armed = 1;
      started = '0;
      reset_edges++;
      release_edges = 0;
    end else begin
      if (done === 1'b1 && done_start === 1'b1) begin
        started[done_lane] = 1'b1;
        starts++;
      end
      reset_edges = 0;
      release_edges++;
    end
  end

  final
    $display("batch lane check: %0d resets, %0d batches started", resets, starts);

endmodule

bind dma_batch_control dma_batch_lane_check u_lane_check (
  .clk(clk),
  .rst_n(rst_n),
  .active(active),
  .child_request(child_request),
  .fetch_request(fetch_request),
  .record_request(record_request),
  .pick(pick),
  .pick_lane(pick_lane),
  .done(done),
  .done_lane(done_lane),
  .done_start(done_start)
);
