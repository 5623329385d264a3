// March C- sequencer

module tsa_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic [3:0]  inject_select,
    input  logic [10:0] fail,
    output logic        acknowledge,
    output logic        done,
    output logic        pass,
    output logic        aborted,
    output logic        stream_enable,
    output logic        bist_close,
    output logic        bist_hold,
    output logic        bist_restart,
    output logic        bist_enable,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_address,
    output logic        bist_background,
    output logic        bist_compare,
    output logic        bist_expect,
    output logic [10:0] bist_inject,
    output logic        bist_clear
);

    // Sequencer states
    localparam logic [3:0] SETTLE = 4'd0;
    localparam logic [3:0] IDLE = 4'd1;
    localparam logic [3:0] CLOSE = 4'd2;
    localparam logic [3:0] DRAIN = 4'd3;
    localparam logic [3:0] ENABLE = 4'd4;
    localparam logic [3:0] MARCH = 4'd5;
    localparam logic [3:0] DISABLE = 4'd6;
    localparam logic [3:0] LEAVE = 4'd7;
    localparam logic [3:0] FINISH = 4'd8;
    localparam logic [3:0] ANSWER = 4'd9;
    localparam logic [3:0] RELEASE = 4'd10;

    localparam int SETTLE_CYCLES = 3;
    localparam int CLOSE_CYCLES = 4;
    localparam int DRAIN_CYCLES = 64;

    logic [3:0]  state;
    logic [6:0]  count;
    logic        request_sync;
    logic        active;

    logic [2:0]  element;
    logic [7:0]  address;
    logic        write_phase;
    logic        last_op;
    logic [2:0]  next_element;
    logic [7:0]  next_address;
    logic        next_write_phase;
    logic        next_wen;
    logic        next_ren;
    logic        next_background;

    logic [3:0]  inject_held;
    logic [10:0] inject_target;
    logic        inject_armed;
    logic        read_stage;
    logic        expect_stage;

    // Synchronize the request
    tsa_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    // Decode the present March operation
    always_comb begin
        next_element = element;
        next_address = address;
        next_write_phase = 1'b0;
        last_op = 1'b0;

        case (element)
            3'd0: begin
                next_address = address + 8'd1;
                if (address == 8'hff) begin
                    next_element = 3'd1;
                end
            end
            3'd1, 3'd2: begin
                next_write_phase = ~write_phase;
                if (write_phase) begin
                    next_address = address + 8'd1;
                    if (address == 8'hff) begin
                        next_element = element + 3'd1;
                    end
                    if (address == 8'hff && element == 3'd2) begin
                        next_address = 8'hff;
                    end
                end
            end
            3'd3, 3'd4: begin
                next_write_phase = ~write_phase;
                if (write_phase) begin
                    next_address = address - 8'd1;
                    if (address == 8'h00) begin
                        next_element = element + 3'd1;
                    end
                    if (address == 8'h00 && element == 3'd4) begin
                        next_address = 8'h00;
                    end
                end
            end
            default: begin
                next_address = address + 8'd1;
                last_op = (address == 8'hff);
            end
        endcase
    end

    // Operation and data of the next step
    always_comb begin
        case (next_element)
            3'd0: begin
                next_wen = 1'b1;
                next_ren = 1'b0;
                next_background = 1'b0;
            end
            3'd1, 3'd3: begin
                next_wen = next_write_phase;
                next_ren = ~next_write_phase;
                next_background = next_write_phase;
            end
            3'd2, 3'd4: begin
                next_wen = next_write_phase;
                next_ren = ~next_write_phase;
                next_background = ~next_write_phase;
            end
            default: begin
                next_wen = 1'b0;
                next_ren = 1'b1;
                next_background = 1'b0;
            end
        endcase
    end

    // Decode the fault injection select
    always_comb begin
        inject_target = '0;
        if (inject_held >= 4'd1 && inject_held <= 4'd11) begin
            inject_target[inject_held - 4'd1] = 1'b1;
        end
    end

    // Sequence the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SETTLE;
            count <= '0;
            active <= 1'b0;
            acknowledge <= 1'b0;
            done <= 1'b0;
            bist_close <= 1'b0;
            bist_hold <= 1'b0;
            bist_restart <= 1'b0;
            bist_clear <= 1'b0;
            bist_enable <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_background <= 1'b0;
            element <= '0;
            address <= '0;
            write_phase <= 1'b0;
        end else begin
            bist_close <= 1'b0;
            bist_restart <= 1'b0;
            bist_clear <= 1'b0;
            count <= count + 7'd1;

            case (state)
                SETTLE: begin
                    // The synchronizer holds its reset value for two edges,
                    // so a request that stayed high through the reset is
                    // only seen after that.
                    if (count == 7'(SETTLE_CYCLES - 1)) begin
                        if (request_sync) begin
                            state <= ANSWER;
                            bist_clear <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                IDLE: begin
                    if (request_sync) begin
                        state <= CLOSE;
                        count <= '0;
                        active <= 1'b1;
                        done <= 1'b0;
                    end
                end

                CLOSE: begin
                    // Close only after the last accepted word has been
                    // decoded, so that an ARM taken as the stream stops is
                    // cancelled too.
                    if (count == 7'(CLOSE_CYCLES - 1)) begin
                        state <= DRAIN;
                        count <= '0;
                        bist_close <= 1'b1;
                        bist_hold <= 1'b1;
                    end
                end

                DRAIN: begin
                    // Wait long enough for the test clock side to see done
                    // fall before the status it qualifies changes.
                    if (count == 7'(DRAIN_CYCLES - 1)) begin
                        state <= ENABLE;
                        bist_enable <= 1'b1;
                        bist_clear <= 1'b1;
                    end
                end

                ENABLE: begin
                    state <= MARCH;
                    element <= '0;
                    address <= '0;
                    write_phase <= 1'b0;
                    bist_men <= 1'b1;
                    bist_wen <= 1'b1;
                    bist_ren <= 1'b0;
                    bist_background <= 1'b0;
                end

                MARCH: begin
                    element <= next_element;
                    address <= next_address;
                    write_phase <= next_write_phase;
                    bist_wen <= next_wen;
                    bist_ren <= next_ren;
                    bist_background <= next_background;
                    if (last_op) begin
                        state <= DISABLE;
                        bist_men <= 1'b0;
                        bist_wen <= 1'b0;
                        bist_ren <= 1'b0;
                    end
                end

                DISABLE: begin
                    state <= LEAVE;
                    bist_enable <= 1'b0;
                end

                LEAVE: begin
                    state <= FINISH;
                    active <= 1'b0;
                    bist_hold <= 1'b0;
                    bist_restart <= 1'b1;
                end

                FINISH: begin
                    state <= RELEASE;
                    done <= 1'b1;
                    acknowledge <= 1'b1;
                end

                ANSWER: begin
                    state <= RELEASE;
                    done <= 1'b1;
                    acknowledge <= 1'b1;
                end

                RELEASE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end

                default: ;
            endcase
        end
    end

    // Keep the result through rst_n. The TAP reads it behind its copy of done, which rst_n
    // clears at once, so it must only change while that copy is low: at the end of DRAIN and
    // when done rises.
    always_ff @(posedge clk) begin
        if (state == DRAIN && count == 7'(DRAIN_CYCLES - 1)) begin
            pass <= 1'b0;
            aborted <= 1'b0;
        end else if (state == FINISH) begin
            pass <= ~|fail;
        end else if (state == ANSWER) begin
            pass <= 1'b0;
            aborted <= 1'b1;
        end
    end

    // Compare two edges after each read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= 1'b0;
            expect_stage <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect <= 1'b0;
            bist_inject <= '0;
            inject_armed <= 1'b0;
            inject_held <= '0;
        end else begin
            read_stage <= bist_men & bist_ren;
            expect_stage <= bist_background;
            bist_compare <= read_stage;
            bist_expect <= expect_stage;
            bist_inject <= '0;
            if (state == IDLE && request_sync) begin
                inject_armed <= 1'b1;
                inject_held <= inject_select;
            end else if (read_stage && inject_armed) begin
                inject_armed <= 1'b0;
                bist_inject <= inject_target;
            end
        end
    end

    assign bist_address = address;
    assign stream_enable = ~active;

endmodule
