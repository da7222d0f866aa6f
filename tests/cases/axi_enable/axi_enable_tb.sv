`timescale 1ns / 1ps

module axi_enable_tb;
  `include "checks_ports.svh"

  wulfenite_l1d dut (.*);

  localparam int HALF_PERIOD = 5;

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  // The enable toggles every cycle, as the SoC drives it. With +hold it stays
  // high for a second cycle twice: in reset, where the check must stay quiet,
  // and once out of reset, where it must fail at exactly the edge printed.
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;
  localparam int RESET_HOLD = 3;
  localparam int RUN_HOLD = RESET_CYCLES + 16;
  bit hold;
  int holds;

  initial begin
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    hold = $test$plusargs("hold");
    holds = 0;

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (hold && clk_axi_en && (cycle == RESET_HOLD || cycle == RUN_HOLD)) begin
        holds++;
        if (rst_n) begin
          $display("expected failure at %0t", $time + HALF_PERIOD);
        end
      end else begin
        clk_axi_en = ~clk_axi_en;
      end
      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
      end
    end

    if (hold && holds != 2) begin
      $fatal(1, "the enable was held high %0d times, not twice", holds);
    end
    $display("enable %s for %0d cycles after %0d cycles of reset", hold ? "held high twice" : "toggled",
             RUN_CYCLES, RESET_CYCLES);
    $finish;
  end
endmodule
