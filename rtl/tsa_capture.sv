// Capture buffer writer and read-back

module tsa_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sample_valid,
    input  logic [127:0] sample_data,
    input  logic         sample_start,
    input  logic         capture_arm,
    input  logic [9:0]   capture_post,
    input  logic         readback_start,
    input  logic [9:0]   readback_first,
    input  logic [10:0]  readback_count,
    input  logic         readback_take,
    output logic         readback_valid,
    output logic [63:0]  readback_data,
    output logic         readback_last,
    input  logic         bist_hold,
    input  logic         bist_restart,
    output logic         frozen,
    output logic         trigger_armed,
    output logic         readback_running,
    output logic [9:0]   write_pointer,
    output logic [9:0]   trigger_pointer,
    output logic [7:0]   bank_men,
    output logic [7:0]   bank_wen,
    output logic [7:0]   bank_ren,
    output logic [7:0]   address_north,
    output logic [7:0]   address_south,
    output logic [127:0] din_north,
    output logic [127:0] din_south,
    input  logic [511:0] bank_dout
);

    // Capture states
    localparam logic [1:0] RUNNING = 2'd0;
    localparam logic [1:0] TRIGGER_ARMED = 2'd1;
    localparam logic [1:0] POST_TRIGGER = 2'd2;
    localparam logic [1:0] FROZEN = 2'd3;

    logic [1:0]     state;
    logic [1:0]     current;
    logic [9:0]     post_remaining;
    logic           write;
    logic           write_north;
    logic           write_south;

    logic [9:0]     issue_word;
    logic           issue_half;
    logic [11:0]    issue_remaining;
    logic [7:0]     load_pick;
    logic [7:0]     load_pick_q;
    logic [11:0]    load_remaining;
    logic [1:0]     ahead;
    logic [1:0]     landed;
    logic [2:0]     read_stage;
    logic           issue;
    logic           load;
    logic [2:0]     issue_bank;
    logic           issue_north;
    logic           issue_south;
    logic [63:0]    selected_dout;

    // A CAPTURE_ARM decoded in this cycle comes before the word now in E0
    assign current = capture_arm ? TRIGGER_ARMED : state;
    assign write = sample_valid && current != FROZEN;

    // Capture state and pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RUNNING;
            write_pointer <= '0;
            trigger_pointer <= '0;
            post_remaining <= '0;
        end else if (bist_restart) begin
            state <= RUNNING;
            write_pointer <= '0;
            trigger_pointer <= '0;
            post_remaining <= '0;
        end else begin
            state <= current;
            if (write) begin
                write_pointer <= write_pointer + 10'd1;
            end

            case (current)
                TRIGGER_ARMED: begin
                    if (sample_valid && sample_start) begin
                        trigger_pointer <= write_pointer;
                        post_remaining <= capture_post;
                        state <= (capture_post == '0) ? FROZEN : POST_TRIGGER;
                    end
                end
                POST_TRIGGER: begin
                    if (sample_valid) begin
                        post_remaining <= post_remaining - 10'd1;
                        if (post_remaining == 10'd1) begin
                            state <= FROZEN;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    assign frozen = state == FROZEN;
    assign trigger_armed = state == TRIGGER_ARMED;

    // Bank pairs 0 and 1 face the north channel, pairs 2 and 3 the south one
    assign write_north = write & ~write_pointer[1];
    assign write_south = write & write_pointer[1];
    assign issue_bank = {issue_word[1:0], issue_half};
    assign issue_north = issue & ~issue_word[1];
    assign issue_south = issue & issue_word[1];

    // Write data registers in the channels
    tsa_gated_register #(.WIDTH(128)) u_din_north (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_north),
        .data(sample_data),
        .value(din_north)
    );

    tsa_gated_register #(.WIDTH(128)) u_din_south (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(write_south),
        .data(sample_data),
        .value(din_south)
    );

    // Bank controls and addresses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_wen <= '0;
            bank_ren <= '0;
            bank_men <= '0;
            address_north <= '0;
            address_south <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                bank_wen[b] <= write && write_pointer[1:0] == 2'(b / 2);
                bank_ren[b] <= issue && issue_bank == 3'(b);
                bank_men[b] <= (write && write_pointer[1:0] == 2'(b / 2)) || (issue && issue_bank == 3'(b));
            end
            if (write_north) begin
                address_north <= write_pointer[9:2];
            end else if (issue_north) begin
                address_north <= issue_word[9:2];
            end
            if (write_south) begin
                address_south <= write_pointer[9:2];
            end else if (issue_south) begin
                address_south <= issue_word[9:2];
            end
        end
    end

    // Consecutive beats come from eight different banks in turn, so up to
    // three reads run ahead and each waits on its own bank's pin register.
    assign issue = readback_running && issue_remaining != '0 && (ahead != 2'd3 || load) && !bist_hold;
    assign load = (landed != 2'd0 || read_stage[2]) && (!readback_valid || readback_take);

    // Track reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= '0;
            ahead <= '0;
            landed <= '0;
        end else if (bist_hold || bist_restart) begin
            read_stage <= '0;
            ahead <= '0;
            landed <= '0;
        end else begin
            read_stage <= {read_stage[1:0], issue};
            ahead <= ahead + 2'(issue) - 2'(load);
            landed <= landed + 2'(read_stage[2]) - 2'(load);
        end
    end

    // Read-back pointers
    // The bank of the next beat to land is held one-hot and rotates on each load. Each bank then
    // has its own select flop beside its data, where a decoded bank number crossed the macro rows.
    // load_pick_q holds bank 0's select inverted, so that all eight select flops reset to 0 like
    // every other register of the block: the scan flops have a reset to 0 only, and a register
    // built from one behind inverters does not pair by name with its RTL register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_running <= 1'b0;
            issue_word <= '0;
            issue_half <= 1'b0;
            issue_remaining <= '0;
            load_pick_q <= '0;
            load_remaining <= '0;
            readback_valid <= 1'b0;
            readback_last <= 1'b0;
        end else if (bist_hold || bist_restart) begin
            readback_running <= 1'b0;
            issue_remaining <= '0;
            load_remaining <= '0;
            readback_valid <= 1'b0;
            readback_last <= 1'b0;
        end else if (readback_start) begin
            readback_running <= 1'b1;
            issue_word <= readback_first;
            issue_half <= 1'b0;
            issue_remaining <= {readback_count, 1'b0};
            load_pick_q <= (8'd1 << {readback_first[1:0], 1'b0}) ^ 8'd1;
            load_remaining <= {readback_count, 1'b0};
        end else begin
            if (issue) begin
                issue_half <= ~issue_half;
                issue_remaining <= issue_remaining - 12'd1;
                if (issue_half) begin
                    issue_word <= issue_word + 10'd1;
                end
            end

            if (load) begin
                load_pick_q <= {load_pick[6:0], load_pick[7]} ^ 8'd1;
                load_remaining <= load_remaining - 12'd1;
                readback_valid <= 1'b1;
                readback_last <= load_remaining == 12'd1;
            end else if (readback_take) begin
                readback_valid <= 1'b0;
                readback_last <= 1'b0;
            end

            if (readback_take && readback_last) begin
                readback_running <= 1'b0;
            end
        end
    end

    assign load_pick = load_pick_q ^ 8'd1;

    // Select the landed beat
    always_comb begin
        selected_dout = '0;
        for (int b = 0; b < 8; b++) begin
            selected_dout = selected_dout | (bank_dout[64 * b +: 64] & {64{load_pick[b]}});
        end
    end

    // Read-back beat register
    tsa_gated_register #(.WIDTH(64)) u_readback_data (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(load),
        .data(selected_dout),
        .value(readback_data)
    );

endmodule
