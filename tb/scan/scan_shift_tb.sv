// Shift test of a level's netlist, one pattern through every scan chain at once
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_setup::*;

  // Each chain is flushed with zeros, then takes a walking one and a random
  // word as long as the longest chain, and is unloaded with zeros
  localparam int FLUSH = MAX_LENGTH;
  localparam int WALK = 32;
  localparam int RANDOM_START = FLUSH + WALK;
  localparam int CYCLES = RANDOM_START + 2 * MAX_LENGTH + 8;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Stimulus
  // Outputs are sampled and inputs changed at the falling edge, so the
  // pattern bit sent in cycle t leaves a chain of n flops in cycle t + n.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == FLUSH) begin
          scan_in[chain] = 1'b1;
        end else if (cycle >= RANDOM_START && cycle < RANDOM_START + MAX_LENGTH) begin
          lfsr[chain] = lfsr_step(lfsr[chain]);
          scan_in[chain] = lfsr[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      sent[cycle] = scan_in;
    end
    check();
  end

  // Check
  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int unknown = 0;
      int first_bad = -1;
      int arrival = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        logic observed;
        expected = sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
        observed = seen[cycle][chain];
        if ($isunknown(observed)) begin
          unknown++;
        end else if (observed !== expected) begin
          mismatches++;
        end
        if (observed !== expected && first_bad < 0) begin
          first_bad = cycle;
        end
      end
      for (int cycle = FLUSH; cycle < CYCLES && arrival < 0; cycle++) begin
        if (seen[cycle][chain] === !INVERTED[chain]) begin
          arrival = cycle - FLUSH;
        end
      end
      $display("chain %0d: length %0d, inverted %0d, walking one after %0d, %0d mismatches, %0d unknown, first bad cycle %0d",
               CHAIN_INDEX[chain], LENGTH[chain], INVERTED[chain], arrival, mismatches, unknown, first_bad);
      if (mismatches != 0 || unknown != 0 || arrival != LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  endtask

endmodule
