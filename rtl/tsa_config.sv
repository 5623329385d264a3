// Configuration decoder

module tsa_config #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         config_valid,
    input  logic [127:0] config_data,
    input  logic         config_first,
    input  logic [127:0] config_next_data,

    output logic         loop_enable,
    output logic [15:0]  tau_init,
    output logic [23:0]  energy_seed,
    output logic [3:0]   loop_kp,
    output logic [3:0]   loop_ki,
    output logic [9:0]   capture_post,
    output logic [11:0]  fit_scale,
    output logic [4:0]   cev_shift,
    output logic [63:0]  lane_ref,
    output logic [63:0]  lane_deriv,
    output logic [31:0]  mask_low,
    output logic [31:0]  mask_high,
    output logic [111:0] segment_first,
    output logic [111:0] segment_length,
    output logic [79:0]  segment_repeat,

    output logic         arm,
    output logic         disarm,
    input  logic         armed,
    input  logic         packet_active,
    input  logic         summary_sent,
    input  logic         arm_ready,
    input  logic         start_ignored,
    input  logic [15:0]  packet_number,

    output logic         coef_write,
    output logic [7:0]   coef_write_address,
    output logic [31:0]  coef_write_data,
    output logic         seq_write,
    output logic [8:0]   seq_write_address,
    output logic [63:0]  seq_write_data,

    output logic         capture_arm,
    output logic         readback_start,
    output logic [9:0]   readback_first,
    output logic [10:0]  readback_count,
    input  logic         capture_frozen,
    input  logic         capture_trigger_armed,
    input  logic         readback_running,
    input  logic [9:0]   write_pointer,
    input  logic [9:0]   trigger_pointer,

    output logic         status_valid,
    output logic [63:0]  status_data,
    input  logic         status_ready,

    input  logic         bist_restart,
    input  logic         bist_done,
    input  logic         bist_aborted,
    input  logic [10:0]  bist_fail
);

    localparam logic [7:0] OP_NOP = 8'h00;
    localparam logic [7:0] OP_WRITE_REG = 8'h01;
    localparam logic [7:0] OP_WRITE_COEF = 8'h02;
    localparam logic [7:0] OP_WRITE_SEQ = 8'h03;
    localparam logic [7:0] OP_ARM = 8'h04;
    localparam logic [7:0] OP_CAPTURE_ARM = 8'h05;
    localparam logic [7:0] OP_READBACK = 8'h06;
    localparam logic [7:0] OP_STATUS = 8'h07;
    localparam logic [7:0] OP_DISARM = 8'h08;

    localparam logic [7:0] REG_CONTROL = 8'h00;
    localparam logic [7:0] REG_TAU_INIT = 8'h01;
    localparam logic [7:0] REG_ENERGY_SEED = 8'h02;
    localparam logic [7:0] REG_LOOP_GAIN = 8'h03;
    localparam logic [7:0] REG_CAPTURE_POST = 8'h04;
    localparam logic [7:0] REG_FIT_SCALE = 8'h05;
    localparam logic [7:0] REG_CEV_SHIFT = 8'h06;
    localparam logic [7:0] REG_LANE = 8'h10;
    localparam logic [7:0] REG_SEGMENT = 8'h20;
    localparam logic [7:0] REG_SEGMENT_REPEAT = 8'h28;

    logic [7:0]  opcode;
    logic [7:0]  register_address;
    logic [15:0] address;
    logic [63:0] data;
    logic [7:0]  next_opcode;
    logic [7:0]  next_register;

    logic        aligned;
    logic        command;
    logic        discard;
    logic        locked;
    logic        listed;
    logic        arm_allowed;

    logic        accept_nop;
    logic        accept_register;
    logic        accept_coef;
    logic        accept_seq;
    logic        accept_arm;
    logic        accept_capture_arm;
    logic        accept_readback;
    logic        accept_status;
    logic        accept_disarm;
    logic        accepted;
    logic        refused;
    logic        register_write;

    logic        coef_word;
    logic        seq_word;
    logic        readback_word;
    logic [REG_CEV_SHIFT:0] setting_target;
    logic [LANES-1:0] lane_target;
    logic [7:0]  segment_target;
    logic [7:0]  repeat_target;

    logic        config_error;
    logic        coef_valid;
    logic        seq_valid;
    logic        armed_now;
    logic        summary_owed;
    logic [9:0]  command_address;
    logic [63:0] command_data;
    logic [63:0] snapshot;

    assign opcode = config_data[127:120];
    assign address = config_data[111:96];
    assign data = config_data[63:0];
    assign register_address = address[7:0];
    assign next_opcode = config_next_data[127:120];
    assign next_register = config_next_data[103:96];

    // Decode the next word on the edge that loads config_data. That register loads on every edge,
    // so these flags always match config_data, and each clock gate enable below is one gate from
    // a flop instead of behind the opcode and address compares.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_word <= 1'b0;
            seq_word <= 1'b0;
            readback_word <= 1'b0;
            setting_target <= '0;
            lane_target <= '0;
            segment_target <= '0;
            repeat_target <= '0;
        end else begin
            coef_word <= next_opcode == OP_WRITE_COEF;
            seq_word <= next_opcode == OP_WRITE_SEQ;
            readback_word <= next_opcode == OP_READBACK && config_next_data[10:0] != '0;
            for (int k = 0; k <= REG_CEV_SHIFT; k++) begin
                setting_target[k] <= next_opcode == OP_WRITE_REG && next_register == 8'(k);
            end
            for (int k = 0; k < LANES; k++) begin
                lane_target[k] <= next_opcode == OP_WRITE_REG && next_register == REG_LANE + 8'(k);
            end
            for (int i = 0; i < 8; i++) begin
                segment_target[i] <= next_opcode == OP_WRITE_REG && next_register == REG_SEGMENT + 8'(i);
                repeat_target[i] <= next_opcode == OP_WRITE_REG && next_register == REG_SEGMENT_REPEAT + 8'(i);
            end
        end
    end

    // Discard words after reset and BIST until a packet's first word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else if (bist_restart) begin
            aligned <= 1'b0;
        end else if (config_valid && config_first) begin
            aligned <= 1'b1;
        end
    end

    assign command = config_valid & (aligned | config_first);
    assign discard = config_valid & ~aligned & ~config_first;

    // Armed as seen by the next word, ahead of the datapath's own flag
    assign armed_now = (armed & ~disarm) | arm;

    // Keep the lock after the packet until the last beat of its summary has left. The error
    // unit reads LOOP_GAIN, CONTROL, FIT_SCALE and CEV_SHIFT up to seven edges after the last
    // window is taken, and the scheduler reads the segments until the close.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summary_owed <= 1'b0;
        end else if (packet_active) begin
            summary_owed <= 1'b1;
        end else if (summary_sent) begin
            summary_owed <= 1'b0;
        end
    end

    assign locked = armed_now | packet_active | summary_owed;

    // A DISARM in flight means that the analyzer was armed with every other
    // ARM condition met and no packet since, so an ARM right behind it may go.
    assign arm_allowed = arm_ready | (disarm & armed);

    // Registers that the table lists
    always_comb begin
        listed = 1'b0;
        if (register_address <= REG_CEV_SHIFT) begin
            listed = 1'b1;
        end
        if (register_address[7:3] == REG_LANE[7:3]) begin
            listed = 1'b1;
        end
        if (register_address[7:4] == REG_SEGMENT[7:4]) begin
            listed = 1'b1;
        end
    end

    // Accept or refuse the command
    assign accept_nop = command && opcode == OP_NOP;
    assign accept_register = command && opcode == OP_WRITE_REG && listed && !locked;
    assign accept_coef = command && coef_word && !locked;
    assign accept_seq = command && seq_word && !locked;
    assign accept_arm = command && opcode == OP_ARM && !locked && arm_allowed && coef_valid && seq_valid;
    assign accept_capture_arm = command && opcode == OP_CAPTURE_ARM && !readback_running && !readback_start;
    assign accept_readback = command && readback_word && capture_frozen && !capture_arm
                             && !readback_running && !readback_start;
    assign accept_status = command && opcode == OP_STATUS && status_ready;
    assign accept_disarm = command && opcode == OP_DISARM && !packet_active;

    assign accepted = accept_nop | accept_register | accept_coef | accept_seq | accept_arm
                      | accept_capture_arm | accept_readback | accept_status | accept_disarm;
    assign refused = command & ~accepted;

    // Share the write enable of the listed registers
    assign register_write = command & ~locked;

    // Command pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm <= 1'b0;
            disarm <= 1'b0;
            coef_write <= 1'b0;
            seq_write <= 1'b0;
            capture_arm <= 1'b0;
            readback_start <= 1'b0;
            status_valid <= 1'b0;
        end else begin
            arm <= accept_arm;
            disarm <= accept_disarm;
            coef_write <= accept_coef;
            seq_write <= accept_seq;
            capture_arm <= accept_capture_arm;
            readback_start <= accept_readback;
            status_valid <= accept_status;
        end
    end

    // Sticky error and memory flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_error <= 1'b0;
            coef_valid <= 1'b0;
            seq_valid <= 1'b0;
        end else begin
            config_error <= (config_error & ~accept_status) | refused | discard | start_ignored;
            if (bist_restart) begin
                coef_valid <= 1'b0;
                seq_valid <= 1'b0;
            end else begin
                if (accept_coef) begin
                    coef_valid <= 1'b1;
                end
                if (accept_seq) begin
                    seq_valid <= 1'b1;
                end
            end
        end
    end

    // Hold the memory write and read-back arguments
    tsa_gated_register #(.WIDTH(74)) u_argument (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(accept_coef | accept_seq | accept_readback),
        .data({address[9:0], data}),
        .value({command_address, command_data})
    );

    assign coef_write_address = command_address[7:0];
    assign coef_write_data = command_data[31:0];
    assign seq_write_address = command_address[8:0];
    assign seq_write_data = command_data;
    assign readback_first = command_address;
    assign readback_count = command_data[10:0];

    // Take the status snapshot, with commands still in flight counted as done
    always_comb begin
        snapshot = '0;
        snapshot[63] = config_error;
        snapshot[62] = coef_valid;
        snapshot[61] = seq_valid;
        snapshot[60] = armed_now;
        snapshot[59] = packet_active;
        snapshot[58] = capture_frozen & ~capture_arm;
        snapshot[57] = capture_trigger_armed | capture_arm;
        snapshot[56] = readback_running | readback_start;
        snapshot[55:46] = write_pointer;
        snapshot[45:36] = trigger_pointer;
        // Show the BIST result only with done, since rst_n keeps it
        snapshot[35:25] = bist_fail & {11{bist_done}};
        snapshot[24] = bist_done;
        snapshot[23] = bist_aborted & bist_done;
        snapshot[15:0] = packet_number;
    end

    tsa_gated_register #(.WIDTH(64)) u_status (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(accept_status),
        .data(snapshot),
        .value(status_data)
    );

    // Control and loop registers
    tsa_gated_register #(.WIDTH(1)) u_control (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_CONTROL)]),
        .data(data[0]),
        .value(loop_enable)
    );

    tsa_gated_register #(.WIDTH(16)) u_tau_init (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_TAU_INIT)]),
        .data(data[15:0]),
        .value(tau_init)
    );

    tsa_gated_register #(.WIDTH(24)) u_energy_seed (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_ENERGY_SEED)]),
        .data(data[23:0]),
        .value(energy_seed)
    );

    tsa_gated_register #(.WIDTH(8)) u_loop_gain (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_LOOP_GAIN)]),
        .data(data[7:0]),
        .value({loop_ki, loop_kp})
    );

    tsa_gated_register #(.WIDTH(10)) u_capture_post (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_CAPTURE_POST)]),
        .data(data[9:0]),
        .value(capture_post)
    );

    tsa_gated_register #(.WIDTH(12)) u_fit_scale (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_FIT_SCALE)]),
        .data(data[11:0]),
        .value(fit_scale)
    );

    tsa_gated_register #(.WIDTH(5)) u_cev_shift (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write && setting_target[int'(REG_CEV_SHIFT)]),
        .data(data[4:0]),
        .value(cev_shift)
    );

    // Lane registers; lanes at or above LANES have none
    for (genvar k = 0; k < 8; k++) begin : gen_lane
        if (k < LANES) begin : gen_present
            tsa_gated_register #(.WIDTH(24)) u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .write(register_write && lane_target[k]),
                .data({data[27:24], data[19:0]}),
                .value({mask_low[4*k +: 4], mask_high[4*k +: 4], lane_deriv[8*k +: 8], lane_ref[8*k +: 8]})
            );
        end else begin : gen_absent
            assign lane_ref[8*k +: 8] = '0;
            assign lane_deriv[8*k +: 8] = '0;
            assign mask_low[4*k +: 4] = '0;
            assign mask_high[4*k +: 4] = '0;
        end
    end

    // Segment registers
    for (genvar i = 0; i < 8; i++) begin : gen_segment
        tsa_gated_register #(.WIDTH(28)) u_segment (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .write(register_write && segment_target[i]),
            .data({data[29:16], data[13:0]}),
            .value({segment_length[14*i +: 14], segment_first[14*i +: 14]})
        );

        tsa_gated_register #(.WIDTH(10)) u_repeat (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .write(register_write && repeat_target[i]),
            .data(data[9:0]),
            .value(segment_repeat[10*i +: 10])
        );
    end

endmodule
