`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // bits shifted beyond each chain's length; the first of them carry a walking one, the rest are random
  localparam int margin = 64;
  localparam int reports = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "dtlb_idle_inputs.svh"

  // both clocks at the shift mode's 100 MHz, ring_clk a quarter period behind
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  dtlb dut (.*);

  // every flip-flop's output in chain order
  wire [flop_count-1:0] flop_state;
  `include "probes.svh"

  int unsigned seed = 1;
  bit patterns [chain_count][];
  int output_misses [chain_count];
  int flop_misses [chain_count];
  bit finished [chain_count];

  // a bit driven before rising edge k leaves scan_out after edge k + length, and sits in flip-flop i after edge
  // k + i + 1, each inverted once for every inverting flip-flop it has passed
  task automatic shift(input int chain);
    int length = chain_length[chain];
    int first = chain_offset[chain];
    bit inverted = flop_inverted[first + length - 1];
    for (int k = 0; k < patterns[chain].size(); k++) begin
      if (chain_ring[chain]) @(negedge ring_clk);
      else @(negedge clk);
      if (k >= length && scan_out[chain] !== (patterns[chain][k - length] ^ inverted)) begin
        if (output_misses[chain] < reports)
          $display("chain %0d: bit %0d left scan_out as %b, expected %b", chain, k - length, scan_out[chain],
                   patterns[chain][k - length] ^ inverted);
        output_misses[chain]++;
      end
      if (k >= length && k < length + margin) begin
        for (int i = 0; i < length; i++) begin
          if (flop_state[first + i] !== (patterns[chain][k - 1 - i] ^ flop_inverted[first + i])) begin
            if (flop_misses[chain] < reports)
              $display("chain %0d: flip-flop %0d holds %b after %0d shifts, expected %b", chain, i,
                       flop_state[first + i], k, patterns[chain][k - 1 - i] ^ flop_inverted[first + i]);
            flop_misses[chain]++;
          end
        end
      end
      scan_in[chain] = patterns[chain][k];
    end
    finished[chain] = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // the pattern is length + margin bits, followed by length bits that push it out
    for (int chain = 0; chain < chain_count; chain++) begin
      patterns[chain] = new[2 * chain_length[chain] + margin];
      for (int k = 0; k < patterns[chain].size(); k++) begin
        patterns[chain][k] = k < margin ? k % 8 == chain : 1'($urandom);
      end
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;
    report();
    $finish;
  end

  task automatic report();
    int misses = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("chain %0d: %s, %0d flip-flops, %0s, %0d bits out, %0d output misses, %0d flip-flop misses",
               chain, chain_ring[chain] ? "ring_clk" : "clk", chain_length[chain],
               flop_inverted[chain_offset[chain] + chain_length[chain] - 1] ? "inverting" : "not inverting",
               patterns[chain].size() - chain_length[chain], output_misses[chain], flop_misses[chain]);
      misses += output_misses[chain] + flop_misses[chain] + !finished[chain];
    end
    if (misses == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d misses", misses);
  endtask

  // the longest chain shifts in about 50 us
  initial begin
    #200us;
    report();
    $fatal(1, "SCAN FAIL: time-out");
  end

endmodule
