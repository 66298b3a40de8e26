// Register for the front end's copy of the read-completion broadcast, halfway along the strip.
// Internal beats reach the front end's staging one cycle after the broadcast, with their last and
// fault flags, and the data is taken only in the cycles that carry a staging beat.
module dma_staging_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_fault,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_fault,
  output logic [511:0] out_data
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  dma_clock_gate u_beat_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_last <= in_last;
    out_fault <= in_fault;
    out_data <= in_data;
  end

endmodule
