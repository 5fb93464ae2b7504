// ===========================================================================
// host_port.sv : host protocol and register bus master
// ===========================================================================

module host_port
    import host_pkg::*;
#(
    parameter int TIMEOUT            = 1024,
    parameter int COARSE_DISP        = 70,
    parameter int TRACE_RING_WORDS   = 15_204_352,
    parameter int REQUEST_GAP_CYCLES = 1 << 20
) (
    input  logic       clk,
    input  logic       rst_n,

    // Bridge pins, tristate in the top level
    input  logic [7:0] usb_d_in,
    output logic [7:0] usb_d_out,
    output logic       usb_d_oe,
    input  logic       usb_rxf_n,
    input  logic       usb_txe_n,
    output logic       usb_rd_n,
    output logic       usb_wr_n,
    output logic       usb_oe_n,

    // Reset controller
    input  logic [7:0] domain_rst_n,
    output logic [7:0] sw_reset,

    // Register targets
    output reg_req_t   sys_bus_req,
    input  reg_rsp_t   sys_bus_rsp,
    output reg_req_t   core_bus_req,
    input  reg_rsp_t   core_bus_rsp,
    output reg_req_t   tx_bus_req,
    input  reg_rsp_t   tx_bus_rsp,
    output reg_req_t   pix_l_bus_req,
    input  reg_rsp_t   pix_l_bus_rsp,
    output reg_req_t   pix_r_bus_req,
    input  reg_rsp_t   pix_r_bus_rsp,
    output reg_req_t   rx_bus_req,
    input  reg_rsp_t   rx_bus_rsp,

    // Block read, SDRAM client 4 in clk_sys
    input  logic        clk_sys,
    input  logic        trace_running,
    input  logic        trace_arm,
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        rd_valid,
    input  logic [31:0] rd_data
);

    // ---------------------------------------------------------------------
    // Bridge
    // ---------------------------------------------------------------------

    logic       rx_valid;
    logic [7:0] rx_data;
    logic       rx_ready;
    logic       tx_valid;
    logic [7:0] tx_data;
    logic       tx_ready;
    logic       tx_empty;

    host_bridge u_bridge (
        .clk      (clk),
        .rst_n    (rst_n),
        .d_in     (usb_d_in),
        .d_out    (usb_d_out),
        .d_oe     (usb_d_oe),
        .rxf_n    (usb_rxf_n),
        .txe_n    (usb_txe_n),
        .rd_n     (usb_rd_n),
        .wr_n     (usb_wr_n),
        .oe_n     (usb_oe_n),
        .rx_valid (rx_valid),
        .rx_data  (rx_data),
        .rx_ready (rx_ready),
        .tx_valid (tx_valid),
        .tx_data  (tx_data),
        .tx_ready (tx_ready),
        .tx_empty (tx_empty)
    );

    // ---------------------------------------------------------------------
    // Request fields
    // ---------------------------------------------------------------------

    typedef enum logic [3:0] {
        P_SYNC, P_CMD, P_TAG, P_LEN, P_BODY, P_EXEC, P_WAIT, P_RESP, P_READ, P_BLOCK
    } state_t;

    state_t      state;
    logic [7:0]  command;
    logic [7:0]  tag;
    logic [7:0]  length;
    logic [7:0]  count;
    logic [7:0]  body [6];
    logic [2:0]  domain;
    logic [7:0]  resp_status;
    logic [31:0] resp_data;
    logic [2:0]  resp_length;
    logic [3:0]  resp_index;
    logic [7:0]  evt_timeout;
    logic [7:0]  evt_refused;
    logic        evt_bad_command;
    logic        evt_discard;
    logic [8:0]  discard_bytes;

    logic [31:0] local_rdata;
    logic        local_bad;
    logic        local_valid;
    logic [7:1]  sw_hold;
    logic        self_reset_request;
    logic        sticky_any;

    wire [15:0] address     = {body[1], body[0]};
    wire [2:0]  address_dom = address[14:12];
    wire        address_ok  = !address[15] && TARGET_MASK[address_dom] && address[1:0] == 2'b00;
    wire        is_read     = command == CMD_READ  && length == 8'd2;
    wire        is_write    = command == CMD_WRITE && length == 8'd6;
    wire        is_block    = command == CMD_BLOCK_READ && length == 8'd6;
    wire        is_status   = command == CMD_STATUS && length == 8'd0;
    wire        take        = rx_valid && rx_ready;

    // Bytes received of a partial request, the sync byte included
    logic [8:0] received;

    always_comb begin
        case (state)
            P_CMD:   received = 9'd1;
            P_TAG:   received = 9'd2;
            P_LEN:   received = 9'd3;
            default: received = 9'd4 + 9'(count);
        endcase
    end

    // Every response to a block read has the block read frame
    wire        block_frame = command == CMD_BLOCK_READ;
    wire [31:0] block_address = {body[3], body[2], body[1], body[0]};
    wire [15:0] block_count   = {body[5], body[4]};
    wire [24:0] block_end     = {1'b0, block_address[25:2]} + {9'd0, block_count};
    wire        block_ok      = block_address[31:26] == '0 && block_address[1:0] == 2'b00 &&
                                block_end <= 25'h100_0000;

    // ---------------------------------------------------------------------
    // Register bus channels
    // ---------------------------------------------------------------------

    logic [7:0]             domain_in_reset;
    logic                   remote_start;
    logic [7:0]             channel_done;
    logic [7:0]             channel_status [8];
    logic [31:0]            channel_rdata [8];
    logic [7:0]             channel_clean;
    reg_req_t               bus_req [8];
    reg_rsp_t               bus_rsp [8];
    logic                   access_write;
    logic [OFFSET_BITS-1:0] access_offset;
    logic [31:0]            access_wdata;

    cdc_bit_sync #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~domain_rst_n),
        .q     (domain_in_reset)
    );

    for (genvar d = 0; d < 8; d++) begin : g_channel
        if (d != DOM_USB && TARGET_MASK[d]) begin : g_remote
            reg_channel #(.TIMEOUT(TIMEOUT)) u_channel (
                .clk             (clk),
                .rst_n           (rst_n),
                .start           (remote_start && address_dom == 3'(d)),
                .write           (access_write),
                .offset          (access_offset),
                .wdata           (access_wdata),
                .done            (channel_done[d]),
                .status          (channel_status[d]),
                .rdata           (channel_rdata[d]),
                .clean           (channel_clean[d]),
                .target_in_reset (domain_in_reset[d]),
                .bus_req         (bus_req[d]),
                .bus_rsp         (bus_rsp[d])
            );
        end else begin : g_none
            assign channel_done[d]   = 1'b0;
            assign channel_status[d] = ST_BAD_ADDRESS;
            assign channel_rdata[d]  = '0;
            assign channel_clean[d]  = 1'b1;
            assign bus_req[d]        = '0;
        end
    end

    assign sys_bus_req   = bus_req[DOM_SYS];
    assign core_bus_req  = bus_req[DOM_CORE];
    assign tx_bus_req    = bus_req[DOM_TX];
    assign pix_l_bus_req = bus_req[DOM_PIX_L];
    assign pix_r_bus_req = bus_req[DOM_PIX_R];
    assign rx_bus_req    = bus_req[DOM_RX];

    assign bus_rsp[DOM_USB]   = '0;
    assign bus_rsp[DOM_SYS]   = sys_bus_rsp;
    assign bus_rsp[DOM_SDRAM] = '0;
    assign bus_rsp[DOM_CORE]  = core_bus_rsp;
    assign bus_rsp[DOM_TX]    = tx_bus_rsp;
    assign bus_rsp[DOM_RX]    = rx_bus_rsp;
    assign bus_rsp[DOM_PIX_L] = pix_l_bus_rsp;
    assign bus_rsp[DOM_PIX_R] = pix_r_bus_rsp;

    // ---------------------------------------------------------------------
    // Block read
    // ---------------------------------------------------------------------

    logic       read_start;
    logic       read_answer;
    logic [7:0] read_status;
    logic       read_byte_valid;
    logic [7:0] read_byte_data;
    logic       read_byte_last;
    logic       read_byte_ready;

    host_read #(.TIMEOUT(TIMEOUT)) u_read (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (read_start),
        .start_address (block_address[25:2]),
        .start_count   (block_count),
        .sys_in_reset  (domain_in_reset[DOM_SYS]),
        .answer        (read_answer),
        .answer_status (read_status),
        .byte_valid    (read_byte_valid),
        .byte_data     (read_byte_data),
        .byte_last     (read_byte_last),
        .byte_ready    (read_byte_ready),
        .clk_sys       (clk_sys),
        .sys_rst_n     (domain_rst_n[DOM_SYS]),
        .trace_running (trace_running),
        .trace_arm     (trace_arm),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_addr      (req_addr),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data)
    );

    // The header goes out first, then the count, words and trailer that
    // the block read engine supplies
    wire block_body = state == P_BLOCK && resp_index == 4'd4;

    assign read_start      = state == P_EXEC && is_block && block_count != '0 && block_ok;
    assign read_byte_ready = block_body && tx_ready;

    // ---------------------------------------------------------------------
    // Request gap limit
    // ---------------------------------------------------------------------

    // The count runs while a request is partly received and the bridge
    // interface has neither a byte for the parser nor a response byte to
    // send, so a pause of the FPGA's own never counts.
    localparam int GAP_BITS = $clog2(REQUEST_GAP_CYCLES);

    initial begin
        if (REQUEST_GAP_CYCLES < 2)
            $fatal(1, "host_port: REQUEST_GAP_CYCLES %0d is below 2", REQUEST_GAP_CYCLES);
    end

    logic [GAP_BITS-1:0] gap_count;

    wire partial   = state == P_CMD || state == P_TAG || state == P_LEN || state == P_BODY;
    wire gap_cycle = partial && !rx_valid && tx_empty;
    wire gap_over  = gap_cycle && gap_count == GAP_BITS'(REQUEST_GAP_CYCLES - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                      gap_count <= '0;
        else if (!gap_cycle || gap_over) gap_count <= '0;
        else                             gap_count <= gap_count + 1'b1;
    end

    // ---------------------------------------------------------------------
    // Request parser and response builder
    // ---------------------------------------------------------------------

    assign rx_ready      = state == P_SYNC || state == P_CMD || state == P_TAG ||
                           state == P_LEN  || state == P_BODY;
    assign access_write  = is_write;
    assign access_offset = address[11:2];
    assign access_wdata  = {body[5], body[4], body[3], body[2]};
    assign local_valid   = state == P_EXEC && (is_read || is_write) && address_ok &&
                           address_dom == 3'(DOM_USB);

    assign remote_start  = state == P_EXEC && (is_read || is_write) && address_ok &&
                           address_dom != 3'(DOM_USB);

    wire [31:0] status_word = {15'd0, sticky_any, ~channel_clean, domain_in_reset};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= P_SYNC;
            command         <= '0;
            tag             <= '0;
            length          <= '0;
            count           <= '0;
            for (int i = 0; i < 6; i++) body[i] <= '0;
            domain          <= '0;
            resp_status     <= ST_OK;
            resp_data       <= '0;
            resp_length     <= '0;
            resp_index      <= '0;
            evt_timeout     <= '0;
            evt_refused     <= '0;
            evt_bad_command <= 1'b0;
            evt_discard     <= 1'b0;
            discard_bytes   <= '0;
        end else begin
            evt_timeout     <= '0;
            evt_refused     <= '0;
            evt_bad_command <= 1'b0;
            evt_discard     <= 1'b0;
            discard_bytes   <= 9'd1;

            case (state)
                P_SYNC: if (take) begin
                    if (rx_data == REQUEST_SYNC) state <= P_CMD;
                    else                         evt_discard <= 1'b1;
                end

                P_CMD: if (take) begin
                    command <= rx_data;
                    state   <= P_TAG;
                end

                P_TAG: if (take) begin
                    tag   <= rx_data;
                    state <= P_LEN;
                end

                P_LEN: if (take) begin
                    length <= rx_data;
                    count  <= '0;
                    for (int i = 0; i < 6; i++) body[i] <= '0;
                    if (rx_data == 8'd0) state <= P_EXEC;
                    else                 state <= P_BODY;
                end

                P_BODY: if (take) begin
                    if (count < 8'd6) body[count[2:0]] <= rx_data;
                    count <= count + 1'b1;
                    if (count == length - 1'b1) state <= P_EXEC;
                end

                P_EXEC: begin
                    resp_index  <= '0;
                    resp_data   <= '0;
                    resp_length <= '0;
                    domain      <= address_dom;
                    state       <= P_RESP;
                    if (is_read || is_write) begin
                        if (!address_ok) begin
                            resp_status <= ST_BAD_ADDRESS;
                        end else if (address_dom == 3'(DOM_USB)) begin
                            resp_status <= local_bad ? ST_BAD_ADDRESS : ST_OK;
                            if (is_read && !local_bad) begin
                                resp_data   <= local_rdata;
                                resp_length <= 3'd4;
                            end
                        end else begin
                            state <= P_WAIT;
                        end
                    end else if (is_block && block_count == '0) begin
                        resp_status     <= ST_BAD_COMMAND;
                        evt_bad_command <= 1'b1;
                    end else if (is_block && !block_ok) begin
                        resp_status <= ST_BAD_ADDRESS;
                    end else if (is_block) begin
                        state <= P_READ;
                    end else if (is_status) begin
                        resp_status <= ST_OK;
                        resp_data   <= status_word;
                        resp_length <= 3'd4;
                    end else begin
                        resp_status     <= ST_BAD_COMMAND;
                        evt_bad_command <= 1'b1;
                    end
                end

                P_WAIT: if (channel_done[domain]) begin
                    state       <= P_RESP;
                    resp_status <= channel_status[domain];
                    if (is_read && channel_status[domain] == ST_OK) begin
                        resp_data   <= channel_rdata[domain];
                        resp_length <= 3'd4;
                    end
                    evt_timeout[domain] <= channel_status[domain] == ST_TIMEOUT;
                    evt_refused[domain] <= channel_status[domain] == ST_IN_RESET;
                end

                P_RESP: if (tx_ready) begin
                    resp_index <= resp_index + 1'b1;
                    if (resp_index == 4'd4 + {1'b0, resp_length} + {3'd0, block_frame}) state <= P_SYNC;
                end

                P_READ: if (read_answer) begin
                    state       <= P_BLOCK;
                    resp_status <= read_status;
                    evt_timeout[DOM_SYS] <= read_status == ST_TIMEOUT;
                    evt_refused[DOM_SYS] <= read_status == ST_IN_RESET;
                end

                P_BLOCK: begin
                    if (!block_body && tx_ready) resp_index <= resp_index + 1'b1;
                    if (block_body && read_byte_valid && read_byte_last && tx_ready) state <= P_SYNC;
                end

                default: state <= P_SYNC;
            endcase

            // Drop a partial request whose next byte is late
            if (gap_over) begin
                state         <= P_SYNC;
                evt_discard   <= 1'b1;
                discard_bytes <= received;
            end
        end
    end

    always_comb begin
        case (resp_index)
            4'd0:    tx_data = RESPONSE_SYNC;
            4'd1:    tx_data = command;
            4'd2:    tx_data = tag;
            4'd3:    tx_data = resp_status;
            4'd4:    tx_data = block_body ? read_byte_data :
                               block_frame ? 8'd0 : {5'd0, resp_length};
            4'd5:    tx_data = resp_data[7:0];
            4'd6:    tx_data = resp_data[15:8];
            4'd7:    tx_data = resp_data[23:16];
            default: tx_data = resp_data[31:24];
        endcase
    end

    assign tx_valid = state == P_RESP || (state == P_BLOCK && (!block_body || read_byte_valid));

    // ---------------------------------------------------------------------
    // Local registers and resets
    // ---------------------------------------------------------------------

    regs_usb #(
        .COARSE_DISP        (COARSE_DISP),
        .TRACE_RING_WORDS   (TRACE_RING_WORDS),
        .REQUEST_GAP_CYCLES (REQUEST_GAP_CYCLES)
    ) u_regs (
        .clk                (clk),
        .rst_n              (rst_n),
        .acc_valid          (local_valid),
        .acc_offset         (access_offset),
        .acc_write          (access_write),
        .acc_wdata          (access_wdata),
        .acc_rdata          (local_rdata),
        .acc_bad            (local_bad),
        .domain_in_reset    (domain_in_reset),
        .channel_clean      (channel_clean),
        .evt_timeout        (evt_timeout),
        .evt_refused        (evt_refused),
        .evt_bad_command    (evt_bad_command),
        .evt_discard        (evt_discard),
        .discard_bytes      (discard_bytes),
        .sw_hold            (sw_hold),
        .self_reset_request (self_reset_request),
        .sticky_any         (sticky_any)
    );

    // The host port resets itself only after the response to the write
    // that asked for it has left for the bridge.
    assign sw_reset = {sw_hold, self_reset_request && tx_empty && state == P_SYNC};

endmodule
