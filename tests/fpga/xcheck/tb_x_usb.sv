// ===========================================================================
// tb_x_usb.sv : FIFO bridge and host requests, four-state
// ===========================================================================

`timescale 1ps / 1ps

module tb_x_usb (
    input  logic       clkout,
    inout  wire  [7:0] d,
    input  logic       fpga_drives,
    output logic       rxf_n,
    output logic       txe_n,
    input  logic       rd_n,
    input  logic       wr_n,
    input  logic       oe_n
);

    localparam int QUEUE = 256;

    // -----------------------------------------------------------------------
    // Bridge chip
    // -----------------------------------------------------------------------

    logic [7:0] to_fpga   [QUEUE];
    logic [7:0] from_fpga [QUEUE];
    int         to_head    = 0;
    int         to_tail    = 0;
    int         from_count = 0;
    logic [7:0] head       = 8'hA3;
    logic       oe_n_before = 1'b1;
    bit         checking   = 1'b0;
    int         errors     = 0;
    int         bytes_in   = 0;

    initial begin
        rxf_n = 1'b1;
        txe_n = 1'b1;
    end

    assign d = oe_n === 1'b0 ? head : 8'bz;

    task automatic fail(input string message);
        errors++;
        if (errors <= 5)
            $display("ERROR: %0t ps: usb: %0s", $time, message);
    endtask

    always @(posedge clkout) begin
        if (checking && fpga_drives === 1'b1 && oe_n === 1'b0)
            fail("the FPGA drives D while OE# is low");
        if (checking && rd_n === 1'b0 && oe_n_before !== 1'b0)
            fail("RD# low without OE# low in the cycle before");
        if (checking && wr_n === 1'b0 && fpga_drives !== 1'b1)
            fail("WR# low while D is not driven");

        if (rd_n === 1'b0 && rxf_n === 1'b0 && to_head != to_tail) begin
            to_head = (to_head + 1) % QUEUE;
            bytes_in++;
        end
        if (wr_n === 1'b0 && txe_n === 1'b0) begin
            from_fpga[from_count % QUEUE] = d;
            from_count++;
        end
        oe_n_before = oe_n;

        head  <= to_head != to_tail ? to_fpga[to_head] : 8'hA3;
        rxf_n <= to_head == to_tail;
        txe_n <= !checking;
    end

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------

    localparam logic [7:0] CMD_READ  = 8'h01;
    localparam logic [7:0] CMD_WRITE = 8'h02;

    logic [7:0] next_tag  = 8'h40;
    int         from_read = 0;

    function automatic void put(input logic [7:0] value);
        to_fpga[to_tail] = value;
        to_tail = (to_tail + 1) % QUEUE;
    endfunction

    // Next response byte, or 8'hxx after 4,096 cycles without one. Every
    // access is answered within 1,024 usb cycles of being taken.
    task automatic take(output logic [7:0] value);
        int waited;

        waited = 0;
        while (from_read == from_count && waited < 4096) begin
            @(posedge clkout);
            waited++;
        end
        if (from_read == from_count) begin
            value = 8'hxx;
            return;
        end
        value = from_fpga[from_read % QUEUE];
        from_read++;
    endtask

    // Sends one request and waits for its response. The status is 8'hFF
    // when no well-formed response came.
    task automatic access(input logic [7:0] cmd, input logic [15:0] address, input logic [31:0] value,
                          output logic [7:0] status, output logic [31:0] data);
        logic [7:0] tag, field, length;

        tag      = next_tag;
        next_tag = next_tag + 8'd1;
        put(8'hA5);
        put(cmd);
        put(tag);
        put(cmd == CMD_WRITE ? 8'd6 : 8'd2);
        put(address[7:0]);
        put(address[15:8]);
        if (cmd == CMD_WRITE)
            for (int i = 0; i < 4; i++)
                put(value[8*i +: 8]);

        status = 8'hFF;
        data   = 'x;
        take(field);
        if (field !== 8'h5A) begin
            fail($sformatf("response to tag 0x%02x starts with 0x%02x", tag, field));
            return;
        end
        take(field);
        if (field !== cmd)
            fail($sformatf("response command 0x%02x to command 0x%02x", field, cmd));
        take(field);
        if (field !== tag)
            fail($sformatf("response tag 0x%02x to tag 0x%02x", field, tag));
        take(status);
        take(length);
        if (length === 8'd4) begin
            for (int i = 0; i < 4; i++) begin
                take(field);
                data[8*i +: 8] = field;
            end
        end else if (length !== 8'd0) begin
            fail($sformatf("response length 0x%02x to tag 0x%02x", length, tag));
            status = 8'hFF;
        end
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] value);
        logic [7:0]  status;
        logic [31:0] unused;

        access(CMD_WRITE, address, value, status, unused);
        if (status !== 8'h00)
            fail($sformatf("write of 0x%08x to 0x%04x: status 0x%02x", value, address, status));
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] value);
        logic [7:0] status;

        access(CMD_READ, address, '0, status, value);
        if (status !== 8'h00)
            fail($sformatf("read of 0x%04x: status 0x%02x", address, status));
    endtask

    task automatic check(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;

        read(address, value);
        if (value !== expected)
            fail($sformatf("%0s (0x%04x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
        else
            $display("usb: %0s reads 0x%08x", name, value);
    endtask

endmodule
