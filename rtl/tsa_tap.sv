// Test access port

module tsa_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,
    output logic        mbist_request,
    output logic [3:0]  mbist_inject_select,
    input  logic        mbist_acknowledge,
    input  logic        mbist_done,
    input  logic        mbist_pass,
    input  logic        mbist_aborted,
    input  logic [10:0] mbist_fail
);

    // Controller states
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
    localparam logic [3:0] SELECT_DR = 4'd2;
    localparam logic [3:0] CAPTURE_DR = 4'd3;
    localparam logic [3:0] SHIFT_DR = 4'd4;
    localparam logic [3:0] EXIT1_DR = 4'd5;
    localparam logic [3:0] PAUSE_DR = 4'd6;
    localparam logic [3:0] EXIT2_DR = 4'd7;
    localparam logic [3:0] UPDATE_DR = 4'd8;
    localparam logic [3:0] SELECT_IR = 4'd9;
    localparam logic [3:0] CAPTURE_IR = 4'd10;
    localparam logic [3:0] SHIFT_IR = 4'd11;
    localparam logic [3:0] EXIT1_IR = 4'd12;
    localparam logic [3:0] PAUSE_IR = 4'd13;
    localparam logic [3:0] EXIT2_IR = 4'd14;
    localparam logic [3:0] UPDATE_IR = 4'd15;

    localparam logic [3:0]  IDCODE = 4'b0001;
    localparam logic [3:0]  MBIST_START = 4'b1000;
    localparam logic [3:0]  MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h15A7054B;

    logic [3:0]  state;
    logic [3:0]  next_state;
    logic        tap_rst_n;
    logic        result_rst_n;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic [4:0]  start_register;
    logic        acknowledge_sync;
    logic        done_sync;
    logic [15:0] status_word;

    // Release the test reset in the test clock
    tsa_reset_sync u_reset_sync (
        .clk(tck),
        .rst_n(trst_n),
        .test_mode(test_mode),
        .rst_n_sync(tap_rst_n)
    );

    // Synchronize the handshake bits
    tsa_sync u_acknowledge_sync (
        .clk(tck),
        .rst_n(tap_rst_n),
        .d(mbist_acknowledge),
        .q(acknowledge_sync)
    );

    // Clear the copy of done with rst_n, which keeps the BIST result it qualifies, so that a
    // read during the reset sees done low instead of a result that the clk domain is leaving
    tsa_reset_sync u_result_reset_sync (
        .clk(tck),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_sync(result_rst_n)
    );

    tsa_sync u_done_sync (
        .clk(tck),
        .rst_n(result_rst_n),
        .d(mbist_done),
        .q(done_sync)
    );

    // Controller transitions
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction shift register
    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            ir_shift <= '0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0101;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Latch the instruction on the falling edge in Update-IR, as IEEE 1149.1 asks, so that it takes
    // effect even when tck stops low there
    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Status bits beyond the acknowledge are held stable only while done is
    // seen high, so they are read through that synchronized bit.
    assign status_word = {
        1'b0,
        mbist_fail & {11{done_sync}},
        mbist_aborted & done_sync,
        mbist_pass & done_sync,
        done_sync,
        acknowledge_sync
    };

    // Data registers
    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= IDCODE_VALUE;
                MBIST_START:  dr_shift <= {27'd0, start_register};
                MBIST_STATUS: dr_shift <= {16'd0, status_word};
                default:      dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_START:  dr_shift[4:0] <= {tdi, dr_shift[4:1]};
                MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
                default:      dr_shift[0] <= tdi;
            endcase
        end
    end

    // Load the request register on the falling edge in Update-DR, where a stopped tck rests
    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            start_register <= '0;
        end else if (state == UPDATE_DR && instruction == MBIST_START) begin
            start_register <= dr_shift[4:0];
        end
    end

    assign mbist_request = start_register[0];
    assign mbist_inject_select = start_register[4:1];

    // Drive tdo on the falling edge
    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule
