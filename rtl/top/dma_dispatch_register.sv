// Dispatch bus register in the strip, between the front end at the west edge and the four engines.
// Each beat reaches the engines one cycle after the front end sends it, in the same order and with
// the same valids, so the front end's slot credits are unchanged.
module dma_dispatch_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   in_valid,
  input  logic         in_beat,
  input  logic [255:0] in_data,
  output logic [3:0]   out_valid,
  output logic         out_beat,
  output logic [255:0] out_data
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  dma_clock_gate u_beat_gate (
    .clk(clk),
    .enable(|in_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_beat <= in_beat;
    out_data <= in_data;
  end

endmodule
