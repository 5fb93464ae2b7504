// ===========================================================================
// cells_case.sv : gated, divided and gated divided domains with SRAM
// ===========================================================================

module cells_case (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_request,
  input  logic        divided_gate_request,
  input  logic [7:0]  data,
  output logic [15:0] core_sum,
  output logic [15:0] gated_sum,
  output logic [15:0] divided_sum,
  output logic [15:0] divided_view,
  output logic [7:0]  small_word,
  output logic [15:0] large_word,
  output logic [7:0]  large_address
);

  logic       clk_gated;
  logic       clk_divided;
  logic       clk_divided_gated;
  logic       phase;
  logic [7:0] data_q;
  logic       gate_enable;
  logic [7:0] handoff_data;
  logic       handoff_enable;

  // Clock cells
  ckdiv2_x1 u_divider (.CK(clk), .RN(rst_n), .CKO(clk_divided), .PH(phase));

  icg_x1 u_gate (.CK(clk), .E(gate_enable), .SE(1'b0), .GCK(clk_gated));

  icg_x1 u_divided_gate (.CK(clk_divided), .E(handoff_enable), .SE(1'b0), .GCK(clk_divided_gated));

  // Core domain
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_q       <= '0;
      gate_enable  <= 1'b0;
      core_sum     <= '0;
      divided_view <= '0;
    end else begin
      data_q       <= data;
      gate_enable  <= gate_request;
      core_sum     <= core_sum + 16'(data_q);
      divided_view <= divided_sum ^ {large_address, small_word};
    end

  // Handoff into the divided domain, changed only while the phase is high
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      handoff_data   <= '0;
      handoff_enable <= 1'b0;
    end else if (phase) begin
      handoff_data   <= data_q;
      handoff_enable <= divided_gate_request;
    end

  // Gated core domain with a distributed RAM macro
  logic [3:0] small_write_address;
  logic       small_primed;
  logic       small_read_primed;
  logic [7:0] small_read_data;

  always_ff @(posedge clk_gated or negedge rst_n)
    if (!rst_n) begin
      gated_sum           <= '0;
      small_write_address <= '0;
      small_primed        <= 1'b0;
      small_read_primed   <= 1'b0;
    end else begin
      gated_sum           <= gated_sum + 16'(data_q);
      small_write_address <= small_write_address + 4'd1;
      if (&small_write_address)
        small_primed <= 1'b1;
      if (data_q[0])
        small_read_primed <= small_primed;
    end

  sram2p_16x8 u_small (
    .WCLK(clk_gated), .WE(1'b1), .WA(small_write_address), .WD(data_q),
    .RCLK(clk_gated), .RE(data_q[0]), .RA(small_write_address - 4'd1), .RD(small_read_data)
  );

  assign small_word = small_read_primed ? small_read_data : '0;

  // Divided domain
  always_ff @(posedge clk_divided or negedge rst_n)
    if (!rst_n)
      divided_sum <= '0;
    else
      divided_sum <= divided_sum + 16'(handoff_data);

  // Gated divided domain writes a block RAM macro read on the divided clock
  logic        large_primed;
  logic        large_read_primed;
  logic [15:0] large_read_data;

  always_ff @(posedge clk_divided_gated or negedge rst_n)
    if (!rst_n) begin
      large_address <= '0;
      large_primed  <= 1'b0;
    end else begin
      large_address <= large_address + 8'd1;
      if (&large_address)
        large_primed <= 1'b1;
    end

  always_ff @(posedge clk_divided or negedge rst_n)
    if (!rst_n)
      large_read_primed <= 1'b0;
    else if (handoff_data[1])
      large_read_primed <= large_primed;

  sram2p_256x16 u_large (
    .WCLK(clk_divided_gated), .WE(1'b1), .WA(large_address), .WD({divided_sum[7:0], handoff_data}),
    .RCLK(clk_divided), .RE(handoff_data[1]), .RA(large_address - 8'd2), .RD(large_read_data)
  );

  assign large_word = large_read_primed ? large_read_data : '0;

endmodule
