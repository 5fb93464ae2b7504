// ===========================================================================
// mdio_master.sv : clause 22 MDIO master for the PHY
// ===========================================================================

module mdio_master (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_rst_n,

    input  logic        cmd_valid,
    input  logic [4:0]  cmd_register,
    input  logic [4:0]  cmd_phy,
    input  logic        cmd_write,
    input  logic [15:0] cmd_data,

    output logic        busy,
    output logic        absent,
    output logic        rejected,
    output logic [15:0] rdata,

    output logic        mdc,
    input  logic        mdio_in,
    output logic        mdio_out,
    output logic        mdio_oe
);

    // Bit positions in the 64-bit frame
    localparam logic [5:0] FIELDS_BIT     = 6'd32;
    localparam logic [5:0] TURNAROUND_BIT = 6'd46;
    localparam logic [5:0] ANSWER_BIT     = 6'd47;
    localparam logic [5:0] DATA_BIT       = 6'd48;
    localparam logic [5:0] LAST_BIT       = 6'd63;

    // ---------------------------------------------------------------------
    // Line input
    // ---------------------------------------------------------------------

    logic mdio_seen;

    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_line (
        .clk   (clk),
        .rst_n (por_rst_n),
        .d     (mdio_in),
        .q     (mdio_seen)
    );

    // ---------------------------------------------------------------------
    // Frame sequencer, reset at power-on only
    // ---------------------------------------------------------------------

    // A domain reset never cuts a frame, because clause 22 has no abort and
    // the PHY would complete a cut write with the next preamble.
    logic        running;
    logic [5:0]  phase;
    logic [5:0]  bit_index;
    logic [31:0] fields;
    logic        reading;
    logic        answer_high;
    logic [15:0] received;

    wire accept   = cmd_valid && !running;
    wire rise     = running && phase == 6'd31;
    wire fall     = running && phase == 6'd63;
    wire last     = fall && bit_index == LAST_BIT;
    wire [5:0] next_bit = bit_index + 1'b1;

    always_ff @(posedge clk or negedge por_rst_n) begin
        if (!por_rst_n) begin
            running     <= 1'b0;
            phase       <= '0;
            bit_index   <= '0;
            fields      <= '0;
            reading     <= 1'b0;
            answer_high <= 1'b0;
            received    <= '0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_oe     <= 1'b0;
        end else begin
            if (running) phase <= phase + 1'b1;

            // Start field, opcode, addresses, turnaround and data after the
            // preamble
            if (accept) begin
                running   <= 1'b1;
                phase     <= '0;
                bit_index <= '0;
                reading   <= !cmd_write;
                fields    <= {2'b01, cmd_write ? 2'b01 : 2'b10, cmd_phy, cmd_register,
                              2'b10, cmd_data};
                mdio_out  <= 1'b1;
                mdio_oe   <= 1'b1;
            end

            // Sample
            if (rise) begin
                mdc <= 1'b1;
                if (bit_index == ANSWER_BIT)  answer_high <= mdio_seen;
                if (bit_index >= DATA_BIT)    received    <= {received[14:0], mdio_seen};
            end

            // Next bit
            if (fall) begin
                mdc       <= 1'b0;
                bit_index <= next_bit;
                if (last) begin
                    running  <= 1'b0;
                    mdio_out <= 1'b1;
                    mdio_oe  <= 1'b0;
                end else if (next_bit >= FIELDS_BIT) begin
                    mdio_out <= fields[31];
                    fields   <= {fields[30:0], 1'b1};
                    if (reading && next_bit >= TURNAROUND_BIT) mdio_oe <= 1'b0;
                end
            end
        end
    end

    assign busy = running;

    // ---------------------------------------------------------------------
    // Status, cleared by a domain reset
    // ---------------------------------------------------------------------

    // A read that a domain reset cut still completes on the bus, and its
    // answer is dropped.
    logic wanted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wanted   <= 1'b0;
            absent   <= 1'b0;
            rejected <= 1'b0;
            rdata    <= '0;
        end else begin
            if (cmd_valid && running) rejected <= 1'b1;
            if (accept) begin
                wanted   <= !cmd_write;
                absent   <= 1'b0;
                rejected <= 1'b0;
            end
            if (last && wanted) begin
                wanted <= 1'b0;
                absent <= answer_high;
                rdata  <= answer_high ? 16'hFFFF : received;
            end
        end
    end

endmodule
