// ===========================================================================
// tb_usb_host.sv : synchronous FIFO bridge and host protocol
// ===========================================================================

`timescale 1ps / 1ps

module tb_usb_host (
    output logic       clkout,
    output logic [7:0] d_in,
    input  logic [7:0] d_out,
    input  logic       d_oe,
    output logic       rxf_n,
    output logic       txe_n,
    input  logic       rd_n,
    input  logic       wr_n,
    input  logic       oe_n
);

    import "DPI-C" function void tb_fail(input longint unsigned time_ps, input string message);
    import "DPI-C" function void tb_readback_open(input string path);
    import "DPI-C" function void tb_readback_word(input int unsigned word);

    // -----------------------------------------------------------------------
    // Status codes and commands
    // -----------------------------------------------------------------------

    localparam byte unsigned OK            = 8'h00;
    localparam byte unsigned TIMEOUT       = 8'h01;
    localparam byte unsigned IN_RESET      = 8'h02;
    localparam byte unsigned BAD_COMMAND   = 8'h03;
    localparam byte unsigned BAD_ADDRESS   = 8'h04;
    localparam byte unsigned NOT_SUPPORTED = 8'h05;
    localparam byte unsigned BUSY          = 8'h06;
    localparam byte unsigned NO_RESPONSE   = 8'hFF;

    localparam byte unsigned CMD_READ   = 8'h01;
    localparam byte unsigned CMD_WRITE  = 8'h02;
    localparam byte unsigned CMD_BLOCK  = 8'h03;
    localparam byte unsigned CMD_STATUS = 8'h04;

    tb_clock #(.PERIOD_PS(16667)) u_clock (.clk(clkout));

    // -----------------------------------------------------------------------
    // Bridge chip
    // -----------------------------------------------------------------------

    byte unsigned to_fpga[$];
    byte unsigned from_fpga[$];
    int           stall_rx = 0;    // percent of cycles with RXF# high
    int           stall_tx = 0;    // percent of cycles with TXE# high
    int           tx_room  = 64;
    byte unsigned head     = 8'h00;
    bit           lenient  = 1'b0;    // skip cut responses after a usb reset
    bit           checking = 1'b0;    // pin checks, from the end of power-on
    logic         oe_n_before = 1'b1;
    longint       bytes_in  = 0;
    longint       bytes_out = 0;

    // In link mode the scenario fills to_fpga from the socket client and
    // takes the bytes that the FPGA writes, with their times, back to it.
    // Only the client judges them.
    bit           link_on   = 1'b0;
    longint       from_fpga_ps[$];

    initial begin
        rxf_n = 1'b1;
        txe_n = 1'b1;
    end

    assign d_in = !oe_n ? head : d_oe ? d_out : 8'h5C;

    always @(posedge clkout) begin
        if (checking && d_oe && !oe_n)
            tb_fail(longint'($time), "usb: the FPGA drives D while OE# is low");
        if (checking && !rd_n && oe_n_before)
            tb_fail(longint'($time), "usb: RD# low without OE# low in the cycle before");
        if (checking && !wr_n && !d_oe)
            tb_fail(longint'($time), "usb: WR# low while D is not driven");

        if (!rd_n && !rxf_n && to_fpga.size() != 0) begin
            void'(to_fpga.pop_front());
            bytes_in++;
        end
        if (!wr_n && !txe_n) begin
            from_fpga.push_back(d_out);
            bytes_out++;
            if (link_on)
                from_fpga_ps.push_back(longint'($time));
            else
                parse();
        end
        oe_n_before = oe_n;

        head  <= to_fpga.size() != 0 ? to_fpga[0] : 8'hA3;
        rxf_n <= to_fpga.size() == 0 || int'($urandom_range(99)) < stall_rx;
        txe_n <= from_fpga.size() >= tx_room || int'($urandom_range(99)) < stall_tx;
    end

    // -----------------------------------------------------------------------
    // Responses
    // -----------------------------------------------------------------------

    typedef struct {
        byte unsigned cmd;
        byte unsigned tag;
        byte unsigned status;
        int           length;
        logic [31:0]  value;
        int           count;      // block read: word count field
        byte unsigned trailer;    // block read: end code, NO_RESPONSE without one
        int           bytes;      // block read: bytes of the whole response
    } response_t;

    typedef struct {
        byte unsigned cmd;
        byte unsigned tag;
        bit           may_be_lost;
        int           count;
    } request_t;

    request_t     sent[$];
    response_t    done[byte unsigned];
    byte unsigned next_tag = 8'h10;
    int           responses = 0;

    // Block read in progress. Its words leave the byte queue as they
    // arrive, because a response can be far longer than the bridge buffer.
    bit           block_open = 1'b0;
    response_t    block_response;
    int           block_left = 0;
    logic [31:0]  block_words[$];
    int           block_bytes = 0;

    // +readback_file=<path> keeps the data words of every block read
    // response, as the bytes came over the bridge
    bit           readback_on = 1'b0;

    initial begin
        string path;

        if ($value$plusargs("readback_file=%s", path)) begin
            tb_readback_open(path);
            readback_on = 1'b1;
        end
    end

    // Whole responses leave the byte queue in order
    task automatic parse();
        response_t response;
        int        length;

        forever begin
            if (block_open) begin
                block_take();
                if (block_open)
                    return;
            end
            while (from_fpga.size() != 0 && from_fpga[0] != 8'h5A) begin
                if (!lenient)
                    tb_fail(longint'($time), $sformatf("usb: response byte 0x%02x where the sync byte was expected",
                                                       from_fpga[0]));
                void'(from_fpga.pop_front());
            end
            if (from_fpga.size() < 5)
                return;
            if (!lenient || (from_fpga[1] inside {[1:4]} && from_fpga[3] <= 8'h06 &&
                             (from_fpga[1] == CMD_BLOCK || from_fpga[4] inside {0, 4}))) begin
                if (from_fpga[1] != CMD_BLOCK)
                    break;
                if (from_fpga.size() < 6)
                    return;
                block_start();
                continue;
            end
            void'(from_fpga.pop_front());
        end
        length = int'(from_fpga[4]);
        if (from_fpga.size() < 5 + length)
            return;
        response.cmd    = from_fpga[1];
        response.tag    = from_fpga[2];
        if (responses == 2 && $test$plusargs("perturb=usb"))
            response.tag = response.tag ^ 8'h01;
        response.status = from_fpga[3];
        response.length = length;
        response.value  = '0;
        response.count   = 0;
        response.trailer = NO_RESPONSE;
        response.bytes   = 5 + length;
        for (int i = 0; i < length && i < 4; i++)
            response.value[8*i +: 8] = from_fpga[5 + i];
        for (int i = 0; i < 5 + length; i++)
            void'(from_fpga.pop_front());
        accept(response);
    endtask

    // Header and count of a block read response. A status other than ok
    // ends the response there.
    task automatic block_start();
        block_response.cmd     = from_fpga[1];
        block_response.tag     = from_fpga[2];
        block_response.status  = from_fpga[3];
        block_response.length  = 0;
        block_response.value   = '0;
        block_response.count   = int'({from_fpga[5], from_fpga[4]});
        block_response.trailer = NO_RESPONSE;
        block_response.bytes   = 6;
        repeat (6)
            void'(from_fpga.pop_front());
        block_words.delete();
        block_left = block_response.count;
        if (block_response.status != OK) begin
            if (block_response.count != 0)
                tb_fail(longint'($time), $sformatf("usb: block read answered with status 0x%02x and count %0d",
                                                   block_response.status, block_response.count));
            accept(block_response);
            return;
        end
        block_open = 1'b1;
        block_take();
    endtask

    task automatic block_take();
        logic [31:0] word;

        while (block_left != 0 && from_fpga.size() >= 4) begin
            for (int i = 0; i < 4; i++)
                word[8*i +: 8] = from_fpga.pop_front();
            block_words.push_back(word);
            block_response.bytes += 4;
            if (readback_on)
                tb_readback_word(word);
            block_left--;
        end
        if (block_left != 0 || from_fpga.size() == 0)
            return;
        block_response.trailer = from_fpga.pop_front();
        block_response.bytes++;
        block_open = 1'b0;
        accept(block_response);
    endtask

    // Responses come in request order. A request sent around a usb reset may
    // have been lost, and only such a one may be passed over.
    task automatic accept(input response_t response);
        while (sent.size() != 0 && sent[0].tag != response.tag && sent[0].may_be_lost)
            void'(sent.pop_front());
        if (sent.size() == 0) begin
            tb_fail(longint'($time), $sformatf("usb: response with tag 0x%02x to no request", response.tag));
            return;
        end
        if (sent[0].tag != response.tag || sent[0].cmd != response.cmd)
            tb_fail(longint'($time), $sformatf("usb: response command 0x%02x tag 0x%02x, expected 0x%02x tag 0x%02x",
                                               response.cmd, response.tag, sent[0].cmd, sent[0].tag));
        if (response.cmd == CMD_BLOCK && response.status == OK && sent[0].cmd == CMD_BLOCK &&
            response.count != sent[0].count)
            tb_fail(longint'($time), $sformatf("usb: block read of %0d words answered with count %0d",
                                               sent[0].count, response.count));
        void'(sent.pop_front());
        if (response.status == OK && (response.cmd == CMD_READ || response.cmd == CMD_STATUS) &&
            response.length != 4)
            tb_fail(longint'($time), $sformatf("usb: ok response to command 0x%02x with %0d payload bytes",
                                               response.cmd, response.length));
        if ((response.status != OK || response.cmd == CMD_WRITE) && response.length != 0)
            tb_fail(longint'($time), $sformatf("usb: response status 0x%02x to command 0x%02x with %0d payload bytes",
                                               response.status, response.cmd, response.length));
        done[response.tag] = response;
        responses++;
    endtask

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------

    function automatic byte unsigned issue(input byte unsigned cmd, input logic [15:0] address,
                                           input logic [31:0] value);
        byte unsigned tag;
        int           length;

        tag      = next_tag;
        next_tag = next_tag + 8'd1;
        length   = cmd == CMD_READ ? 2 : cmd == CMD_WRITE ? 6 : 0;
        done.delete(tag);
        to_fpga.push_back(8'hA5);
        to_fpga.push_back(cmd);
        to_fpga.push_back(tag);
        to_fpga.push_back(8'(length));
        if (length >= 2) begin
            to_fpga.push_back(address[7:0]);
            to_fpga.push_back(address[15:8]);
        end
        if (length == 6)
            for (int i = 0; i < 4; i++)
                to_fpga.push_back(value[8*i +: 8]);
        sent.push_back('{cmd: cmd, tag: tag, may_be_lost: 1'b0, count: 0});
        return tag;
    endfunction

    function automatic byte unsigned issue_read(input logic [15:0] address);
        return issue(CMD_READ, address, '0);
    endfunction

    function automatic byte unsigned issue_write(input logic [15:0] address, input logic [31:0] value);
        return issue(CMD_WRITE, address, value);
    endfunction

    // Raw bytes, for malformed requests
    function automatic void send_bytes(input byte unsigned bytes[$]);
        foreach (bytes[i])
            to_fpga.push_back(bytes[i]);
    endfunction

    function automatic void expect_request(input byte unsigned cmd, input byte unsigned tag, input int count = 0);
        sent.push_back('{cmd: cmd, tag: tag, may_be_lost: 1'b0, count: count});
    endfunction

    // Requests still unanswered when the usb domain is reset. A block read
    // response that the reset cut is given up.
    function automatic void may_lose_pending();
        foreach (sent[i])
            sent[i].may_be_lost = 1'b1;
        block_open = 1'b0;
    endfunction

    // Waits for the response of a tag. Every access ends within 1,024 usb
    // cycles of being taken, so 4,096 cycles with no answer is a failure.
    task automatic collect(input byte unsigned tag, output byte unsigned status, output logic [31:0] value,
                           input bit quiet = 1'b0);
        int waited;

        waited = 0;
        while (!done.exists(tag) && waited < 4096) begin
            @(posedge clkout);
            waited++;
        end
        if (!done.exists(tag)) begin
            if (!quiet)
                tb_fail(longint'($time), $sformatf("usb: no response to tag 0x%02x in 4096 cycles", tag));
            status = NO_RESPONSE;
            value  = '0;
            return;
        end
        status = done[tag].status;
        value  = done[tag].value;
        done.delete(tag);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] value, output byte unsigned status);
        byte unsigned tag;

        tag = issue_read(address);
        collect(tag, status, value);
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] value, output byte unsigned status);
        byte unsigned tag;
        logic [31:0]  unused;

        tag = issue_write(address, value);
        collect(tag, status, unused);
    endtask

    // SDRAM block read, byte address and word count as sent
    function automatic byte unsigned issue_block(input logic [31:0] address, input logic [15:0] count);
        byte unsigned tag;

        tag      = next_tag;
        next_tag = next_tag + 8'd1;
        done.delete(tag);
        to_fpga.push_back(8'hA5);
        to_fpga.push_back(CMD_BLOCK);
        to_fpga.push_back(tag);
        to_fpga.push_back(8'd6);
        for (int i = 0; i < 4; i++)
            to_fpga.push_back(address[8*i +: 8]);
        to_fpga.push_back(count[7:0]);
        to_fpga.push_back(count[15:8]);
        sent.push_back('{cmd: CMD_BLOCK, tag: tag, may_be_lost: 1'b0, count: int'(count)});
        return tag;
    endfunction

    // Waits for a whole block read response. A word arrives at least every
    // 1,024 usb cycles or the read ends early, so 4,096 cycles without a byte
    // is a failure. The words are left in block_words and the length of the
    // response in block_bytes.
    task automatic block_read(input logic [31:0] address, input int count, output byte unsigned status,
                              output byte unsigned trailer);
        byte unsigned tag;
        longint       seen;
        int           waited;

        tag    = issue_block(address, 16'(count));
        seen   = bytes_out;
        waited = 0;
        while (!done.exists(tag) && waited < 4096) begin
            @(posedge clkout);
            waited = bytes_out != seen ? 0 : waited + 1;
            seen   = bytes_out;
        end
        if (!done.exists(tag)) begin
            tb_fail(longint'($time), $sformatf("usb: block read tag 0x%02x stalled with %0d of %0d words", tag,
                                               block_words.size(), count));
            status  = NO_RESPONSE;
            trailer = NO_RESPONSE;
            return;
        end
        status      = done[tag].status;
        trailer     = done[tag].trailer;
        block_bytes = done[tag].bytes;
        done.delete(tag);
    endtask

    function automatic bit idle();
        return to_fpga.size() == 0 && sent.size() == 0;
    endfunction

endmodule
