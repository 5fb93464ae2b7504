// ===========================================================================
// sram2p_tb.sv : SRAM model testbench against a reference array
// ===========================================================================

module sram2p_check #(
  parameter int WORDS      = 16,
  parameter int BITS       = 8,
  parameter bit GATED_WCLK = 1'b0,
  parameter int SEED       = 1
) (
  input  logic clk,
  input  logic start,
  output logic done,
  output int   mismatches,
  output int   expected_errors
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    we = 1'b0;
  logic                    re = 1'b0;
  logic [ADDRESS_BITS-1:0] wa = '0;
  logic [ADDRESS_BITS-1:0] ra = '0;
  logic [BITS-1:0]         wd = '0;
  logic [BITS-1:0]         rd;
  logic                    write_clock;

  // Write clock, optionally a delta late through a clock gate
  if (GATED_WCLK) begin : gate
    icg_x1 u_gate (.CK(clk), .E(1'b1), .SE(1'b0), .GCK(write_clock));
  end else begin : direct
    assign write_clock = clk;
  end

  // Macro under test
  if (WORDS == 16 && BITS == 8) begin : m16x8
    sram2p_16x8 u_sram (.WCLK(write_clock), .WE(we), .WA(wa), .WD(wd),
                        .RCLK(clk), .RE(re), .RA(ra), .RD(rd));
  end else if (WORDS == 40 && BITS == 12) begin : m40x12
    sram2p_40x12 u_sram (.WCLK(write_clock), .WE(we), .WA(wa), .WD(wd),
                         .RCLK(clk), .RE(re), .RA(ra), .RD(rd));
  end else if (WORDS == 256 && BITS == 16) begin : m256x16
    sram2p_256x16 u_sram (.WCLK(write_clock), .WE(we), .WA(wa), .WD(wd),
                          .RCLK(clk), .RE(re), .RA(ra), .RD(rd));
  end

  // Reference
  logic [BITS-1:0] reference [WORDS];
  bit              written   [WORDS];
  logic [BITS-1:0] expected;
  bit              expected_known = 1'b0;
  bit              expected_x     = 1'b0;
  int unsigned     seed           = SEED;

  function automatic int unsigned random_value();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  task automatic compare(input string what);
    @(negedge clk);
    if (expected_x) begin
`ifndef VERILATOR
      if (!$isunknown(rd)) begin
        mismatches++;
        $display("MISMATCH %m %s: RD %h, expected unknown", what, rd);
      end
`endif
    end else if (expected_known && rd !== expected) begin
      mismatches++;
      $display("MISMATCH %m %s: RD %h, expected %h", what, rd, expected);
    end
  endtask

  task automatic cycle(input bit write, input int write_address, input logic [BITS-1:0] data,
                       input bit read, input int read_address, input string what);
    we = write;
    wa = ADDRESS_BITS'(write_address);
    wd = data;
    re = read;
    ra = ADDRESS_BITS'(read_address);
    @(posedge clk);
    if (read) begin
      expected       = reference[read_address];
      expected_known = written[read_address];
      expected_x     = write && write_address == read_address;
    end
    if (write) begin
      reference[write_address] = data;
      written[write_address]   = 1'b1;
    end
    compare(what);
    we = 1'b0;
    re = 1'b0;
  endtask

  initial begin
    int write_address;
    int read_address;
    done            = 1'b0;
    mismatches      = 0;
    expected_errors = 0;
    wait (start);
    @(negedge clk);

    // One-cycle read and hold
    cycle(1'b1, 3, BITS'(8'h5a), 1'b0, 0, "write");
    cycle(1'b0, 0, '0, 1'b1, 3, "read");
    cycle(1'b1, 4, BITS'(8'h11), 1'b0, 0, "hold after read");
    cycle(1'b0, 0, '0, 1'b0, 0, "hold");

    // Random traffic, no collision
    repeat (2000) begin
      write_address = random_value() % WORDS;
      read_address  = random_value() % WORDS;
      if (read_address == write_address)
        read_address = (read_address + 1) % WORDS;
      cycle(random_value() % 3 != 0, write_address, BITS'(random_value()),
            random_value() % 2 == 0, read_address, "random");
    end

    // Same-edge read of the written word
    cycle(1'b1, 5, BITS'(8'h33), 1'b1, 5, "collision");
    expected_errors++;
    cycle(1'b0, 0, '0, 1'b0, 0, "collision held");
    cycle(1'b0, 0, '0, 1'b1, 5, "read after collision");

    // Beyond the last word
    if (WORDS != 1 << ADDRESS_BITS) begin
      we = 1'b1;
      wa = ADDRESS_BITS'(WORDS);
      @(posedge clk);
      @(negedge clk);
      we = 1'b0;
      expected_errors++;
      re = 1'b1;
      ra = ADDRESS_BITS'(WORDS + 1);
      expected_x = 1'b1;
      @(posedge clk);
      compare("read beyond the last word");
      re = 1'b0;
      expected_errors++;
    end

    done = 1'b1;
  end

endmodule

module sram2p_tb;
  import cells_pkg::*;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic [3:0] done;
  int mismatches [4];
  int expected_errors [4];

  always #5 clk = ~clk;

  sram2p_check #(.WORDS(16),  .BITS(8),  .SEED(1))
    check_16x8 (.clk, .start, .done(done[0]), .mismatches(mismatches[0]),
                .expected_errors(expected_errors[0]));
  sram2p_check #(.WORDS(40),  .BITS(12), .SEED(2))
    check_40x12 (.clk, .start, .done(done[1]), .mismatches(mismatches[1]),
                 .expected_errors(expected_errors[1]));
  sram2p_check #(.WORDS(256), .BITS(16), .SEED(3))
    check_256x16 (.clk, .start, .done(done[2]), .mismatches(mismatches[2]),
                  .expected_errors(expected_errors[2]));
  sram2p_check #(.WORDS(40),  .BITS(12), .GATED_WCLK(1'b1), .SEED(4))
    check_gated (.clk, .start, .done(done[3]), .mismatches(mismatches[3]),
                 .expected_errors(expected_errors[3]));

  initial begin
    int total_mismatches;
    int total_expected;
    #2 start = 1'b1;
    wait (&done);
    total_mismatches = 0;
    total_expected   = 0;
    for (int i = 0; i < 4; i++) begin
      total_mismatches += mismatches[i];
      total_expected   += expected_errors[i];
    end
    $display("sram2p_tb: %0d mismatches, %0d model errors reported, %0d expected",
             total_mismatches, sram_errors, total_expected);
    if (total_mismatches != 0 || sram_errors != total_expected)
      $fatal(1, "sram2p_tb: FAIL");
    $display("sram2p_tb: PASS");
    $finish;
  end

endmodule
