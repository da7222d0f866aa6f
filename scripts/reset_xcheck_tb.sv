`timescale 1ns / 1ps

module reset_xcheck_tb;
  `include "checks_ports.svh"

  wulfenite_l1d dut (.*);

  // core clock, whose period does not matter without delays
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // control outputs: readies, valids, response status, wake-up, AXI responses
  localparam int CONTROLS = 18;
  logic [CONTROLS-1:0] controls;
  assign controls = {lsu_req_ready, lsu_resp_valid, lsu_resp_status, lsu_resp_forward, lsu_wake_valid,
                     l2_miss_valid, l2_fill_ready, l2_evict_valid,
                     axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};
  localparam string NAMES [CONTROLS] = '{
    "lsu_req_ready", "lsu_resp_valid", "lsu_resp_status[1]", "lsu_resp_status[0]", "lsu_resp_forward",
    "lsu_wake_valid",
    "l2_miss_valid", "l2_fill_ready", "l2_evict_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]", "axi_arready", "axi_rvalid",
    "axi_rresp[1]", "axi_rresp[0]"};

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  int run_cycles;
  int unknown_cycles;
  int checked_cycles;
  logic [CONTROLS-1:0] seen_unknown;
  int ready_cycle;

  // Every register starts unknown. Both resets are held low for eight core
  // cycles (four edges of the divided clock) with the clock running and
  // clk_axi_en toggling, and after four cycles of reset no control output
  // may be unknown.
  initial begin
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end
    unknown_cycles = 0;
    checked_cycles = 0;
    seen_unknown = '0;
    ready_cycle = -1;

    for (int cycle = 0; cycle < RESET_CYCLES + run_cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) begin
        logic [CONTROLS-1:0] unknown;
        for (int index = 0; index < CONTROLS; index++) begin
          unknown[index] = $isunknown(controls[index]);
        end
        if (unknown != '0) begin
          unknown_cycles++;
          if (unknown_cycles <= 10) begin
            for (int index = 0; index < CONTROLS; index++) begin
              if (unknown[CONTROLS - 1 - index]) begin
                $display("cycle %0d: %s is unknown", cycle, NAMES[index]);
              end
            end
          end
        end
        seen_unknown |= unknown;
        checked_cycles++;
      end
      if (cycle >= RESET_CYCLES && ready_cycle < 0 && lsu_req_ready === 1'b1) begin
        ready_cycle = cycle - RESET_CYCLES;
      end
      clk_axi_en = ~clk_axi_en;
      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (seen_unknown[CONTROLS - 1 - index]) begin
        $display("unknown after reset: %s", NAMES[index]);
      end
    end
    $display("lsu_req_ready rose %0d cycles after reset", ready_cycle);
    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    if (checked_cycles == 0 || unknown_cycles > 0) begin
      $fatal(1, "reset: control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    end
    $display("PASS reset_xcheck: no control output unknown in %0d cycles after four cycles of reset", checked_cycles);
    $finish;
  end
endmodule
