// Main-domain reset: synchronizer, staging to the partitions, port gating and mesh drain.
// The synchronized reset passes a first stage, five middle stages and a last stage flop for each
// partition. The ports close two edges after the first stage asserts and reopen one edge after every
// stage has released, so a descriptor taken just before they close still gets its response before the
// partitions enter reset. For MESH_DRAIN_CYCLES cycles after the release the engines may not issue
// reads, while completions of reads from before the reset are accepted and dropped.
module dma_reset_control
  import dma_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       frontend_rst_n,
  output logic [3:0] engine_rst_n,
  output logic       top_rst_n,
  output logic       ports_open,
  output logic       drain_active,
  output logic       issue_enable
);

  localparam int DRAIN_WIDTH = $clog2(MESH_DRAIN_CYCLES) + 1;

  logic                   reset_sync_n;
  logic                   reset_first_n;
  logic [4:0]             reset_middle_n;
  logic [DRAIN_WIDTH-1:0] drain_count;

  dma_sync2 u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_sync_n)
  );

  // Reset stages, the last one placed beside its partition
  always_ff @(posedge clk) begin
    reset_first_n <= reset_sync_n;
    reset_middle_n <= {reset_middle_n[3:0], reset_first_n};
    frontend_rst_n <= reset_middle_n[4];
    engine_rst_n <= {4{reset_middle_n[4]}};
    top_rst_n <= reset_middle_n[4];
  end

  // Port gating
  // A pulse of a few edges can leave the first stage before it reaches the last, so every stage must
  // read released before the ports open.
  always_ff @(posedge clk) begin
    ports_open <= reset_first_n & (&reset_middle_n) & top_rst_n;
  end

  // Mesh drain
  assign drain_active = (drain_count != DRAIN_WIDTH'(MESH_DRAIN_CYCLES));

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      drain_count <= '0;
    end else if (drain_active) begin
      drain_count <= drain_count + DRAIN_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    issue_enable <= top_rst_n & ~drain_active;
  end

endmodule
