module fill_buffer_invariants #(
  parameter int LINE_BUFFERS = 4
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    fill_valid [LINE_BUFFERS],
  input logic                    fill_waited [LINE_BUFFERS],
  input logic                    fill_written [LINE_BUFFERS],
  input logic [1:0]              fill_age [LINE_BUFFERS],
  input logic [LINE_BUFFERS-1:0] fill_done,
  input logic [LINE_BUFFERS-1:0] fill_waiter,
  input logic [3:0]              wake_buffer
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // A valid fill buffer has its waiter flag set. Line writes take one slot each and a buffer finishes three
  // cycles after its own, so the ages of written buffers differ and at most one buffer finishes in a cycle.
  // That buffer has a waiter and is the one woken.
  always_comb begin
    if (reset_seen) begin
      for (int index = 0; index < LINE_BUFFERS; index++) begin
        assert (!fill_valid[index] || fill_waited[index]);
        assert (!fill_valid[index] || fill_written[index] || fill_age[index] == 2'd0);
        assert (!fill_done[index] || (fill_waiter[index] && wake_buffer == 4'(index)));
        for (int other = index + 1; other < LINE_BUFFERS; other++) begin
          assert (!fill_valid[index] || !fill_valid[other] || !fill_written[index] || !fill_written[other] ||
                  fill_age[index] != fill_age[other]);
        end
      end
      one_done: assert ((fill_done & (fill_done - 1'b1)) == '0);
    end
  end

endmodule

bind l1d_miss_unit fill_buffer_invariants #(.LINE_BUFFERS(LINE_BUFFERS)) invariants (.*);
