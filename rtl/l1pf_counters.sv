module l1pf_counters
  import l1pf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [NUM_COUNTERS-1:0] events,

  input  logic                    snapshot_load,
  input  logic [3:0]              snapshot_index,
  output logic [COUNTER_BITS-1:0] snapshot_data
);

  logic [NUM_COUNTERS-1:0] event_q;
  logic [COUNTER_BITS-1:0] count [NUM_COUNTERS];
  logic [COUNTER_BITS-1:0] selected;

  // events are registered before the adders
  always_ff @(posedge clk) begin
    if (reset)
      event_q <= '0;
    else
      event_q <= events;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (reset)
        count[n] <= '0;
      else if (event_q[n])
        count[n] <= count[n] + 1'b1;
    end
  end

  // snapshot of the counter asked for
  always_comb begin
    selected = '0;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (snapshot_index == 4'(n))
        selected = count[n];
    end
  end

  // The handshake qualifies this register, so it has no reset, and a core
  // reset cannot clear it while the APB side reads it.
  always_ff @(posedge clk) begin
    if (snapshot_load)
      snapshot_data <= selected;
  end

endmodule
