// ===========================================================================
// write_stage.sv : burst staging for one SDRAM write client
// ===========================================================================

module write_stage (
    input  logic        clk,
    input  logic        rst_n,

    // Words, 32 to a burst
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,
    input  logic [18:0] in_addr,
    input  logic        flush,

    // SDRAM client port
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        wr_pop,
    output logic [31:0] wr_data,

    output logic        empty
);

    // ---------------------------------------------------------------------
    // Fill side
    // ---------------------------------------------------------------------

    logic        fill_half;
    logic [4:0]  fill_count;
    logic [1:0]  full;
    logic [18:0] half_addr [2];
    logic        send_half;
    logic        sent;

    wire accept = in_valid && in_ready;

    assign in_ready = !full[fill_half];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half  <= 1'b0;
            fill_count <= '0;
            full       <= '0;
        end else begin
            if (flush) begin
                fill_count <= '0;
            end else if (accept) begin
                fill_count <= fill_count + 1'b1;
                if (fill_count == 5'd31) fill_half <= !fill_half;
            end
            if (accept && !flush && fill_count == 5'd31) full[fill_half] <= 1'b1;
            if (sent) full[send_half] <= 1'b0;
        end
    end

    always_ff @(posedge clk)
        if (accept && fill_count == 5'd0) half_addr[fill_half] <= in_addr;

    // ---------------------------------------------------------------------
    // Send side
    // ---------------------------------------------------------------------

    // The macro output feeds a register, so wr_data leaves a flop. Words 0
    // and 1 are read before the request, and every pop loads the next word
    // into the register and reads the one after it.
    typedef enum logic [1:0] {S_IDLE, S_PRIME, S_REQUEST, S_POP} send_t;

    send_t       send;
    logic [4:0]  pops;
    logic [31:0] stage_rd;

    wire start = send == S_IDLE && full[send_half];

    assign req_valid = send == S_REQUEST;
    assign req_addr  = half_addr[send_half];
    assign sent      = send == S_POP && wr_pop && pops == 5'd31;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send      <= S_IDLE;
            send_half <= 1'b0;
            pops      <= '0;
            wr_data   <= '0;
        end else begin
            case (send)
                S_IDLE:  if (start) send <= S_PRIME;
                S_PRIME: begin
                    send    <= S_REQUEST;
                    wr_data <= stage_rd;
                end
                S_REQUEST: if (req_ready) begin
                    send <= S_POP;
                    pops <= '0;
                end
                default: if (wr_pop) begin
                    pops    <= pops + 1'b1;
                    wr_data <= stage_rd;
                    if (pops == 5'd31) begin
                        send      <= S_IDLE;
                        send_half <= !send_half;
                    end
                end
            endcase
        end
    end

    assign empty = full == 2'b00 && fill_count == '0 && send == S_IDLE;

    // ---------------------------------------------------------------------
    // Staging macro
    // ---------------------------------------------------------------------

    logic       read_enable;
    logic [4:0] read_word;

    always_comb begin
        read_enable = 1'b0;
        read_word   = '0;
        case (send)
            S_IDLE:  read_enable = start;
            S_PRIME: begin
                read_enable = 1'b1;
                read_word   = 5'd1;
            end
            S_POP: begin
                read_enable = wr_pop && pops < 5'd30;
                read_word   = pops + 5'd2;
            end
            default: ;
        endcase
    end

    sram2p_64x32 u_stage (
        .WCLK (clk),
        .WE   (accept),
        .WA   ({fill_half, fill_count}),
        .WD   (in_data),
        .RCLK (clk),
        .RE   (read_enable),
        .RA   ({send_half, read_word}),
        .RD   (stage_rd)
    );

endmodule
