// ===========================================================================
// host_bridge.sv : synchronous FIFO bridge interface, 245 mode
// ===========================================================================

module host_bridge (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] d_in,
    output logic [7:0] d_out,
    output logic       d_oe,
    input  logic       rxf_n,
    input  logic       txe_n,
    output logic       rd_n,
    output logic       wr_n,
    output logic       oe_n,

    output logic       rx_valid,
    output logic [7:0] rx_data,
    input  logic       rx_ready,

    input  logic       tx_valid,
    input  logic [7:0] tx_data,
    output logic       tx_ready,
    output logic       tx_empty
);

    typedef enum logic [1:0] {M_IDLE, M_READ, M_TURN, M_WRITE} mode_t;

    mode_t      mode;
    mode_t      mode_next;
    logic [7:0] d_in_q;
    logic       rxf_q;
    logic       txe_q;
    logic       rd_q;
    logic       wr_q;

    // ---------------------------------------------------------------------
    // Pin sampling
    // ---------------------------------------------------------------------

    // A byte moves on an edge at which the strobe and the bridge's flag are
    // both low. The flags are sampled on the same edge, so the outcome of
    // each edge is known one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_in_q <= '0;
            rxf_q  <= 1'b1;
            txe_q  <= 1'b1;
            rd_q   <= 1'b0;
            wr_q   <= 1'b0;
        end else begin
            d_in_q <= d_in;
            rxf_q  <= rxf_n;
            txe_q  <= txe_n;
            rd_q   <= !rd_n;
            wr_q   <= !wr_n;
        end
    end

    wire byte_in  = rd_q && !rxf_q;
    wire byte_out = wr_q && !txe_q;

    // ---------------------------------------------------------------------
    // Receive buffer
    // ---------------------------------------------------------------------

    logic [7:0] rx_mem [8];
    logic [2:0] rx_wptr;
    logic [2:0] rx_rptr;
    logic [3:0] rx_count;

    wire rx_pop = rx_valid && rx_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_wptr  <= '0;
            rx_rptr  <= '0;
            rx_count <= '0;
        end else begin
            if (byte_in) rx_wptr <= rx_wptr + 1'b1;
            if (rx_pop)  rx_rptr <= rx_rptr + 1'b1;
            rx_count <= rx_count + {3'd0, byte_in} - {3'd0, rx_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (byte_in) rx_mem[rx_wptr] <= d_in_q;
    end

    assign rx_valid = rx_count != '0;
    assign rx_data  = rx_mem[rx_rptr];

    // RD# is registered, so up to two bytes arrive after it is raised
    wire rx_room = rx_count <= 4'd5;

    // ---------------------------------------------------------------------
    // Transmit buffer
    // ---------------------------------------------------------------------

    logic [7:0] tx_mem [8];
    logic [2:0] tx_wptr;
    logic [2:0] tx_rptr;
    logic [3:0] tx_count;

    wire       tx_push = tx_valid && tx_ready;
    wire [3:0] tx_left = tx_count - {3'd0, byte_out};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_wptr  <= '0;
            tx_rptr  <= '0;
            tx_count <= '0;
        end else begin
            if (tx_push)  tx_wptr <= tx_wptr + 1'b1;
            if (byte_out) tx_rptr <= tx_rptr + 1'b1;
            tx_count <= tx_left + {3'd0, tx_push};
        end
    end

    always_ff @(posedge clk) begin
        if (tx_push) tx_mem[tx_wptr] <= tx_data;
    end

    assign tx_ready = tx_count != 4'd8;
    assign tx_empty = tx_count == '0 && mode != M_WRITE;

    // The outcome of an edge is known only after the next one, too late for
    // the WR# of that next edge, so WR# is low on every second edge at most
    // and each write waits for the outcome of the one before.
    wire tx_next = mode_next == M_WRITE && wr_n && tx_left != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_out <= '0;
            d_oe  <= 1'b0;
            wr_n  <= 1'b1;
        end else begin
            d_out <= tx_mem[tx_rptr + {2'd0, byte_out}];
            d_oe  <= mode_next == M_WRITE;
            wr_n  <= !tx_next;
        end
    end

    // ---------------------------------------------------------------------
    // Bus direction
    // ---------------------------------------------------------------------

    always_comb begin
        mode_next = mode;
        case (mode)
            M_IDLE: begin
                if (tx_count != '0)
                    mode_next = M_WRITE;
                else if (!rxf_q && rx_room)
                    mode_next = M_READ;
            end

            M_READ: if (tx_count != '0 || rxf_q || !rx_room) mode_next = M_TURN;

            M_TURN: mode_next = M_IDLE;

            M_WRITE: if (tx_left == '0) mode_next = M_IDLE;

            default: mode_next = M_IDLE;
        endcase
    end

    // OE# leads RD# by one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= M_IDLE;
            oe_n <= 1'b1;
            rd_n <= 1'b1;
        end else begin
            mode <= mode_next;
            oe_n <= mode_next != M_READ;
            rd_n <= !(mode == M_READ && mode_next == M_READ);
        end
    end

endmodule
