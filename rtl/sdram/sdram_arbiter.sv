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

  localparam int INDEX_BITS = $clog2(CLIENTS);

  logic [INDEX_BITS-1:0] first;
  logic [INDEX_BITS-1:0] pick;
  logic                  found;

  // Lowest requester at or above first, else lowest overall
  always_comb begin
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (!found && request[i] && INDEX_BITS'(i) >= first) begin
        pick  = INDEX_BITS'(i);
        found = 1'b1;
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      if (!found && request[i]) begin
        pick  = INDEX_BITS'(i);
        found = 1'b1;
      end
    end
  end

  assign take_refresh = decide && refresh_due;
  assign take_client  = decide && !refresh_due && found;

  always_comb begin
    winner = '0;
    if (take_client) winner[pick] = 1'b1;
  end

  // Rotate priority past the client just served
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      first <= '0;
    end else if (take_client) begin
      first <= (pick == INDEX_BITS'(CLIENTS - 1)) ? '0 : pick + 1'b1;
    end
  end

endmodule
