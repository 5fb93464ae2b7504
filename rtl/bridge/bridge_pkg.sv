// ===========================================================================
// bridge_pkg.sv : capture word and slot table requests
// ===========================================================================

package bridge_pkg;

    // Capture FIFO word. An end marker carries no pixels.
    typedef struct packed {
        logic        bad;
        logic        frame_end;
        logic        line_end;
        logic        frame_start;
        logic [31:0] data;
    } capture_word_t;

    // Slot table requests
    typedef enum logic [3:0] {
        OP_NONE, OP_TRIGGER, OP_START, OP_GUARD, OP_END_GOOD, OP_END_BAD,
        OP_SELECT, OP_LINE_DONE, OP_RELEASE, OP_PRESET
    } table_op_t;

endpackage
