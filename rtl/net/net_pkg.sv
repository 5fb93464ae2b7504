// ===========================================================================
// net_pkg.sv : output bridge entries and packet constants
// ===========================================================================

package net_pkg;

    // -----------------------------------------------------------------------
    // FIFO entries, kind in bits 35:32
    // -----------------------------------------------------------------------

    localparam logic [3:0] ENTRY_HEAD    = 4'h1;
    localparam logic [3:0] ENTRY_ROW     = 4'h2;
    localparam logic [3:0] ENTRY_PIXELS  = 4'h3;
    localparam logic [3:0] ENTRY_END     = 4'h4;
    localparam logic [3:0] ENTRY_ABORT   = 4'h5;
    localparam logic [3:0] ENTRY_RESTART = 4'h6;

    // -----------------------------------------------------------------------
    // Packet queue and status snapshot
    // -----------------------------------------------------------------------

    typedef struct packed {
        logic        abort_frame;
        logic        end_of_frame;
        logic        segment;
        logic [9:0]  row;
        logic [31:0] count;
    } segment_t;

    typedef struct packed {
        logic [31:0] trigger_count;
        logic [15:0] flags;
        logic [31:0] losses_left;
        logic [31:0] losses_right;
        logic [31:0] drops_left;
        logic [31:0] drops_right;
        logic [31:0] untagged_left;
        logic [31:0] untagged_right;
        logic [31:0] pairs_passed;
    } snapshot_t;

    // -----------------------------------------------------------------------
    // Packet format
    // -----------------------------------------------------------------------

    localparam logic [15:0] MAGIC   = 16'h4853;
    localparam logic [7:0]  VERSION = 8'd2;

    localparam int FLAG_END_OF_FRAME = 0;
    localparam int FLAG_ABORT        = 1;
    localparam int FLAG_STATUS       = 2;

    localparam int LINK_RESTART = 0;
    localparam int LINK_STALE   = 1;

    localparam int HEADER_BYTES = 58;
    localparam int STATUS_BYTES = 40;
    localparam int MIN_FRAME    = 60;
    localparam int GAP_BYTES    = 12;

    // Sum of the constant IPv4 header words 0x4500, 0x4000 and 0x4011
    localparam logic [15:0] IP_CONSTANT_SUM = 16'hC511;

    // IEEE 802.3 CRC-32, reflected, one byte
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
        return next;
    endfunction

endpackage
