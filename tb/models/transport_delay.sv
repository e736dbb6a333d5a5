// ============================================================================
// transport_delay.sv : board trace or pad delay on a bus
// ============================================================================

`timescale 1ps/1ps

module transport_delay #(
  parameter int WIDTH = 1
) (
  input  int               delay_ps,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every change is passed on delay_ps later, however close the next one
  // follows, because the delay can be longer than a clock phase.
  logic [WIDTH-1:0] values [$];
  realtime          due [$];
  event             changed;

  always @(d) begin
    values.push_back(d);
    due.push_back($realtime + delay_ps);
    -> changed;
  end

  initial begin
    q = d;
    forever begin
      if (due.size() == 0) @(changed);
      if (due[0] > $realtime) #(due[0] - $realtime);
      q = values.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
