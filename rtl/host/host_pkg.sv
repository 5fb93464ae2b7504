// ===========================================================================
// host_pkg.sv : register bus types, commands and status codes
// ===========================================================================

package host_pkg;

    // Each module imports only some of these constants, so the unused ones
    // are not reported when a single module is linted alone.
    /* verilator lint_off UNUSEDPARAM */

    localparam int TAG_BITS    = 4;
    localparam int OFFSET_BITS = 10;

    // -----------------------------------------------------------------------
    // Register bus, one request and one response bundle per domain
    // -----------------------------------------------------------------------

    typedef struct packed {
        logic                   req;
        logic                   commit;
        logic [TAG_BITS-1:0]    tag;
        logic                   write;
        logic [OFFSET_BITS-1:0] offset;
        logic [31:0]            wdata;
    } reg_req_t;

    typedef struct packed {
        logic                   ack;
        logic [TAG_BITS-1:0]    tag;
        logic                   error;
        logic [31:0]            rdata;
        logic                   seen_req;
        logic [TAG_BITS-1:0]    seen_tag;
    } reg_rsp_t;

    // -----------------------------------------------------------------------
    // Domains, in reset bit and address order
    // -----------------------------------------------------------------------

    localparam int DOM_USB   = 0;
    localparam int DOM_SYS   = 1;
    localparam int DOM_SDRAM = 2;
    localparam int DOM_CORE  = 3;
    localparam int DOM_TX    = 4;
    localparam int DOM_RX    = 5;
    localparam int DOM_PIX_L = 6;
    localparam int DOM_PIX_R = 7;

    // Domains with a register target
    localparam logic [7:0] TARGET_MASK = 8'b1111_1011;

    // -----------------------------------------------------------------------
    // Host protocol
    // -----------------------------------------------------------------------

    localparam logic [7:0] REQUEST_SYNC  = 8'hA5;
    localparam logic [7:0] RESPONSE_SYNC = 8'h5A;

    localparam logic [7:0] CMD_READ       = 8'h01;
    localparam logic [7:0] CMD_WRITE      = 8'h02;
    localparam logic [7:0] CMD_BLOCK_READ = 8'h03;
    localparam logic [7:0] CMD_STATUS     = 8'h04;

    localparam logic [7:0] ST_OK            = 8'h00;
    localparam logic [7:0] ST_TIMEOUT       = 8'h01;
    localparam logic [7:0] ST_IN_RESET      = 8'h02;
    localparam logic [7:0] ST_BAD_COMMAND   = 8'h03;
    localparam logic [7:0] ST_BAD_ADDRESS   = 8'h04;
    localparam logic [7:0] ST_NOT_SUPPORTED = 8'h05;
    localparam logic [7:0] ST_BUSY          = 8'h06;

    localparam logic [31:0] ID_VALUE      = 32'h4853_5052;
    localparam logic [31:0] VERSION_VALUE = 32'h0004_0300;

    // SDRAM byte address of the trace ring's first word. The trace writer
    // holds the same base as a word address of its own.
    localparam logic [31:0] TRACE_RING_BASE = 32'h0060_0000;

    function automatic logic [TAG_BITS-1:0] gray_next(input logic [TAG_BITS-1:0] gray);
        logic [TAG_BITS-1:0] binary;
        binary = '0;
        for (int i = TAG_BITS - 1; i >= 0; i--)
            binary[i] = gray[i] ^ ((i == TAG_BITS - 1) ? 1'b0 : binary[i+1]);
        binary = binary + 1'b1;
        return binary ^ (binary >> 1);
    endfunction

    /* verilator lint_on UNUSEDPARAM */

endpackage
