// ===========================================================================
// sdram_arbiter.sv : refresh-first round-robin burst arbiter
// ===========================================================================

module sdram_arbiter #(
  parameter int CLIENTS = 5
) (
  input  logic               clk_sys,
  input  logic               sys_rst_n,

  input  logic               decide,
  input  logic               refresh_due,
  input  logic [CLIENTS-1:0] request,

  output logic               take_refresh,
  output logic               take_client,
  output logic [CLIENTS-1:0] winner
);

  // The priority start is kept as a mask of the clients at or above it
  // rather than as an index. An index compare and the decode of the pick
  // put about ten levels between the requests and the grant registers.
  logic [CLIENTS-1:0] above;
  logic [CLIENTS-1:0] masked;
  logic [CLIENTS-1:0] first_masked;
  logic [CLIENTS-1:0] first_any;
  logic [CLIENTS-1:0] choice;
  logic [CLIENTS-1:0] pick;
  logic               picked;
  logic [CLIENTS-1:0] above_next;
  logic               seen_masked;
  logic               seen_any;
  logic               passed;

  assign masked = request & above;

  // Lowest requester at or above the start, else lowest overall
  always_comb begin
    seen_masked = 1'b0;
    seen_any    = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      first_masked[i] = masked[i] && !seen_masked;
      first_any[i]    = request[i] && !seen_any;
      seen_masked     = seen_masked || masked[i];
      seen_any        = seen_any || request[i];
    end
    choice = seen_masked ? first_masked : first_any;
  end

  // The pick is registered, so only a flop and a gate lie between it and
  // the grant registers. It lags the requests by a cycle, which only delays
  // a request that has just risen. A granted request falls in the cycle
  // after TAKE and the start moves only with a grant, both at least seven
  // cycles ahead of the next decision, so the pick never names a request
  // that has gone or uses an old start.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pick   <= '0;
      picked <= 1'b0;
    end else begin
      pick   <= choice;
      picked <= |request;
    end
  end

  assign take_refresh = decide && refresh_due;
  assign take_client  = decide && !refresh_due && picked;
  assign winner       = take_client ? pick : '0;

  // Rotate priority past the client just served
  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      above_next[i] = passed;
      passed        = passed || pick[i];
    end
    if (pick[CLIENTS-1]) above_next = '1;
  end

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      above <= '1;
    end else if (take_client) begin
      above <= above_next;
    end
  end

endmodule
