// Sunyani-TSA top level

module tsa #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] s_axis_tdata,
    input  logic [4:0]   s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic [1:0]   m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    input  logic         trst_n,
    output logic         tdo,
    output logic         tdo_en,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Reset
    logic         core_rst_n;

    // Input register
    logic         sample_valid;
    logic [127:0] sample_data;
    logic         sample_start;
    logic [2:0]   sample_start_index;
    logic         sample_last;
    logic         config_valid;
    logic [127:0] config_data;
    logic         config_first;

    // Configuration
    logic         loop_enable;
    logic [15:0]  tau_init;
    logic [3:0]   loop_kp;
    logic [3:0]   loop_ki;
    logic [9:0]   capture_post;
    logic [4:0]   cev_shift;
    logic [23:0]  energy_seed;
    logic [11:0]  fit_scale;
    // Lanes at or above LANES read as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  lane_ref;
    logic [63:0]  lane_deriv;
    logic [31:0]  lane_mask_low;
    logic [31:0]  lane_mask_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [111:0] segment_first;
    logic [111:0] segment_length;
    logic [79:0]  segment_repeat;
    logic         arm;
    logic         disarm;
    logic         coef_write;
    logic [7:0]   coef_write_address;
    logic [31:0]  coef_write_data;
    logic         seq_write;
    logic [8:0]   seq_write_address;
    logic [63:0]  seq_write_data;
    logic         capture_arm;
    logic         readback_start;
    logic [9:0]   readback_first;
    logic [10:0]  readback_count;
    logic         status_valid;
    logic [63:0]  status_data;
    logic         status_ready;

    // Datapath status
    logic         armed;
    logic         packet_active;
    logic         summary_sent;
    logic         arm_ready;
    logic         start_ignored;
    logic [15:0]  packet_number;

    // Capture
    logic         capture_frozen;
    logic         capture_trigger_armed;
    logic         readback_running;
    logic [9:0]   write_pointer;
    logic [9:0]   trigger_pointer;
    logic         readback_valid;
    logic [63:0]  readback_data;
    logic         readback_last;
    logic         readback_take;
    logic [7:0]   capture_men;
    logic [7:0]   capture_wen;
    logic [7:0]   capture_ren;
    logic [7:0]   capture_address_north;
    logic [7:0]   capture_address_south;
    logic [127:0] capture_din_north;
    logic [127:0] capture_din_south;
    logic [511:0] capture_dout;

    // Coefficient and chip-sequence memories
    logic         coef_men;
    logic         coef_wen;
    logic         coef_ren;
    logic [7:0]   coef_address;
    logic [31:0]  coef_din;
    logic [31:0]  coef_dout;
    logic [1:0]   seq_men;
    logic [1:0]   seq_wen;
    logic [1:0]   seq_ren;
    logic [7:0]   seq_address0;
    logic [7:0]   seq_address1;
    logic [63:0]  seq_din0;
    logic [63:0]  seq_din1;
    logic [63:0]  seq_dout0;
    logic [63:0]  seq_dout1;

    // Datapath internals
    logic [4*LANES-1:0]  mask_high;
    logic [4*LANES-1:0]  mask_low;
    logic [15:0]         tau;
    logic [7:0]          tau_next_fraction;
    logic                point_valid;
    logic [10*LANES-1:0] point_i;
    logic [10*LANES-1:0] point_q;
    logic                point_negative;
    logic [13:0]         point_slot;
    logic [7:0]          point_phase;
    logic                point_late;
    logic                corr_valid;
    logic [11:0]         corr_a_i;
    logic [11:0]         corr_a_q;
    logic [11:0]         corr_b_i;
    logic [11:0]         corr_b_q;
    logic [18:0]         corr_window_energy;
    logic [16*LANES-1:0] corr_lane_energy;
    logic                corr_negative;
    logic [13:0]         corr_slot;
    logic [7:0]          corr_phase;
    logic                corr_late;
    logic                close_valid;
    logic [15:0]         close_number;
    logic [15:0]         close_skipped;
    logic [15:0]         close_past_end;
    logic                close_interrupted;
    logic                record_valid;
    logic [63:0]         record_data;
    logic                summary_valid;
    logic [255:0]        summary_data;

    // Test
    logic         mbist_request;
    logic [3:0]   mbist_inject_select;
    logic         mbist_acknowledge;
    logic         mbist_done;
    logic         mbist_pass;
    logic         mbist_aborted;
    logic [10:0]  mbist_fail;
    logic         stream_enable;
    logic         bist_close;
    logic         bist_hold;
    logic         bist_restart;
    logic         bist_enable;
    logic         bist_men;
    logic         bist_wen;
    logic         bist_ren;
    logic [7:0]   bist_address;
    logic         bist_background;
    logic         bist_compare;
    logic         bist_expect;
    logic [10:0]  bist_inject;
    logic         bist_clear;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    tsa_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_sync(core_rst_n)
    );

    tsa_input u_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .stream_enable(stream_enable),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_start(sample_start),
        .sample_start_index(sample_start_index),
        .sample_last(sample_last),
        .config_valid(config_valid),
        .config_data(config_data),
        .config_first(config_first)
    );

    tsa_config #(
        .LANES(LANES)
    ) u_config (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .config_valid(config_valid),
        .config_data(config_data),
        .config_first(config_first),
        .config_next_data(s_axis_tdata),
        .loop_enable(loop_enable),
        .tau_init(tau_init),
        .energy_seed(energy_seed),
        .loop_kp(loop_kp),
        .loop_ki(loop_ki),
        .capture_post(capture_post),
        .fit_scale(fit_scale),
        .cev_shift(cev_shift),
        .lane_ref(lane_ref),
        .lane_deriv(lane_deriv),
        .mask_low(lane_mask_low),
        .mask_high(lane_mask_high),
        .segment_first(segment_first),
        .segment_length(segment_length),
        .segment_repeat(segment_repeat),
        .arm(arm),
        .disarm(disarm),
        .armed(armed),
        .packet_active(packet_active),
        .summary_sent(summary_sent),
        .arm_ready(arm_ready),
        .start_ignored(start_ignored),
        .packet_number(packet_number),
        .coef_write(coef_write),
        .coef_write_address(coef_write_address),
        .coef_write_data(coef_write_data),
        .seq_write(seq_write),
        .seq_write_address(seq_write_address),
        .seq_write_data(seq_write_data),
        .capture_arm(capture_arm),
        .readback_start(readback_start),
        .readback_first(readback_first),
        .readback_count(readback_count),
        .capture_frozen(capture_frozen),
        .capture_trigger_armed(capture_trigger_armed),
        .readback_running(readback_running),
        .write_pointer(write_pointer),
        .trigger_pointer(trigger_pointer),
        .status_valid(status_valid),
        .status_data(status_data),
        .status_ready(status_ready),
        .bist_restart(bist_restart),
        .bist_done(mbist_done),
        .bist_aborted(mbist_aborted),
        .bist_fail(mbist_fail)
    );

    tsa_capture u_capture (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_start(sample_start),
        .capture_arm(capture_arm),
        .capture_post(capture_post),
        .readback_start(readback_start),
        .readback_first(readback_first),
        .readback_count(readback_count),
        .readback_take(readback_take),
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .readback_last(readback_last),
        .bist_hold(bist_hold),
        .bist_restart(bist_restart),
        .frozen(capture_frozen),
        .trigger_armed(capture_trigger_armed),
        .readback_running(readback_running),
        .write_pointer(write_pointer),
        .trigger_pointer(trigger_pointer),
        .bank_men(capture_men),
        .bank_wen(capture_wen),
        .bank_ren(capture_ren),
        .address_north(capture_address_north),
        .address_south(capture_address_south),
        .din_north(capture_din_north),
        .din_south(capture_din_south),
        .bank_dout(capture_dout)
    );

    tsa_interp #(
        .LANES(LANES)
    ) u_interp (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_start(sample_start),
        .sample_start_index(sample_start_index),
        .sample_last(sample_last),
        .arm(arm),
        .disarm(disarm),
        .segment_first(segment_first),
        .segment_length(segment_length),
        .segment_repeat(segment_repeat),
        .coef_write(coef_write),
        .coef_write_address(coef_write_address),
        .coef_write_data(coef_write_data),
        .seq_write(seq_write),
        .seq_write_address(seq_write_address),
        .seq_write_data(seq_write_data),
        .bist_close(bist_close),
        .bist_hold(bist_hold),
        .coef_men(coef_men),
        .coef_wen(coef_wen),
        .coef_ren(coef_ren),
        .coef_address(coef_address),
        .coef_din(coef_din),
        .coef_dout(coef_dout),
        .seq_men(seq_men),
        .seq_wen(seq_wen),
        .seq_ren(seq_ren),
        .seq_address0(seq_address0),
        .seq_address1(seq_address1),
        .seq_din0(seq_din0),
        .seq_din1(seq_din1),
        .seq_dout0(seq_dout0),
        .seq_dout1(seq_dout1),
        .tau(tau),
        .tau_next_fraction(tau_next_fraction),
        .point_valid(point_valid),
        .point_i(point_i),
        .point_q(point_q),
        .point_negative(point_negative),
        .point_slot(point_slot),
        .point_phase(point_phase),
        .point_late(point_late),
        .close_valid(close_valid),
        .close_number(close_number),
        .close_skipped(close_skipped),
        .close_past_end(close_past_end),
        .close_interrupted(close_interrupted),
        .armed(armed),
        .packet_active(packet_active),
        .arm_ready(arm_ready),
        .start_ignored(start_ignored),
        .packet_number(packet_number)
    );

    tsa_corr #(
        .LANES(LANES)
    ) u_corr (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .lane_ref(lane_ref[8*LANES-1:0]),
        .lane_deriv(lane_deriv[8*LANES-1:0]),
        .point_valid(point_valid),
        .point_i(point_i),
        .point_q(point_q),
        .point_negative(point_negative),
        .point_slot(point_slot),
        .point_phase(point_phase),
        .point_late(point_late),
        .corr_valid(corr_valid),
        .corr_a_i(corr_a_i),
        .corr_a_q(corr_a_q),
        .corr_b_i(corr_b_i),
        .corr_b_q(corr_b_q),
        .corr_window_energy(corr_window_energy),
        .corr_lane_energy(corr_lane_energy),
        .corr_negative(corr_negative),
        .corr_slot(corr_slot),
        .corr_phase(corr_phase),
        .corr_late(corr_late)
    );

    assign mask_high = lane_mask_high[4*LANES-1:0];
    assign mask_low = lane_mask_low[4*LANES-1:0];

    tsa_error #(
        .LANES(LANES)
    ) u_error (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .arm(arm),
        .loop_enable(loop_enable),
        .tau_init(tau_init),
        .energy_seed(energy_seed),
        .loop_kp(loop_kp),
        .loop_ki(loop_ki),
        .fit_scale(fit_scale),
        .cev_shift(cev_shift),
        .mask_high(mask_high),
        .mask_low(mask_low),
        .corr_valid(corr_valid),
        .corr_a_i(corr_a_i),
        .corr_a_q(corr_a_q),
        .corr_b_i(corr_b_i),
        .corr_b_q(corr_b_q),
        .corr_window_energy(corr_window_energy),
        .corr_lane_energy(corr_lane_energy),
        .corr_negative(corr_negative),
        .corr_slot(corr_slot),
        .corr_phase(corr_phase),
        .corr_late(corr_late),
        .close_valid(close_valid),
        .close_number(close_number),
        .close_skipped(close_skipped),
        .close_past_end(close_past_end),
        .close_interrupted(close_interrupted),
        .tau(tau),
        .tau_next_fraction(tau_next_fraction),
        .record_valid(record_valid),
        .record_data(record_data),
        .summary_valid(summary_valid),
        .summary_data(summary_data)
    );

    tsa_packer u_packer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .record_valid(record_valid),
        .record_data(record_data),
        .summary_valid(summary_valid),
        .summary_data(summary_data),
        .status_valid(status_valid),
        .status_data(status_data),
        .status_ready(status_ready),
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .readback_last(readback_last),
        .readback_take(readback_take),
        .armed(armed),
        .packet_active(packet_active),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid)
    );

    // Last beat of a summary on the east port
    assign summary_sent = m_axis_tvalid & (m_axis_tuser == 2'd1) & m_axis_tlast;

    tsa_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .tdo_en(tdo_en),
        .mbist_request(mbist_request),
        .mbist_inject_select(mbist_inject_select),
        .mbist_acknowledge(mbist_acknowledge),
        .mbist_done(mbist_done),
        .mbist_pass(mbist_pass),
        .mbist_aborted(mbist_aborted),
        .mbist_fail(mbist_fail)
    );

    tsa_mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(mbist_request),
        .inject_select(mbist_inject_select),
        .fail(mbist_fail),
        .acknowledge(mbist_acknowledge),
        .done(mbist_done),
        .pass(mbist_pass),
        .aborted(mbist_aborted),
        .stream_enable(stream_enable),
        .bist_close(bist_close),
        .bist_hold(bist_hold),
        .bist_restart(bist_restart),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject),
        .bist_clear(bist_clear)
    );

    // Capture buffer, bank 2j holds bits 63..0 of pair j and bank 2j+1 bits 127..64
    tsa_sram_256x64 capture_bank0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[0]),
        .wen(capture_wen[0]),
        .ren(capture_ren[0]),
        .address(capture_address_north),
        .din(capture_din_north[63:0]),
        .dout(capture_dout[63:0]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[0]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[0])
    );

    tsa_sram_256x64 capture_bank1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[1]),
        .wen(capture_wen[1]),
        .ren(capture_ren[1]),
        .address(capture_address_north),
        .din(capture_din_north[127:64]),
        .dout(capture_dout[127:64]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[1]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[1])
    );

    tsa_sram_256x64 capture_bank2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[2]),
        .wen(capture_wen[2]),
        .ren(capture_ren[2]),
        .address(capture_address_north),
        .din(capture_din_north[63:0]),
        .dout(capture_dout[191:128]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[2]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[2])
    );

    tsa_sram_256x64 capture_bank3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[3]),
        .wen(capture_wen[3]),
        .ren(capture_ren[3]),
        .address(capture_address_north),
        .din(capture_din_north[127:64]),
        .dout(capture_dout[255:192]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[3]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[3])
    );

    tsa_sram_256x64 capture_bank4 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[4]),
        .wen(capture_wen[4]),
        .ren(capture_ren[4]),
        .address(capture_address_south),
        .din(capture_din_south[63:0]),
        .dout(capture_dout[319:256]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[4]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[4])
    );

    tsa_sram_256x64 capture_bank5 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[5]),
        .wen(capture_wen[5]),
        .ren(capture_ren[5]),
        .address(capture_address_south),
        .din(capture_din_south[127:64]),
        .dout(capture_dout[383:320]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[5]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[5])
    );

    tsa_sram_256x64 capture_bank6 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[6]),
        .wen(capture_wen[6]),
        .ren(capture_ren[6]),
        .address(capture_address_south),
        .din(capture_din_south[63:0]),
        .dout(capture_dout[447:384]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[6]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[6])
    );

    tsa_sram_256x64 capture_bank7 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(capture_men[7]),
        .wen(capture_wen[7]),
        .ren(capture_ren[7]),
        .address(capture_address_south),
        .din(capture_din_south[127:64]),
        .dout(capture_dout[511:448]),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[7]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[7])
    );

    // Interpolation coefficients
    tsa_sram_256x32 coef_mem (
        .clk(clk),
        .rst_n(core_rst_n),
        .men(coef_men),
        .wen(coef_wen),
        .ren(coef_ren),
        .address(coef_address),
        .din(coef_din),
        .dout(coef_dout),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[8]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[8])
    );

    // Chip sequence
    tsa_sram_256x64 chip_seq_bank0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(seq_men[0]),
        .wen(seq_wen[0]),
        .ren(seq_ren[0]),
        .address(seq_address0),
        .din(seq_din0),
        .dout(seq_dout0),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[9]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[9])
    );

    tsa_sram_256x64 chip_seq_bank1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .men(seq_men[1]),
        .wen(seq_wen[1]),
        .ren(seq_ren[1]),
        .address(seq_address1),
        .din(seq_din1),
        .dout(seq_dout1),
        .bist_enable(bist_enable),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_inject(bist_inject[10]),
        .bist_clear(bist_clear),
        .fail(mbist_fail[10])
    );

endmodule
