`timescale 1ns / 1ps

module scan_shift_tb;
  `include "checks_ports.svh"

  wulfenite_l1d dut (.*);

  localparam int MAX_CHAINS = 8;

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int chain_count;
  int lengths [MAX_CHAINS];
  int inversions [MAX_CHAINS];
  bit sent [MAX_CHAINS][$];
  int checked [MAX_CHAINS];
  int mismatches;
  int longest;
  logic [31:0] lfsr [MAX_CHAINS];

  initial begin
    idle_inputs();
    scan_en = 1'b1;

    // chain lengths and overall inversion, as traced in the netlist
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count < 1 || chain_count > MAX_CHAINS) begin
      $fatal(1, "no valid +chain_count");
    end
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain_inversion_%0d=%%d", chain), inversions[chain])
          || lengths[chain] < 1) begin
        $fatal(1, "no valid length or inversion for chain %0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      lfsr[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
      checked[chain] = 0;
    end

    // Every chain is first filled and then flushed with a pattern that has
    // both values and both transitions at every flop, and every bit that
    // comes out is compared.
    mismatches = 0;
    for (int cycle = 0; cycle < 2 * longest + 32; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        int shifted;
        bit next;
        shifted = sent[chain].size();
        if (shifted >= lengths[chain]) begin
          logic expected;
          expected = sent[chain][shifted - lengths[chain]] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("chain %0d: bit %0d came out as %b, %b expected", chain, shifted - lengths[chain],
                       scan_out[chain], expected);
            end
          end
          checked[chain]++;
        end
        next = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (next ? 32'h8020_0003 : 32'h0);
        sent[chain].push_back(next);
        scan_in[chain] = next;
      end
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], checked[chain]);
      if (checked[chain] < lengths[chain]) begin
        mismatches++;
        $display("chain %0d: fewer bits compared than it has flops", chain);
      end
    end
    $display("FIGURE scan_shift_mismatches %0d", mismatches);
    if (mismatches > 0) begin
      $fatal(1, "scan shift: %0d mismatches", mismatches);
    end
    $display("PASS scan_shift: %0d chains shifted, every bit as expected", chain_count);
    $finish;
  end
endmodule
