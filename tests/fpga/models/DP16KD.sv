// ===========================================================================
// DP16KD.sv : ECP5 block RAM model for the synthesized netlist
// ===========================================================================

`timescale 1ps / 1ps

// The DP16KD of the Yosys ECP5 library is an empty black box, whose outputs
// read 0 in simulation. This model covers what the Yosys block RAM mapping
// produces: both ports of one width up to 18 bits, or 36 bits written on
// port A and read on port B, without output registers. Any other setting
// stops the run at time zero.
//
// Words are kept 18 bits wide as in INITVAL, and the 1, 2 and 4-bit modes
// use the 16 bits outside the two ninth bits. Byte enables sit on AD[1:0]
// at 18 bits and on AD[3:0] at 36 bits. A read in the cycle of a write to
// the same address from the other port returns the old word.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
    parameter int DATA_WIDTH_A        = 18,
    parameter int DATA_WIDTH_B        = 18,
    parameter     REGMODE_A           = "NOREG",
    parameter     REGMODE_B           = "NOREG",
    parameter     RESETMODE           = "SYNC",
    parameter     ASYNC_RESET_RELEASE = "SYNC",
    parameter     CSDECODE_A          = "0b000",
    parameter     CSDECODE_B          = "0b000",
    parameter     WRITEMODE_A         = "NORMAL",
    parameter     WRITEMODE_B         = "NORMAL",
    parameter     CLKAMUX             = "CLKA",
    parameter     CLKBMUX             = "CLKB",
    parameter     GSR                 = "ENABLED",
    parameter     INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = '0,
    parameter [319:0] INITVAL_01 = '0,
    parameter [319:0] INITVAL_02 = '0,
    parameter [319:0] INITVAL_03 = '0,
    parameter [319:0] INITVAL_04 = '0,
    parameter [319:0] INITVAL_05 = '0,
    parameter [319:0] INITVAL_06 = '0,
    parameter [319:0] INITVAL_07 = '0,
    parameter [319:0] INITVAL_08 = '0,
    parameter [319:0] INITVAL_09 = '0,
    parameter [319:0] INITVAL_0A = '0,
    parameter [319:0] INITVAL_0B = '0,
    parameter [319:0] INITVAL_0C = '0,
    parameter [319:0] INITVAL_0D = '0,
    parameter [319:0] INITVAL_0E = '0,
    parameter [319:0] INITVAL_0F = '0,
    parameter [319:0] INITVAL_10 = '0,
    parameter [319:0] INITVAL_11 = '0,
    parameter [319:0] INITVAL_12 = '0,
    parameter [319:0] INITVAL_13 = '0,
    parameter [319:0] INITVAL_14 = '0,
    parameter [319:0] INITVAL_15 = '0,
    parameter [319:0] INITVAL_16 = '0,
    parameter [319:0] INITVAL_17 = '0,
    parameter [319:0] INITVAL_18 = '0,
    parameter [319:0] INITVAL_19 = '0,
    parameter [319:0] INITVAL_1A = '0,
    parameter [319:0] INITVAL_1B = '0,
    parameter [319:0] INITVAL_1C = '0,
    parameter [319:0] INITVAL_1D = '0,
    parameter [319:0] INITVAL_1E = '0,
    parameter [319:0] INITVAL_1F = '0,
    parameter [319:0] INITVAL_20 = '0,
    parameter [319:0] INITVAL_21 = '0,
    parameter [319:0] INITVAL_22 = '0,
    parameter [319:0] INITVAL_23 = '0,
    parameter [319:0] INITVAL_24 = '0,
    parameter [319:0] INITVAL_25 = '0,
    parameter [319:0] INITVAL_26 = '0,
    parameter [319:0] INITVAL_27 = '0,
    parameter [319:0] INITVAL_28 = '0,
    parameter [319:0] INITVAL_29 = '0,
    parameter [319:0] INITVAL_2A = '0,
    parameter [319:0] INITVAL_2B = '0,
    parameter [319:0] INITVAL_2C = '0,
    parameter [319:0] INITVAL_2D = '0,
    parameter [319:0] INITVAL_2E = '0,
    parameter [319:0] INITVAL_2F = '0,
    parameter [319:0] INITVAL_30 = '0,
    parameter [319:0] INITVAL_31 = '0,
    parameter [319:0] INITVAL_32 = '0,
    parameter [319:0] INITVAL_33 = '0,
    parameter [319:0] INITVAL_34 = '0,
    parameter [319:0] INITVAL_35 = '0,
    parameter [319:0] INITVAL_36 = '0,
    parameter [319:0] INITVAL_37 = '0,
    parameter [319:0] INITVAL_38 = '0,
    parameter [319:0] INITVAL_39 = '0,
    parameter [319:0] INITVAL_3A = '0,
    parameter [319:0] INITVAL_3B = '0,
    parameter [319:0] INITVAL_3C = '0,
    parameter [319:0] INITVAL_3D = '0,
    parameter [319:0] INITVAL_3E = '0,
    parameter [319:0] INITVAL_3F = '0
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam bit WIDE = DATA_WIDTH_A == 36;

    localparam logic [64*320-1:0] INIT_ROWS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // ---------------------------------------------------------------------
    // Settings
    // ---------------------------------------------------------------------

    function automatic bit width_ok(int width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    initial begin
        if (WIDE ? DATA_WIDTH_B != 36 : !width_ok(DATA_WIDTH_A) || DATA_WIDTH_B != DATA_WIDTH_A)
            $fatal(1, "DP16KD %m: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers are not modelled");
        if (!(WRITEMODE_A inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}) ||
            !(WRITEMODE_B inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}))
            $fatal(1, "DP16KD %m: write mode %s, %s", WRITEMODE_A, WRITEMODE_B);
    end

    // ---------------------------------------------------------------------
    // Ports
    // ---------------------------------------------------------------------

    logic [1:0]        clock, enable, write, reset, selected;
    logic [1:0][13:0]  address;
    logic [1:0][35:0]  data_in;
    logic [1:0][35:0]  data_out;
    logic [1:0][2:0]   select;

    assign clock[0]   = CLKAMUX == "INV" ? !CLKA : CLKA;
    assign clock[1]   = CLKBMUX == "INV" ? !CLKB : CLKB;
    assign enable     = {CEB, CEA};
    assign write      = {WEB, WEA};
    assign reset      = {RSTB, RSTA};
    assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign select[0]  = {CSA2, CSA1, CSA0};
    assign select[1]  = {CSB2, CSB1, CSB0};

    // The decode strings read "0bXYZ", and bit 0 of each digit's character
    // is its value
    assign selected[0] = select[0] == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    assign selected[1] = select[1] == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    assign data_in[0] = {18'b0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_in[1] = {18'b0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // The 36-bit word enters on both data inputs of port A and leaves on
    // both data outputs from port B
    wire [35:0] wide_in = {data_in[1][17:0], data_in[0][17:0]};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? data_out[1][17:0] : data_out[0][17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? data_out[1][35:18] : data_out[1][17:0];

    // ---------------------------------------------------------------------
    // Array
    // ---------------------------------------------------------------------

    logic [17:0] memory [1024];

    initial begin
        for (int word = 0; word < 1024; word++)
            memory[word] = INIT_ROWS[20 * word +: 18];
        data_out = '0;
    end

    function automatic int address_shift(int width);
        case (width)
            1:       return 0;
            2:       return 1;
            4:       return 2;
            9:       return 3;
            18:      return 4;
            default: return 5;
        endcase
    endfunction

    // Array bit that holds bit index of the word at an address
    function automatic int position(int width, logic [13:0] address, int index);
        int first = width * int'(address >> address_shift(width)) + index;
        if (width >= 9)
            return first;
        return 18 * (first / 16) + first % 16 + (first % 16 >= 8 ? 1 : 0);
    endfunction

    function automatic bit byte_enabled(int width, logic [13:0] address, int index);
        return width < 18 || address[index / 9];
    endfunction

    for (genvar side = 0; side < 2; side++) begin : g_port
        localparam int WIDTH   = side == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
        localparam bit THROUGH = side == 0 ? WRITEMODE_A == "WRITETHROUGH" : WRITEMODE_B == "WRITETHROUGH";
        localparam bit BEFORE  = side == 0 ? WRITEMODE_A == "READBEFOREWRITE" : WRITEMODE_B == "READBEFOREWRITE";

        wire [35:0] incoming = WIDE ? wide_in : data_in[side];
        wire        async    = RESETMODE == "ASYNC" && reset[side];

        always @(posedge clock[side] or posedge async) begin
            if (async || reset[side]) begin
                data_out[side] <= '0;
            end else if (enable[side] && selected[side]) begin
                logic [35:0] word;
                logic [35:0] written;
                int          location;

                word    = '0;
                written = '0;
                for (int index = 0; index < WIDTH; index++) begin
                    location       = position(WIDTH, address[side], index);
                    word[index]    = memory[location / 18][location % 18];
                    written[index] = word[index];
                    if (write[side] && byte_enabled(WIDTH, address[side], index)) begin
                        written[index] = incoming[index];
                        memory[location / 18][location % 18] <= incoming[index];
                    end
                end

                if (!write[side])  data_out[side] <= word;
                else if (THROUGH)  data_out[side] <= written;
                else if (BEFORE)   data_out[side] <= word;
            end
        end
    end

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
