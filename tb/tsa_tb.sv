// Sunyani-TSA testbench

`timescale 1ns / 1ps

// Coupling faults planted in the SRAM models of tb/tsa_sram_models.sv
package tsa_tb_faults;
  localparam int COUNT = 2;
  int models = 0;
  bit armed = 1'b0;
  string macro [COUNT];
  int aggressor_address [COUNT];
  int aggressor_bit [COUNT];
  int victim_address [COUNT];
  int victim_bit [COUNT];
  int sites [COUNT];
  int disturbed [COUNT];
  int victim_reads [COUNT];
  logic [7:0] wrong_reads [COUNT];
endpackage

module tsa_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int MAX_ERRORS = 20;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam logic [143:0] END_LINE = '1;
  localparam logic [31:0] NO_EDGE = 32'hFFFF_FFFF;
  localparam logic [31:0] IDCODE_VALUE = 32'h15A7_054B;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // Beat kinds
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_SUMMARY = 2'd1;
  localparam logic [1:0] KIND_READBACK = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // Configuration opcodes
  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_WRITE_COEF = 8'h02;
  localparam logic [7:0] OP_WRITE_SEQ = 8'h03;
  localparam logic [7:0] OP_ARM = 8'h04;
  localparam logic [7:0] OP_CAPTURE_ARM = 8'h05;
  localparam logic [7:0] OP_READBACK = 8'h06;
  localparam logic [7:0] OP_STATUS = 8'h07;
  localparam logic [7:0] OP_DISARM = 8'h08;

  // Registers the bench follows
  localparam int REG_CONTROL = 'h00;
  localparam int REG_TAU_INIT = 'h01;
  localparam int REG_LOOP_GAIN = 'h03;
  localparam int REG_CAPTURE_POST = 'h04;
  localparam int REG_LANE = 'h10;
  localparam int REG_SEGMENT = 'h20;
  localparam int REG_SEGMENT_REPEAT = 'h28;

  // Sizes and timing from the interface document. LANES is the default of tsa, which the bench does not override.
  localparam int LANES = 4;
  localparam int HALF_SAMPLE = (LANES % 2 == 0) ? 128 : 0;
  localparam int SLOT_ENTRIES = 16384;
  localparam int SEQUENCE_WORDS = 512;
  localparam int CAPTURE_WORDS = 1024;
  localparam int ARM_TO_START = 16;
  localparam int TLAST_TO_SUMMARY = 22;
  localparam int CLOSE_DELAY = 2;
  localparam int TAKE_TO_LAUNCH = 14;
  localparam int UPDATE_VISIBLE = 9;
  localparam int RECORD_LATENCY = 15;
  localparam int LOOP_LATENCY = 10;
  localparam int RECORD_LIMIT = 18;
  localparam int LOOP_LIMIT = 11;
  localparam int STATUS_QUEUE = 16;
  localparam int READBACK_DRAIN = 8;
  localparam int ARM_TO_PAUSE = 4;
  localparam int SCAN_AHEAD = 64;

  // Relations between a replayed packet and its reference
  localparam int RELATION_NONE = 0;
  localparam int RELATION_MIRRORED = 1;
  localparam int RELATION_SEED_RAISED = 2;
  localparam int RELATION_FIRST_SILENCED = 3;

  // Device ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tsa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  real clk_period_ns = 7.518;
  int error_count = 0;
  bit checks_on = 1'b0;
  bit tap_checks_on = 1'b0;
  int unsigned clk_edges = 0;
  int stim_base = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start tck off the clk grid, since the two clocks are asynchronous
  initial begin
    #(13.3);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Failure reporting
  string failures [$];
  int failures_raised = 0;

  // Keep the report out of the callers, since every call site is inlined
  function automatic void fail(string reason);
    failures.push_back(reason);
    failures_raised++;
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  initial begin
    string reason;
    forever begin
      @(failures_raised);
      while (failures.size() > 0) begin
        reason = failures.pop_front();
        error_count++;
        $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
        $error("%s", reason);
        if (error_count >= MAX_ERRORS) begin
          $display("BENCH FAIL too many mismatches");
          $fatal(1, "too many mismatches");
        end
      end
    end
  end

  // Watchdog
  initial begin
    int unsigned limit;
    limit = WATCHDOG_CYCLES;
    void'($value$plusargs("watchdog=%d", limit));
    wait (clk_edges >= limit);
    $display("BENCH FAIL watchdog after %0d cycles", limit);
    $fatal(1, "watchdog");
  end

  // ------------------------------------------------------------------
  // Measured packets as the interface document defines them

  class measured_packet;
    int number;
    int start_index;
    int start_edge;
    int tlast_edge = -1;
    int close_edge = -1;
    int word_edges [$];
    bit loop_enable;
    logic [7:0] loop_gain;
    int tau_init;
    longint total_slots;
    bit interrupted;

    // Sequence and segments as they stood at the start
    logic [63:0] sequence_words [SEQUENCE_WORDS];
    bit sequence_known [SEQUENCE_WORDS];
    int segment_first [8];
    int segment_length [8];
    int segment_repeat [8];
    int segments;
    int walk_segment;
    int walk_pass;
    int walk_entry;
    int walk_slot;
    bit unknown_read;
    int pulse_slot [$];
    bit pulse_negative [$];
    bit pulse_repeated [$];

    // Decisions of the bench, made only while the loop is off
    int head;
    int predicted_skips;
    int predicted_slot [$];
    bit predicted_late [$];
    int predicted_launch [$];

    // Records seen
    int cursor;
    int passed_over;
    int records;
    int take_edges [$];
    int last_phase;
    int last_accept = -1;
    bit last_late;
    logic [31:0] amplitude_sum = '0;
    int mask_fails;
    logic [39:0] error_squares = '0;
    int error_peak;
    logic [31:0] error_sum = '0;
    logic [31:0] cev_sum = '0;
    logic [63:0] record_words [$];
    int record_offsets [$];
    logic [63:0] summary_words [4];

    // Packet that this one replays, and how their records must relate
    measured_packet reference;
    int relation;

    // Inputs of the phase check: the words from four before the start word on, and the settings at the start
    bit phase_checked;
    logic [127:0] sample_words [$];
    logic [31:0] coefficients [256];
    bit coefficient_known [256];
    logic signed [7:0] reference_weights [LANES];
    longint unwrapped_q;
    int phase_wraps_up;
    int phase_wraps_down;
    int phase_changes;
    int phase_teeth;
    int base_teeth;

    // Walk the segments to the next slot with a pulse
    function bit extend();
      int entry;
      int slot;
      bit repeated;
      logic [1:0] code;
      while (walk_segment < segments) begin
        entry = (segment_first[walk_segment] + walk_entry) % SLOT_ENTRIES;
        if (!sequence_known[entry / 32]) unknown_read = 1'b1;
        code = sequence_words[entry / 32][2 * (entry % 32) +: 2];
        slot = walk_slot;
        repeated = walk_pass > 0;
        walk_slot++;
        walk_entry++;
        if (walk_entry == segment_length[walk_segment]) begin
          walk_entry = 0;
          walk_pass++;
          if (walk_pass > segment_repeat[walk_segment]) begin
            walk_pass = 0;
            walk_segment++;
          end
        end
        if (code == 2'b01 || code == 2'b11) begin
          pulse_slot.push_back(slot);
          pulse_negative.push_back(code == 2'b11);
          pulse_repeated.push_back(repeated);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit has_pulse(int index);
      while (pulse_slot.size() <= index)
        if (!extend()) return 1'b0;
      return 1'b1;
    endfunction

    // Count packet words accepted after edge first and before edge last
    function int words_between(int first, int last);
      int count;
      count = 0;
      for (int i = word_edges.size() - 1; i >= 0 && word_edges[i] > first; i--)
        if (word_edges[i] < last) count++;
      return count;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Control state followed from the words that the DUT accepts

  typedef enum int {CAPTURE_RUNNING, CAPTURE_ARMED, CAPTURE_POST, CAPTURE_FROZEN} capture_state_t;

  logic [31:0] track_registers [64];
  logic [63:0] track_sequence [SEQUENCE_WORDS];
  bit track_sequence_known [SEQUENCE_WORDS];
  logic [127:0] track_capture [CAPTURE_WORDS];
  bit track_capture_known [CAPTURE_WORDS];
  logic [31:0] track_coefficients [256];
  bit track_coefficient_known [256];
  logic [127:0] track_history [4] = '{default: '0};
  bit phase_checks = 1'b0;
  bit track_discarding = 1'b1;
  bit track_coef_valid = 1'b0;
  bit track_seq_valid = 1'b0;
  bit track_config_error = 1'b0;
  bit track_armed = 1'b0;
  int track_arm_edge = 0;
  int track_arm_tau = 0;
  bit track_had_summary = 1'b0;
  int track_summary_edge = 0;
  int track_arm_waiting = -1;
  int track_packet_number = 0;
  measured_packet track_packet;
  measured_packet open_packets [$];
  capture_state_t track_capture_state = CAPTURE_RUNNING;
  int track_write_pointer = 0;
  int track_trigger_pointer = 0;
  bit track_trigger_known = 1'b1;
  int track_post_left = 0;
  bit track_readback = 1'b0;
  logic [64:0] readback_expected [$];
  int readback_cut_edge = -1;
  logic [63:0] status_expected [$];
  bit status_trigger_known [$];
  bit port_was_ready = 1'b0;

  // Events that the runs must reach
  int arm_refused_summary = 0;
  int arm_refused_invalid = 0;
  int arm_refused_locked = 0;
  int start_early = 0;
  int start_unarmed = 0;
  int start_in_packet = 0;
  int discarded_words = 0;
  int locked_writes [4] = '{0, 0, 0, 0};
  int disarm_refused = 0;
  int readback_refused = 0;
  int capture_arm_refused = 0;
  int unknown_refused = 0;
  int readback_unwritten = 0;
  int readback_held = 0;
  int packets_started = 0;
  int packets_cut_by_reset = 0;
  int packets_cut_by_bist = 0;
  int late_records = 0;
  int shared_words = 0;
  int phase_wraps = 0;
  int slots_past_limit = 0;
  int repeated_records = 0;
  int skips_total = 0;
  int late_after_skip = 0;
  int dense_packets = 0;
  logic [7:0] slot0_indices = '0;
  measured_packet summarized [$];
  measured_packet replay_reference;
  int replay_relation = RELATION_NONE;
  int related_records = 0;
  int arm_gap_refused = -(1 << 30);
  int arm_gap_accepted = 1 << 30;
  int start_gap_ignored = -1;
  int start_gap_honoured = 1 << 30;

  // Test the handle in an if of its own, since Verilator 5.046 loses a handle compare inside a logical or
  function automatic bit packet_open();
    if (track_packet != null) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit register_listed(logic [7:0] address);
    return address <= 8'h06 || (address >= 8'h10 && address <= 8'h17) || (address >= 8'h20 && address <= 8'h2F);
  endfunction

  // Packet word on which the window of a slot completes
  function automatic int window_word(int slot, int tau, int start_index);
    int shifted, base;
    shifted = tau + HALF_SAMPLE;
    base = 8 * slot + (shifted >>> 8) - LANES / 2;
    return (base + LANES + 1 + start_index) >>> 3;
  endfunction

  function automatic int phase_of(int tau);
    return (tau + HALF_SAMPLE) & 255;
  endfunction

  function automatic void track_reset();
    for (int a = 0; a < 64; a++) track_registers[a] = '0;
    for (int w = 0; w < SEQUENCE_WORDS; w++) track_sequence_known[w] = 1'b0;
    for (int w = 0; w < CAPTURE_WORDS; w++) track_capture_known[w] = 1'b0;
    for (int e = 0; e < 256; e++) track_coefficient_known[e] = 1'b0;
    for (int w = 0; w < 4; w++) track_history[w] = '0;
    if (track_packet != null) packets_cut_by_reset++;
    track_packet = null;
    open_packets.delete();
    track_discarding = 1'b1;
    track_coef_valid = 1'b0;
    track_seq_valid = 1'b0;
    track_config_error = 1'b0;
    track_armed = 1'b0;
    track_had_summary = 1'b0;
    track_arm_waiting = -1;
    track_packet_number = 0;
    track_capture_state = CAPTURE_RUNNING;
    track_write_pointer = 0;
    track_trigger_pointer = 0;
    track_trigger_known = 1'b1;
    track_post_left = 0;
    track_readback = 1'b0;
    readback_expected.delete();
    readback_cut_edge = -1;
    status_expected.delete();
    status_trigger_known.delete();
    port_was_ready = 1'b0;
  endfunction

  // Let beats of a read-back in flight when BIST takes the port leave for a few cycles, since the interface
  // document does not bound the cancellation, and refuse later ones
  function automatic void drop_cut_readback(int edge_number);
    if (readback_cut_edge >= 0 && edge_number > readback_cut_edge + READBACK_DRAIN) begin
      readback_expected.delete();
      readback_cut_edge = -1;
    end
  endfunction

  // Apply the end of a BIST run when the port is taken. The interface document does not say whether
  // ARM survives a run; the bench takes it as cancelled, which no run depends on.
  function automatic void track_bist(int edge_number);
    if (track_packet != null) begin
      track_packet.interrupted = 1'b1;
      track_packet.close_edge = edge_number;
      track_packet = null;
      packets_cut_by_bist++;
    end
    for (int w = 0; w < SEQUENCE_WORDS; w++) begin
      track_sequence[w] = '0;
      track_sequence_known[w] = 1'b1;
    end
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      track_capture[w] = '0;
      track_capture_known[w] = 1'b1;
    end
    for (int e = 0; e < 256; e++) begin
      track_coefficients[e] = '0;
      track_coefficient_known[e] = 1'b1;
    end
    track_armed = 1'b0;
    track_coef_valid = 1'b0;
    track_seq_valid = 1'b0;
    track_capture_state = CAPTURE_RUNNING;
    track_write_pointer = 0;
    track_trigger_known = 1'b0;
    track_readback = 1'b0;
    if (readback_expected.size() > 0) readback_cut_edge = edge_number;
    track_discarding = 1'b1;
  endfunction

  // Decide the head slot once per cycle, as the scheduler must with a fixed tau
  function automatic void decide(measured_packet p, int edge_number);
    int slot, complete, newest;
    if (!p.has_pulse(p.head)) return;
    slot = p.pulse_slot[p.head];
    complete = window_word(slot, p.tau_init, p.start_index);
    newest = p.word_edges.size() - 1;
    if (complete > newest) return;
    if (complete >= newest - 1) begin
      p.predicted_slot.push_back(slot);
      p.predicted_late.push_back(complete == newest - 1);
      p.predicted_launch.push_back(edge_number + TAKE_TO_LAUNCH);
    end else begin
      p.predicted_skips++;
    end
    p.head++;
  endfunction

  function automatic logic [63:0] status_fields();
    logic [63:0] value;
    value = '0;
    value[63] = track_config_error;
    value[62] = track_coef_valid;
    value[61] = track_seq_valid;
    value[60] = track_armed;
    value[59] = packet_open();
    value[58] = track_capture_state == CAPTURE_FROZEN;
    value[57] = track_capture_state == CAPTURE_ARMED;
    value[56] = track_readback;
    value[55:46] = 10'(track_write_pointer);
    value[45:36] = 10'(track_trigger_pointer);
    value[15:0] = 16'(track_packet_number);
    return value;
  endfunction

  function automatic void start_packet(int edge_number, int start_index, bit last);
    measured_packet p;
    int length;
    p = new();
    p.number = track_packet_number;
    track_packet_number = (track_packet_number + 1) % 65536;
    p.start_index = start_index;
    p.start_edge = edge_number;
    p.word_edges.push_back(edge_number);
    p.loop_enable = track_registers[REG_CONTROL][0];
    p.loop_gain = track_registers[REG_LOOP_GAIN][7:0];
    p.tau_init = track_arm_tau;
    p.segments = 0;
    p.total_slots = 0;
    for (int i = 0; i < 8; i++) begin
      length = int'(track_registers[REG_SEGMENT + i][29:16]);
      if (length == 0) break;
      p.segment_first[i] = int'(track_registers[REG_SEGMENT + i][13:0]);
      p.segment_length[i] = length;
      p.segment_repeat[i] = int'(track_registers[REG_SEGMENT_REPEAT + i][9:0]);
      p.total_slots += longint'(length) * longint'(p.segment_repeat[i] + 1);
      p.segments++;
    end
    for (int w = 0; w < SEQUENCE_WORDS; w++) begin
      p.sequence_words[w] = track_sequence[w];
      p.sequence_known[w] = track_sequence_known[w];
    end
    p.phase_checked = phase_checks;
    if (phase_checks) begin
      for (int w = 0; w < 4; w++) p.sample_words.push_back(track_history[w]);
      for (int e = 0; e < 256; e++) begin
        p.coefficients[e] = track_coefficients[e];
        p.coefficient_known[e] = track_coefficient_known[e];
      end
      for (int k = 0; k < LANES; k++) p.reference_weights[k] = track_registers[REG_LANE + k][7:0];
      p.unwrapped_q = longint'(track_arm_tau) + HALF_SAMPLE;
    end
    p.relation = replay_relation;
    if (replay_relation != RELATION_NONE) begin
      p.reference = replay_reference;
      replay_relation = RELATION_NONE;
    end
    track_armed = 1'b0;
    track_packet = p;
    open_packets.push_back(p);
    packets_started++;
    if (last) p.tlast_edge = edge_number;
  endfunction

  function automatic void track_sample(int edge_number, logic [127:0] data, logic [4:0] user, bit last);
    bit start, extends_packet;
    int written;
    start = user[1];

    // Capture buffer
    if (track_capture_state != CAPTURE_FROZEN) begin
      written = track_write_pointer;
      track_capture[written] = data;
      track_capture_known[written] = 1'b1;
      track_write_pointer = (track_write_pointer + 1) % CAPTURE_WORDS;
      if (track_capture_state == CAPTURE_ARMED && start) begin
        track_trigger_pointer = written;
        track_trigger_known = 1'b1;
        track_post_left = int'(track_registers[REG_CAPTURE_POST][9:0]);
        track_capture_state = (track_post_left != 0) ? CAPTURE_POST : CAPTURE_FROZEN;
      end else if (track_capture_state == CAPTURE_POST) begin
        track_post_left--;
        if (track_post_left == 0) track_capture_state = CAPTURE_FROZEN;
      end
    end

    // Measured packet
    extends_packet = 1'b0;
    if (packet_open()) extends_packet = track_packet.tlast_edge < 0;
    if (extends_packet) begin
      track_packet.word_edges.push_back(edge_number);
      if (track_packet.phase_checked) track_packet.sample_words.push_back(data);
      if (last) track_packet.tlast_edge = edge_number;
      if (start) begin
        track_config_error = 1'b1;
        start_in_packet++;
      end
    end else if (start && packet_open()) begin
      track_config_error = 1'b1;
      start_in_packet++;
    end else if (start) begin
      if (track_armed && edge_number >= track_arm_edge + ARM_TO_START) begin
        if (edge_number - track_arm_edge < start_gap_honoured) start_gap_honoured = edge_number - track_arm_edge;
        start_packet(edge_number, int'(user[4:2]), last);
        if (track_packet.phase_checked) track_packet.sample_words.push_back(data);
      end else begin
        track_config_error = 1'b1;
        if (track_armed) begin
          start_early++;
          if (edge_number - track_arm_edge > start_gap_ignored) start_gap_ignored = edge_number - track_arm_edge;
        end else begin
          start_unarmed++;
        end
      end
    end

    // Keep the last four sample words for the history of the next packet
    for (int w = 0; w < 3; w++) track_history[w] = track_history[w + 1];
    track_history[3] = data;
  endfunction

  function automatic void track_command(int edge_number, logic [127:0] data, bit first);
    logic [7:0] opcode;
    logic [15:0] address;
    logic [63:0] value;
    int count, word;
    bit locked, accepted;

    // Discard words until the first word of a configuration packet
    if (track_discarding) begin
      if (!first) begin
        track_config_error = 1'b1;
        discarded_words++;
        return;
      end
      track_discarding = 1'b0;
    end

    opcode = data[127:120];
    address = data[111:96];
    value = data[63:0];
    // Writes and ARM wait from ARM until the last beat of the packet's summary has left
    locked = track_armed || open_packets.size() > 0;
    accepted = 1'b1;
    case (opcode)
      OP_NOP: ;
      OP_WRITE_REG: begin
        if (!register_listed(address[7:0])) begin
          accepted = 1'b0;
          unknown_refused++;
        end else if (locked) begin
          accepted = 1'b0;
          locked_writes[1]++;
        end else begin
          // The loop filter reads LOOP_GAIN one edge ahead of the update, so check that no accepted
          // write changes it from the start of a packet until its summary
          if (address[7:0] == REG_LOOP_GAIN && open_packets.size() > 0
              && value[7:0] != track_registers[REG_LOOP_GAIN][7:0])
            fail($sformatf("LOOP_GAIN changed at edge %0d before the summary of packet %0d",
                           edge_number, open_packets[0].number));
          track_registers[address[5:0]] = value[31:0];
        end
      end
      OP_WRITE_COEF: begin
        if (locked) begin
          accepted = 1'b0;
          locked_writes[2]++;
        end else begin
          track_coefficients[address[7:0]] = value[31:0];
          track_coefficient_known[address[7:0]] = 1'b1;
          track_coef_valid = 1'b1;
        end
      end
      OP_WRITE_SEQ: begin
        if (locked) begin
          accepted = 1'b0;
          locked_writes[3]++;
        end else begin
          track_sequence[address[8:0]] = value;
          track_sequence_known[address[8:0]] = 1'b1;
          track_seq_valid = 1'b1;
        end
      end
      OP_ARM: begin
        accepted = 1'b0;
        if (track_armed || packet_open()) arm_refused_locked++;
        else if (locked) arm_refused_summary++;
        else if (!track_coef_valid || !track_seq_valid) arm_refused_invalid++;
        else accepted = 1'b1;

        // Measure ARM against the summary's last beat, once that beat is seen
        if (locked && !track_armed && !packet_open()) track_arm_waiting = edge_number;
        if (accepted && track_had_summary && edge_number - track_summary_edge < arm_gap_accepted)
          arm_gap_accepted = edge_number - track_summary_edge;
        if (accepted) begin
          track_armed = 1'b1;
          track_arm_edge = edge_number;
          track_arm_tau = int'(signed'(track_registers[REG_TAU_INIT][15:0]));
        end
      end
      OP_CAPTURE_ARM: begin
        if (track_readback) begin
          accepted = 1'b0;
          capture_arm_refused++;
        end else begin
          track_capture_state = CAPTURE_ARMED;
        end
      end
      OP_READBACK: begin
        count = int'(value[10:0]);
        if (track_capture_state != CAPTURE_FROZEN || track_readback || count == 0) begin
          accepted = 1'b0;
          readback_refused++;
        end else begin
          track_readback = 1'b1;
          for (int n = 0; n < count; n++) begin
            word = (int'(address[9:0]) + n) % CAPTURE_WORDS;
            if (!track_capture_known[word]) readback_unwritten++;
            readback_expected.push_back({1'b0, track_capture[word][63:0]});
            readback_expected.push_back({n == count - 1, track_capture[word][127:64]});
          end
        end
      end
      OP_STATUS: begin
        if (status_expected.size() >= STATUS_QUEUE) begin
          accepted = 1'b0;
        end else begin
          status_expected.push_back(status_fields());
          status_trigger_known.push_back(track_trigger_known);
          track_config_error = 1'b0;
        end
      end
      OP_DISARM: begin
        if (track_packet != null) begin
          accepted = 1'b0;
          disarm_refused++;
        end else begin
          track_armed = 1'b0;
        end
      end
      default: begin
        accepted = 1'b0;
        unknown_refused++;
      end
    endcase
    if (!accepted) track_config_error = 1'b1;
  endfunction

  // Follow one rising edge of clk: BIST, the scheduler's decision, packet close, then the accepted word
  function automatic void track_edge(int edge_number);
    drop_cut_readback(edge_number);
    if (!s_axis_tready) begin
      if (port_was_ready) track_bist(edge_number);
      port_was_ready = 1'b0;
      return;
    end
    port_was_ready = 1'b1;

    if (track_packet != null) begin
      if (!track_packet.loop_enable) decide(track_packet, edge_number);
      if (track_packet.tlast_edge >= 0 && edge_number == track_packet.tlast_edge + CLOSE_DELAY) begin
        track_packet.close_edge = edge_number;
        track_packet = null;
      end
    end

    if (s_axis_tvalid) begin
      if (s_axis_tuser[0]) track_command(edge_number, s_axis_tdata, s_axis_tuser[1]);
      else track_sample(edge_number, s_axis_tdata, s_axis_tuser, s_axis_tlast);
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n) track_edge(int'(clk_edges) + 1);
  end

  // ------------------------------------------------------------------
  // Output beats judged against the followed state

  function automatic int saturate_count(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int magnitude_of(logic [9:0] value);
    return signed'(value) < 0 ? -int'(signed'(value)) : int'(signed'(value));
  endfunction

  // Judge a record of a replayed packet against the record of its reference at the same position
  function automatic void judge_related(measured_packet p, logic [63:0] data, int offset);
    measured_packet reference;
    logic [63:0] want;
    int index;
    bit same_offset;
    reference = p.reference;
    index = p.records;
    if (index >= reference.record_words.size()) begin
      fail($sformatf("replay of packet %0d has more records than the packet", reference.number));
      return;
    end
    want = reference.record_words[index];
    same_offset = offset == reference.record_offsets[index];
    case (p.relation)
      RELATION_MIRRORED: begin
        check(data == (want ^ 64'h2) && same_offset, $sformatf("mirrored record %0d is %016h at offset %0d, want %016h at %0d",
              index, data, offset, want ^ 64'h2, reference.record_offsets[index]));
        related_records++;
      end
      RELATION_SEED_RAISED: begin
        if (index < 2) begin
          check(same_offset && {data[63:22], data[11:0]} == {want[63:22], want[11:0]},
                $sformatf("record %0d with a raised seed is %016h, want %016h but for timing_error", index, data, want));
          check(magnitude_of(data[21:12]) < magnitude_of(want[21:12]),
                $sformatf("record %0d with a four times higher seed has timing_error %0d, and %0d before", index,
                signed'(data[21:12]), signed'(want[21:12])));
          related_records++;
        end
      end
      RELATION_FIRST_SILENCED: begin
        if (index == 0) begin
          check(same_offset && data[41:32] < want[41:32], $sformatf("silenced first pulse has amplitude %0d, and %0d before",
                data[41:32], want[41:32]));
          related_records++;
        end
        if (index == 1) begin
          check(same_offset && data == want, $sformatf("second record %016h changed to %016h when only the first pulse was silenced",
                want, data));
          related_records++;
        end
      end
      default: ;
    endcase
  endfunction

  // Samples of a checked packet by position, with the four words before the start word in front
  function automatic int sample_part(measured_packet p, int position, bit quadrature);
    int index;
    logic [127:0] word;
    index = position + p.start_index + 32;
    if (index < 0 || index / 8 >= p.sample_words.size()) begin
      fail($sformatf("phase check of packet %0d reads sample position %0d, which it does not hold", p.number, position));
      return 0;
    end
    word = p.sample_words[index / 8];
    return int'(signed'(word[16 * (index % 8) + 8 * quadrature +: 8]));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // Amplitude and carrier of the window at base with the taps of one phase, formed as the plan's datapath
  // arithmetic forms them: interpolation, C0, A and eight vectoring steps
  function automatic logic [19:0] window_fields(measured_packet p, int base, int phase, bit negative);
    int angles [8] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81};
    int taps [4];
    int parts [2];
    int accumulator, point, correlation, x, y, z, x_shift, y_shift;
    for (int j = 0; j < 4; j++) taps[j] = int'(signed'(p.coefficients[phase][8 * j +: 8]));
    for (int part = 0; part < 2; part++) begin
      correlation = 0;
      for (int k = 0; k < LANES; k++) begin
        accumulator = 0;
        for (int j = 0; j < 4; j++) accumulator += taps[j] * sample_part(p, base + k - 1 + j, part[0]);
        point = clamp((accumulator + 32) >>> 6, -512, 511);
        correlation += int'(p.reference_weights[k]) * point;
      end
      parts[part] = clamp((negative ? -correlation : correlation) >>> 6, -2048, 2047);
    end
    x = parts[0];
    y = parts[1];
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 8; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x += y_shift;
        y -= x_shift;
        z += angles[i];
      end else begin
        x -= y_shift;
        y += x_shift;
        z -= angles[i];
      end
    end
    return {10'(clamp(x >>> 3, 0, 1023)), 10'((z & 'hFFFF) >>> 6)};
  endfunction

  // Recompute a record's amplitude and carrier from the coefficients of the phase it reports and the window
  // base of the same tau. tau moves by less than half a sample between records, so the phase steps unwrap
  // into tau. Count the records at which the previous record's phase, or a base one sample off, would have
  // given other fields.
  function automatic void judge_phase(measured_packet p, logic [63:0] data, int full_slot, int take);
    int phase, previous_phase, delta, base;
    longint previous_q;
    logic [19:0] fields;
    phase = int'(data[49:42]);
    previous_q = p.unwrapped_q;
    previous_phase = int'(previous_q & 255);
    delta = (phase - previous_phase) & 255;
    if (delta >= 128) delta -= 256;
    p.unwrapped_q = previous_q + delta;
    base = 8 * full_slot + int'(p.unwrapped_q >>> 8) - LANES / 2;
    if (!p.coefficient_known[phase]) begin
      fail($sformatf("record of slot %0d uses coef_mem entry %0d, which was never written", full_slot, phase));
      return;
    end
    fields = window_fields(p, base, phase, data[1]);
    check(fields == data[41:22], $sformatf("record of slot %0d at phase %0d: amplitude %0d carrier %0d, want %0d and %0d from its window at %0d",
          full_slot, phase, data[41:32], signed'(data[31:22]), fields[19:10], signed'(fields[9:0]), base));
    if (p.records > 0 && take == p.take_edges[p.records - 1] + 1 && delta != 0) begin
      p.phase_changes++;
      if ((p.unwrapped_q >>> 8) > (previous_q >>> 8)) p.phase_wraps_up++;
      if ((p.unwrapped_q >>> 8) < (previous_q >>> 8)) p.phase_wraps_down++;
      if (window_fields(p, base, previous_phase, data[1]) != fields) p.phase_teeth++;
    end
    if (window_fields(p, base - 1, phase, data[1]) != fields && window_fields(p, base + 1, phase, data[1]) != fields)
      p.base_teeth++;
  endfunction

  function automatic void observe_record(logic [63:0] data, int launch, int accept);
    measured_packet p;
    int slot, phase, take, index, full_slot, newer, magnitude, previous_take;
    bit late, negative, found, updated;
    logic signed [9:0] timing_error;

    if (open_packets.size() == 0) begin
      fail($sformatf("record of slot %0d outside any packet at edge %0d", data[63:50], launch));
      return;
    end
    p = open_packets[0];
    slot = int'(data[63:50]);
    phase = int'(data[49:42]);
    late = data[2];
    negative = data[1];
    take = launch - TAKE_TO_LAUNCH;
    check(data[0] == 1'b0, "record bit 0 set");

    // Slots leave in order, and every pulse slot passed over was skipped
    found = 1'b0;
    index = p.cursor;
    for (int k = 0; k < SCAN_AHEAD && p.has_pulse(index); k++) begin
      if (p.pulse_slot[index] % SLOT_ENTRIES == slot) begin
        found = 1'b1;
        break;
      end
      index++;
    end
    full_slot = -1;
    if (!found) begin
      fail($sformatf("record of slot %0d in packet %0d is not a later pulse slot of the sequence", slot, p.number));
    end else begin
      check(negative == p.pulse_negative[index], $sformatf("record of slot %0d: negative %0b against the sequence",
            slot, negative));
      p.passed_over += index - p.cursor;
      p.cursor = index + 1;
      full_slot = p.pulse_slot[index];
      if (full_slot >= SLOT_ENTRIES) slots_past_limit++;
      if (p.pulse_repeated[index]) repeated_records++;
    end

    // Decisions run from the start word until two cycles after tlast
    check(take > p.start_edge, $sformatf("record of slot %0d taken at edge %0d, before its start word", slot, take));
    if (p.tlast_edge >= 0)
      check(take <= p.tlast_edge + CLOSE_DELAY, $sformatf("record of slot %0d taken %0d cycles after tlast", slot,
            take - p.tlast_edge));
    if (p.interrupted)
      check(take <= p.close_edge, $sformatf("record of slot %0d taken after BIST closed the packet", slot));

    // ARM loads tau, and an update reaches windows taken nine edges after its own window or later
    previous_take = (p.records > 0) ? p.take_edges[p.records - 1] : -1;
    if (!p.loop_enable || p.records == 0 || take - p.take_edges[0] < UPDATE_VISIBLE)
      check(phase == phase_of(p.tau_init), $sformatf("record of slot %0d: phase %0d, want %0d from TAU_INIT", slot,
            phase, phase_of(p.tau_init)));
    if (p.records > 0) begin
      updated = 1'b0;
      for (int i = p.records - 1; i >= 0 && p.take_edges[i] > previous_take - UPDATE_VISIBLE; i--)
        if (p.take_edges[i] <= take - UPDATE_VISIBLE) updated = 1'b1;
      if (!updated)
        check(phase == p.last_phase, $sformatf("record of slot %0d: phase moved from %0d to %0d with no update due",
              slot, p.last_phase, phase));
      if (take == previous_take + 1 && ((p.last_phase >= 224 && phase < 32) || (p.last_phase < 32 && phase >= 224)))
        phase_wraps++;
    end

    // Late means that a newer word than the completing one had arrived
    if (accept >= 0) begin
      newer = p.words_between(accept, take);
      check(take > accept && newer == int'(late), $sformatf("record of slot %0d: late %0b, but %0d newer words by edge %0d",
            slot, late, newer, take));
      check(launch - accept <= RECORD_LATENCY + 1, $sformatf("record of slot %0d launched %0d cycles after its word",
            slot, launch - accept));
      if (p.records > 0 && accept == p.last_accept && late && !p.last_late) shared_words++;
      p.last_accept = accept;
    end
    p.last_late = late;
    if (late) late_records++;

    // The bench decides every window of a packet without the loop
    if (!p.loop_enable) begin
      if (p.predicted_slot.size() == 0) begin
        fail($sformatf("record of slot %0d in packet %0d not predicted", slot, p.number));
      end else begin
        check(p.predicted_slot[0] == full_slot && p.predicted_late[0] == late && p.predicted_launch[0] == launch,
              $sformatf("record of slot %0d late %0b at edge %0d, want slot %0d late %0b at edge %0d", full_slot, late,
              launch, p.predicted_slot[0], p.predicted_late[0], p.predicted_launch[0]));
        void'(p.predicted_slot.pop_front());
        void'(p.predicted_late.pop_front());
        void'(p.predicted_launch.pop_front());
      end
    end
    if (p.records == 0 && full_slot == 0 && !late) slot0_indices[p.start_index] = 1'b1;
    if (p.records == 0 && late && p.passed_over > 0) late_after_skip++;

    if (p.relation != RELATION_NONE) judge_related(p, data, launch - p.start_edge);
    if (p.phase_checked && full_slot >= 0) judge_phase(p, data, full_slot, take);
    p.record_words.push_back(data);
    p.record_offsets.push_back(launch - p.start_edge);

    // Running sums for the summary
    timing_error = data[21:12];
    magnitude = (timing_error < 0) ? -int'(timing_error) : int'(timing_error);
    if (magnitude > 511) magnitude = 511;
    p.amplitude_sum += 32'(data[41:32]);
    if (data[3]) p.mask_fails++;
    p.error_squares += 40'(int'(timing_error) * int'(timing_error));
    if (magnitude > p.error_peak) p.error_peak = magnitude;
    p.error_sum += 32'(signed'(timing_error));
    p.cev_sum += 32'(data[11:4]);
    p.records++;
    p.take_edges.push_back(take);
    p.last_phase = phase;
  endfunction

  function automatic void observe_summary(logic [63:0] beat [4], int launch);
    measured_packet p;
    longint past_end;
    int skipped;
    string note;
    note = "";
    if (open_packets.size() == 0) begin
      fail($sformatf("summary at edge %0d without a packet", launch));
      return;
    end
    p = open_packets.pop_front();
    if (readback_expected.size() > 0) readback_held++;
    track_had_summary = 1'b1;
    track_summary_edge = launch;
    if (track_arm_waiting >= 0 && track_arm_waiting - launch > arm_gap_refused) arm_gap_refused = track_arm_waiting - launch;
    track_arm_waiting = -1;
    skipped = int'(beat[0][31:16]);
    past_end = longint'(p.word_edges.size()) - p.total_slots;
    if (past_end < 0) past_end = 0;
    if (past_end > 65535) past_end = 65535;
    if (p.interrupted) note = ", interrupted";
    $display("summary of packet %0d: %0d analyzed, %0d skipped, %0d past the end%s", p.number, beat[0][47:32], skipped,
             beat[0][15:0], note);

    check(p.close_edge >= 0 && launch > p.close_edge, $sformatf("summary of packet %0d before the packet closed",
          p.number));
    if (p.records > 0)
      check(launch > p.take_edges[p.records - 1] + TAKE_TO_LAUNCH, $sformatf("summary of packet %0d ahead of its last record",
            p.number));
    check(beat[0][63:48] == 16'(p.number), $sformatf("summary packet number %0d, want %0d", beat[0][63:48], p.number));
    check(beat[0][47:32] == 16'(saturate_count(p.records)), $sformatf("summary of packet %0d counts %0d pulses, %0d records left",
          p.number, beat[0][47:32], p.records));
    if (!p.loop_enable && !p.interrupted)
      check(skipped == saturate_count(p.predicted_skips), $sformatf("summary of packet %0d skipped %0d, want %0d",
            p.number, skipped, p.predicted_skips));
    else
      check(skipped >= saturate_count(p.passed_over), $sformatf("summary of packet %0d skipped %0d, but %0d pulse slots had no record",
            p.number, skipped, p.passed_over));
    check(beat[0][15:0] == 16'(past_end), $sformatf("summary of packet %0d past_end %0d, want %0d", p.number,
          beat[0][15:0], past_end));
    check(beat[1][63:32] == p.amplitude_sum, $sformatf("summary of packet %0d amplitude sum", p.number));
    check(beat[1][31:16] == 16'(saturate_count(p.mask_fails)), $sformatf("summary of packet %0d mask count", p.number));
    if (!p.loop_enable)
      check(beat[1][15:0] == 16'(p.tau_init), $sformatf("summary of packet %0d tau %0d with the loop off, want %0d",
            p.number, signed'(beat[1][15:0]), p.tau_init));
    check(beat[2][63:24] == p.error_squares, $sformatf("summary of packet %0d squared timing error sum", p.number));
    check(beat[2][23:14] == 10'(p.error_peak), $sformatf("summary of packet %0d largest timing error", p.number));
    check(beat[2][13:1] == '0, $sformatf("summary of packet %0d reserved bits", p.number));
    check(beat[2][0] == p.interrupted, $sformatf("summary of packet %0d interrupted flag %0b", p.number, beat[2][0]));
    check(beat[3][63:32] == p.error_sum, $sformatf("summary of packet %0d timing error sum", p.number));
    check(beat[3][31:0] == p.cev_sum, $sformatf("summary of packet %0d cev sum", p.number));
    if (!p.interrupted)
      check(p.predicted_slot.size() == 0, $sformatf("packet %0d lacks %0d predicted records", p.number,
            p.predicted_slot.size()));
    check(!p.unknown_read, $sformatf("packet %0d reads sequence words that were never written", p.number));
    for (int b = 0; b < 4; b++) p.summary_words[b] = beat[b];
    if (p.relation == RELATION_MIRRORED) begin
      check(beat[0][47:0] == p.reference.summary_words[0][47:0] && beat[1] == p.reference.summary_words[1]
            && beat[2] == p.reference.summary_words[2] && beat[3] == p.reference.summary_words[3],
            $sformatf("summary of mirrored packet %0d differs from that of packet %0d", p.number, p.reference.number));
    end
    summarized.push_back(p);
    skips_total += skipped;
    if (p.word_edges[p.word_edges.size() - 1] - p.word_edges[0] == p.word_edges.size() - 1) dense_packets++;
  endfunction

  function automatic void observe_readback(logic last, logic [63:0] data);
    logic [64:0] want;
    if (readback_expected.size() == 0) begin
      fail($sformatf("read-back beat %016h that no READBACK asked for", data));
    end else begin
      want = readback_expected.pop_front();
      check({last, data} == want, $sformatf("read-back beat %016h tlast %0b, want %016h tlast %0b", data, last,
            want[63:0], want[64]));
    end
    if (last) track_readback = 1'b0;
  endfunction

  // Read-back pauses from the fourth edge after ARM until the packet's summary has left
  function automatic void judge_readback_pause(int launch_edge);
    if (open_packets.size() > 0)
      fail($sformatf("read-back beat at edge %0d before the summary of packet %0d", launch_edge,
           open_packets[0].number));
    else if (track_armed && launch_edge >= track_arm_edge + ARM_TO_PAUSE)
      fail($sformatf("read-back beat at edge %0d while armed by ARM at edge %0d", launch_edge, track_arm_edge));
  endfunction

  // Compare everything but the BIST fields, which the BIST runs judge
  function automatic void observe_status(logic [63:0] data);
    logic [63:0] want, care;
    care = ~(64'h1FFF << 23);
    if (status_expected.size() == 0) begin
      fail($sformatf("status beat %016h without an accepted STATUS", data));
      return;
    end
    want = status_expected.pop_front();
    if (!status_trigger_known.pop_front()) care[45:36] = '0;
    if ((data & care) != (want & care))
      fail($sformatf("status beat %016h, want %016h:%s", data, want, status_differences(data & care, want & care)));
  endfunction

  function automatic string status_differences(logic [63:0] got, logic [63:0] want);
    string names [8] = '{"config_error", "coef_valid", "seq_valid", "armed", "packet in progress", "capture frozen",
                         "trigger armed", "read-back running"};
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      if (got[63 - b] != want[63 - b]) text = {text, $sformatf(" %s %0b", names[b], got[63 - b])};
    if (got[55:46] != want[55:46]) text = {text, $sformatf(" write pointer %0d", got[55:46])};
    if (got[45:36] != want[45:36]) text = {text, $sformatf(" trigger pointer %0d", got[45:36])};
    if (got[15:0] != want[15:0]) text = {text, $sformatf(" next packet %0d", got[15:0])};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Expected beats and the output monitor

  logic [143:0] stim_mem [STIM_DEPTH];
  logic [143:0] expect_mem [EXPECT_DEPTH];
  bit accepted_edge [STIM_DEPTH];
  int stim_lines = 0;

  // Streams: 0 records and summaries, 1 read-back, 2 status
  logic [143:0] expected_results [$];
  logic [143:0] expected_readback [$];
  logic [143:0] expected_status [$];
  int expected_pos [3] = '{0, 0, 0};
  int expected_summary_beats = 0;

  // Adjustments applied to expected beats of a case replayed after other traffic
  int packet_offset = 0;
  bit bist_override = 1'b0;
  logic [12:0] bist_fields = '0;
  logic [63:0] status_care = '1;

  // Beats seen since the last reset
  int records_seen = 0;
  int summaries_seen = 0;
  int summary_beat = 0;
  logic [63:0] summary_data [4];
  bit summary_by_bench = 1'b0;
  int interrupted_summaries = 0;
  bit bench_judged = 1'b0;
  int readback_beats_seen = 0;

  // Per-record log for the figures
  int record_launch [$];
  int record_accept [$];
  logic [63:0] record_data [$];

  function automatic int stream_of(logic [1:0] kind);
    return (kind == KIND_RECORD || kind == KIND_SUMMARY) ? 0 : int'(kind) - 1;
  endfunction

  function automatic void clear_expected();
    expected_results.delete();
    expected_readback.delete();
    expected_status.delete();
    for (int s = 0; s < 3; s++) expected_pos[s] = 0;
    expected_summary_beats = 0;
  endfunction

  // Separate queues, since an unpacked array of queues does not simulate reliably
  function automatic void push_expected(logic [143:0] line);
    case (stream_of(line[73:72]))
      0: expected_results.push_back(line);
      1: expected_readback.push_back(line);
      default: expected_status.push_back(line);
    endcase
  endfunction

  function automatic int expected_size(int stream);
    case (stream)
      0: return expected_results.size();
      1: return expected_readback.size();
      default: return expected_status.size();
    endcase
  endfunction

  function automatic logic [143:0] expected_line(int stream, int index);
    case (stream)
      0: return expected_results[index];
      1: return expected_readback[index];
      default: return expected_status[index];
    endcase
  endfunction

  function automatic void expect_beat(logic [1:0] kind, logic last, logic [63:0] data);
    logic [143:0] line;
    line = '0;
    line[143:112] = NO_EDGE;
    line[111:80] = NO_EDGE;
    line[74] = last;
    line[73:72] = kind;
    line[63:0] = data;
    push_expected(line);
  endfunction

  function automatic bit expected_done();
    for (int s = 0; s < 3; s++)
      if (expected_pos[s] < expected_size(s)) return 1'b0;
    return 1'b1;
  endfunction

  // Judge one beat of the DUT by the followed state, then against the next expected beat of its stream
  function automatic void take_beat(logic [1:0] kind, logic last, logic [63:0] data, int launch_edge);
    int stream, launch;
    logic [143:0] want;
    logic [63:0] want_data;
    logic [31:0] want_launch, want_accept;
    bit summary_start;

    stream = stream_of(kind);
    launch = launch_edge - 1 - stim_base;
    want_accept = NO_EDGE;

    // A summary cut by BIST has no expected beats and is judged by the bench alone
    case (kind)
      KIND_SUMMARY: begin
        if (summary_beat == 0) begin
          summary_by_bench = 1'b0;
          if (open_packets.size() > 0) summary_by_bench = open_packets[0].interrupted;
        end
        check(last == (summary_beat == 3), $sformatf("summary beat %0d with tlast %0b", summary_beat, last));
        summary_data[summary_beat] = data;
        summary_beat = (summary_beat + 1) % 4;
        if (summary_beat == 0) begin
          observe_summary(summary_data, launch_edge);
          summaries_seen++;
          if (summary_by_bench) interrupted_summaries++;
        end
        if (summary_by_bench) return;
      end
      KIND_READBACK: begin
        readback_beats_seen++;
        judge_readback_pause(launch_edge);
        observe_readback(last, data);
      end
      KIND_STATUS: observe_status(data);
      default: records_seen++;
    endcase

    // Directed sequences have no expected beats
    if (bench_judged) begin
      if (kind == KIND_RECORD) observe_record(data, launch_edge, -1);
      return;
    end

    if (expected_pos[stream] >= expected_size(stream)) begin
      fail($sformatf("extra beat kind %0d data %016h tlast %0b at edge %0d", kind, data, last, launch));
    end else begin
      want = expected_line(stream, expected_pos[stream]);
      expected_pos[stream]++;
      want_data = want[63:0];
      want_launch = want[143:112];
      want_accept = want[111:80];

      // Packet numbers and BIST results depend on what ran before the case
      summary_start = 1'b0;
      if (want[73:72] == KIND_SUMMARY) begin
        summary_start = (expected_summary_beats % 4) == 0;
        expected_summary_beats++;
      end
      if (summary_start) want_data[63:48] = want_data[63:48] + 16'(packet_offset);
      if (want[73:72] == KIND_STATUS) begin
        want_data[15:0] = want_data[15:0] + 16'(packet_offset);
        if (bist_override) want_data[35:23] = bist_fields;
        want_data = (want_data & status_care) | (data & ~status_care);
      end

      if (want[73:72] != kind || want[74] != last || want_data != data) begin
        fail($sformatf("beat %0d of stream %0d at edge %0d: got kind %0d tlast %0b data %016h, want kind %0d tlast %0b data %016h",
             expected_pos[stream] - 1, stream, launch, kind, last, data, want[73:72], want[74], want_data));
      end
      if (want_launch != NO_EDGE && want_launch != 32'(launch)) begin
        fail($sformatf("beat %0d of stream %0d (kind %0d) launched at edge %0d, want %0d",
             expected_pos[stream] - 1, stream, kind, launch, want_launch));
      end
      if (kind == KIND_RECORD && want_accept != NO_EDGE) begin
        if (want_accept >= STIM_DEPTH || !accepted_edge[want_accept])
          fail($sformatf("record of slot %0d: its completing word was not accepted at edge %0d",
               data[63:50], want_accept));
      end
    end

    if (kind == KIND_RECORD) begin
      observe_record(data, launch_edge, (want_accept == NO_EDGE) ? -1 : int'(want_accept) + stim_base + 1);
      record_launch.push_back(launch);
      record_accept.push_back(int'(want_accept));
      record_data.push_back(data);
    end
  endfunction

  // Sample the result stream in mid-cycle
  always @(negedge clk) begin
    if (checks_on && m_axis_tvalid === 1'b1)
      take_beat(m_axis_tuser, m_axis_tlast, m_axis_tdata, int'(clk_edges));
  end

  // Forget the packets on a reset of the clk domain
  always @(negedge rst_n) begin
    summaries_seen = 0;
    summary_beat = 0;
    track_reset();
  end

  // ------------------------------------------------------------------
  // Port assertions

  a_beat_known: assert property (@(negedge clk) disable iff (!checks_on)
    m_axis_tvalid |-> !$isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
    else fail("m_axis carries an unknown bit in a beat");

  a_handshake_known: assert property (@(negedge clk) disable iff (!checks_on)
    !$isunknown({m_axis_tvalid, s_axis_tready}))
    else fail("m_axis_tvalid or s_axis_tready unknown");

  a_ready_in_reset: assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n |-> !s_axis_tready)
    else fail("s_axis_tready high while rst_n is low");

  a_valid_in_reset: assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n |-> !m_axis_tvalid)
    else fail("m_axis_tvalid high while rst_n is low");

  // Ready stays low for three edges after rst_n rises and is up at the fourth
  a_ready_release: assert property (@(posedge clk) disable iff (!checks_on || test_mode)
    (!$past(rst_n) || !$past(rst_n, 2) || !$past(rst_n, 3)) |-> !s_axis_tready)
    else fail("s_axis_tready high within three edges of rst_n rising");

  a_ready_rise: assert property (@(posedge clk) disable iff (!checks_on || test_mode)
    (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !$past(rst_n, 4)) |-> s_axis_tready)
    else fail("s_axis_tready not high at the fourth edge after rst_n rises");

  a_record_last: assert property (@(negedge clk) disable iff (!checks_on)
    (m_axis_tvalid && m_axis_tuser == KIND_RECORD) |-> !m_axis_tlast)
    else fail("pulse record with tlast");

  a_status_last: assert property (@(negedge clk) disable iff (!checks_on)
    (m_axis_tvalid && m_axis_tuser == KIND_STATUS) |-> m_axis_tlast)
    else fail("status beat without tlast");

  // ------------------------------------------------------------------
  // TAP state, followed from the pins the bench drives

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tap_wake = 0;
  bit tap_in_shift;
  realtime last_tck_fall = 0.0;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The TAP ignores tms at the first two rising edges after trst_n rises
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_wake <= 0;
    end else if (tap_wake < 2) begin
      tap_wake <= tap_wake + 1;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  assign tap_in_shift = (tap_state == SHIFT_DR) || (tap_state == SHIFT_IR);

  always @(negedge tck) last_tck_fall = $realtime;

  a_tdo_enable: assert property (@(posedge tck) disable iff (!tap_checks_on)
    tdo_en == tap_in_shift)
    else fail($sformatf("tdo_en is %0b in TAP state %s", tdo_en, tap_state.name()));

  a_tdo_enable_known: assert property (@(posedge tck) disable iff (!tap_checks_on)
    !$isunknown({tdo_en, tdo_en ? tdo : 1'b0}))
    else fail("tdo_en or an enabled tdo unknown");

  // Check that tdo moves only on a falling edge of tck while it is driven
  always @(tdo) begin
    if (tap_checks_on && trst_n && tdo_en && $realtime != last_tck_fall)
      fail("tdo changed away from a falling edge of tck");
  end

  // ------------------------------------------------------------------
  // TAP access

  logic [4:0] start_register = '0;
  logic [3:0] current_ir = IR_IDCODE;

  // Steps for the TAP driver, one {tms, tdi} pair per tck cycle, and the tdo seen at each
  logic [1:0] tap_program [$];
  logic tap_captures [$];
  int tap_requests = 0;
  int tap_replies = 0;

  // Drive every TAP sequence from this one process, so that callers stay small
  initial begin
    forever begin
      wait (tap_requests != tap_replies);
      tap_captures.delete();
      foreach (tap_program[i]) begin
        tms = tap_program[i][1];
        tdi = tap_program[i][0];
        @(posedge tck);
        tap_captures.push_back(tdo);
        @(negedge tck);
      end
      tap_program.delete();
      tap_replies = tap_requests;
    end
  end

  // Run the queued steps, starting just after a falling edge of tck
  task automatic tap_run();
    tap_requests++;
    wait (tap_replies == tap_requests);
  endtask

  function automatic void tap_add(logic mode, logic data);
    tap_program.push_back({mode, data});
  endfunction

  // Go to Test-Logic-Reset through tms and on to Run-Test/Idle
  task automatic tap_reset();
    for (int i = 0; i < 5; i++) tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
    current_ir = IR_IDCODE;
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle, with an optional pause after bit pause_after
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int pause_after);
    int shift_step [64];
    tap_add(1'b1, 1'b0);
    if (instruction) tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      shift_step[i] = tap_program.size();
      tap_add((i == length - 1) || (i == pause_after), data_in[i]);
      if (i == pause_after) begin
        tap_add(1'b0, 1'b0);
        tap_add(1'b0, 1'b0);
        tap_add(1'b1, 1'b0);
        if (i != length - 1) tap_add(1'b0, 1'b0);
      end
    end
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
    data_out = '0;
    for (int i = 0; i < length; i++) data_out[i] = tap_captures[shift_step[i]];
  endtask

  // Go from Capture through Exit1 to Update without shifting
  task automatic tap_skip_shift(input bit instruction);
    tap_add(1'b1, 1'b0);
    if (instruction) tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(instruction), captured, -1);
    check(captured[3:0] == IR_CAPTURE, $sformatf("IR captured %04b, want 0101", captured[3:0]));
    current_ir = instruction;
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    if (current_ir != instruction) tap_load_ir(instruction);
  endtask

  task automatic tap_read_idcode(input int pause_after);
    logic [63:0] captured;
    tap_scan(1'b0, 32, 64'h0, captured, pause_after);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE read %08h, want %08h", captured[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_write_start(input logic [4:0] value);
    logic [63:0] captured;
    tap_select(IR_MBIST_START);
    tap_scan(1'b0, 5, 64'(value), captured, -1);
    check(captured[4:0] == start_register, $sformatf("MBIST_START captured %05b, want %05b",
          captured[4:0], start_register));
    start_register = value;
  endtask

  task automatic tap_read_status(output logic [15:0] status);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_scan(1'b0, 16, 64'h0, captured, -1);
    status = captured[15:0];
    check(status[15] == 1'b0, "MBIST_STATUS bit 15 set");
    if (!status[1]) check(status[14:2] == '0, $sformatf("MBIST_STATUS %04h shows results before done", status));
  endtask

  // ------------------------------------------------------------------
  // Stream driver

  bit stop_on_ready_low = 1'b0;
  bit stream_stopped = 1'b0;
  bit stream_finished = 1'b0;
  bit find_packet = 1'b0;
  realtime packet_start_ns = 0.0;
  realtime packet_end_ns = 0.0;
  bit packet_started = 1'b0;
  bit packet_ended = 1'b0;
  int tready_falls = 0;
  int tready_rises = 0;
  int tready_fall_edge = 0;
  int tready_rise_edge = 0;
  bit tready_last = 1'b0;

  // Track ready edges for the BIST runs
  always @(negedge clk) begin
    if (checks_on && rst_n) begin
      if (tready_last && !s_axis_tready) begin
        tready_falls++;
        tready_fall_edge = int'(clk_edges);
      end
      if (!tready_last && s_axis_tready) begin
        tready_rises++;
        tready_rise_edge = int'(clk_edges);
      end
    end
    tready_last = s_axis_tready;
  end

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
  endtask

  task automatic drive_line(input logic [143:0] line);
    rst_n = !line[143];
    s_axis_tvalid = line[140];
    s_axis_tlast = line[139];
    s_axis_tuser = line[132:128];
    s_axis_tdata = line[127:0];
  endtask

  task automatic load_case(input string name);
    string stim_file, expect_file;
    int handle;
    int lines;
    stim_file = {"tests/cases/", name, ".stim.hex"};
    expect_file = {"tests/cases/", name, ".expect.hex"};
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      $display("BENCH FAIL missing %s", stim_file);
      $fatal(1, "missing vectors");
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $display("BENCH FAIL missing %s", expect_file);
      $fatal(1, "missing vectors");
    end
    $fclose(handle);

    // Fill both memories first, since a short file leaves the rest untouched
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = END_LINE;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);

    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && stim_mem[stim_lines] != END_LINE) stim_lines++;
    check(stim_lines > 0 && stim_lines < STIM_DEPTH, $sformatf("%s holds no usable lines", stim_file));

    clear_expected();
    lines = 0;
    while (lines < EXPECT_DEPTH && expect_mem[lines] != END_LINE) begin
      if (expect_mem[lines] == '0) break;
      push_expected(expect_mem[lines]);
      lines++;
    end
    if (lines >= EXPECT_DEPTH || expect_mem[lines] != END_LINE) begin
      $display("BENCH FAIL %s lacks its closing line", expect_file);
      $fatal(1, "bad vectors");
    end
    $display("case %s: %0d stimulus cycles, %0d records and summaries, %0d read-back, %0d status beats expected",
             name, stim_lines, expected_size(0), expected_size(1), expected_size(2));
    for (int i = 0; i < STIM_DEPTH; i++) accepted_edge[i] = 1'b0;
    record_launch.delete();
    record_accept.delete();
    record_data.delete();
  endtask

  // Replay the loaded stimulus, one line per clk cycle
  task automatic replay_stimulus();
    logic [143:0] line;
    bit ready;
    stream_stopped = 1'b0;
    stream_finished = 1'b0;
    for (int i = 0; i < stim_lines; i++) begin
      @(negedge clk);
      if (i == 0) stim_base = int'(clk_edges);
      line = stim_mem[i];
      drive_line(line);
      #(clk_period_ns / 4.0);
      ready = s_axis_tready;

      // Stop the background traffic once BIST has taken the port
      if (stop_on_ready_low && !ready) begin
        @(negedge clk);
        drive_idle();
        stream_stopped = 1'b1;
        $display("stream stopped at stimulus edge %0d of %0d", i, stim_lines);
        stream_finished = 1'b1;
        return;
      end

      if (line[142] && ready != line[141])
        fail($sformatf("s_axis_tready %0b at edge %0d, want %0b", ready, i, line[141]));
      accepted_edge[i] = line[140] && ready && !line[143];

      // Mark the measured packet for the power window
      if (find_packet && accepted_edge[i] && !line[128]) begin
        if (line[129] && !packet_started) begin
          packet_started = 1'b1;
          packet_start_ns = $realtime;
        end
        if (line[139] && packet_started && !packet_ended) begin
          packet_ended = 1'b1;
          packet_end_ns = $realtime;
        end
      end
      if (i % 2000 == 1999) $display("  edge %0d of %0d", i + 1, stim_lines);
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_idle();
    stream_finished = 1'b1;
  endtask

  int stream_requests = 0;
  int stream_replies = 0;

  // Replay from one process for the same reason as the TAP driver
  initial begin
    forever begin
      wait (stream_requests != stream_replies);
      replay_stimulus();
      stream_replies = stream_requests;
    end
  end

  task automatic play_case();
    stream_requests++;
    wait (stream_replies == stream_requests);
  endtask

  // Wait for every expected beat, then watch for extra ones
  task automatic drain(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (!expected_done() && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    for (int s = 0; s < 3; s++) begin
      if (expected_pos[s] < expected_size(s))
        fail($sformatf("%s: %0d of %0d beats of stream %0d missing", what,
             expected_size(s) - expected_pos[s], expected_size(s), s));
    end
    repeat (64) @(negedge clk);
    $display("%s: %0d records and summaries, %0d read-back and %0d status beats matched", what,
             expected_pos[0], expected_pos[1], expected_pos[2]);
  endtask

  // Build one configuration word as a stimulus line
  function automatic logic [143:0] command_line(logic [7:0] opcode, logic [15:0] address, logic [63:0] data,
                                                bit first, bit last);
    logic [143:0] line;
    line = '0;
    line[140] = 1'b1;
    line[139] = last;
    line[129] = first;
    line[128] = 1'b1;
    line[127:120] = opcode;
    line[111:96] = address;
    line[63:0] = data;
    return line;
  endfunction

  // Offer a word until it is accepted and return the accepting edge
  task automatic send_word(input logic [143:0] line, input int timeout_cycles, input bit offer_now,
                           output int accept_edge);
    bit ready;
    int waited;
    waited = 0;
    accept_edge = -1;
    while (accept_edge < 0) begin
      if (waited >= timeout_cycles) begin
        fail("configuration word not accepted in time");
        break;
      end
      if (!offer_now || waited != 0) @(negedge clk);
      drive_line(line);
      #(clk_period_ns / 4.0);
      ready = s_axis_tready;
      if (ready) accept_edge = int'(clk_edges);
      waited++;
    end
    @(negedge clk);
    drive_idle();
  endtask

  function automatic logic [63:0] status_beat(bit config_error, bit coef_valid, bit seq_valid,
                                              logic [9:0] write_pointer, logic [10:0] fail_flags,
                                              bit done, bit aborted, logic [15:0] next_packet);
    logic [63:0] beat;
    beat = '0;
    beat[63] = config_error;
    beat[62] = coef_valid;
    beat[61] = seq_valid;
    beat[55:46] = write_pointer;
    beat[35:25] = fail_flags;
    beat[24] = done;
    beat[23] = aborted;
    beat[15:0] = next_packet;
    return beat;
  endfunction

  // Ask for one status beat and wait for it
  task automatic status_probe(input logic [63:0] want, input string what);
    int accept_edge;
    clear_expected();
    packet_offset = 0;
    bist_override = 1'b0;
    expect_beat(KIND_STATUS, 1'b1, want);
    send_word(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1), 100, 1'b0, accept_edge);
    drain(200, what);
  endtask

  // Lines of a directed sequence, judged by the bench alone
  logic [143:0] directed_lines [$];

  function automatic logic [143:0] sample_line(bit start, bit last);
    logic [143:0] line;
    line = '0;
    line[140] = 1'b1;
    line[139] = last;
    line[129] = start;
    return line;
  endfunction

  function automatic void add_idle(int cycles);
    for (int i = 0; i < cycles; i++) directed_lines.push_back('0);
  endfunction

  // Queue a command in a packet of its own, with a STATUS behind it
  function automatic void add_command(logic [7:0] opcode, logic [15:0] address, logic [63:0] data);
    directed_lines.push_back(command_line(opcode, address, data, 1'b1, 1'b1));
    directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(4);
  endfunction

  // Four words of history, then start marks on consecutive words, eight more words and tlast
  function automatic void add_packet(int marks);
    for (int i = 0; i < 4; i++) directed_lines.push_back(sample_line(1'b0, 1'b0));
    for (int i = 0; i < marks; i++) directed_lines.push_back(sample_line(1'b1, 1'b0));
    for (int i = 0; i < 8; i++) directed_lines.push_back(sample_line(1'b0, 1'b0));
    directed_lines.push_back(sample_line(1'b0, 1'b1));
  endfunction

  // STATUS 10 cycles after tlast, then the command gap cycles after tlast and STATUS again
  function automatic void add_after_tlast(logic [7:0] opcode, int gap);
    add_idle(9);
    directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(gap - 11);
    add_command(opcode, 16'h0, 64'h0);
  endfunction

  // Drive the queued lines on consecutive cycles; every word must be taken in its own cycle
  task automatic send_lines();
    foreach (directed_lines[i]) begin
      @(negedge clk);
      drive_line(directed_lines[i]);
      #(clk_period_ns / 4.0);
      if (directed_lines[i][140]) check(s_axis_tready === 1'b1, "s_axis_tready low during a directed sequence");
    end
    @(negedge clk);
    drive_idle();
    directed_lines.delete();
  endtask

  // Stimulus lines of a packet of the case just played, from its four words of history to tlast
  function automatic bit packet_lines(measured_packet p, output int first_line, output int last_line);
    first_line = p.start_edge - stim_base - 1 - 4;
    last_line = p.tlast_edge - stim_base - 1;
    return p.tlast_edge >= 0 && first_line >= 0 && last_line < stim_lines && !stim_mem[first_line + 4][128]
           && stim_mem[first_line + 4][129] && stim_mem[last_line][139];
  endfunction

  // Negate both weights of every lane and every sequence code, then replay the last packet of the case. C0 and
  // C1 change sign with the weights and sigma with the codes, so every record must return with only its
  // negative flag inverted, at the same offset from the start word.
  task automatic run_mirror();
    measured_packet source;
    int first_line, last_line;
    logic [31:0] lane;
    logic [63:0] word;
    source = summarized[summarized.size() - 1];
    if (!packet_lines(source, first_line, last_line)) begin
      fail("mirror replay finds no packet to repeat");
      return;
    end
    $display("directed: packet %0d replayed with negated weights and codes", source.number);
    bench_judged = 1'b1;
    clear_expected();
    for (int k = 0; k < LANES; k++) begin
      lane = track_registers['h10 + k];
      check(lane[7:0] != 8'h80 && lane[15:8] != 8'h80, $sformatf("lane %0d weight of -128 cannot be negated", k));
      lane[7:0] = -lane[7:0];
      lane[15:8] = -lane[15:8];
      directed_lines.push_back(command_line(OP_WRITE_REG, 16'('h10 + k), 64'(lane), k == 0, 1'b0));
    end
    for (int w = 0; w < SEQUENCE_WORDS; w++) begin
      if (track_sequence_known[w]) begin
        word = track_sequence[w];
        directed_lines.push_back(command_line(OP_WRITE_SEQ, 16'(w), word ^ ((word & {32{2'b01}}) << 1), 1'b0, 1'b0));
      end
    end
    directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b0, 1'b1));
    add_idle(24);
    for (int i = first_line; i <= last_line; i++) directed_lines.push_back({1'b0, stim_mem[i][142:0]});
    add_idle(80);
    replay_reference = source;
    replay_relation = RELATION_MIRRORED;
    send_lines();
    bench_judged = 1'b0;
  endtask

  // Replay the case from its first line to the first packet's tlast, with ENERGY_SEED four times higher or
  // with the samples of the first pulse's window cleared. The first two pulses are both normalized with
  // the seed and both taken before the first update reaches the windows, so a higher seed changes only
  // their timing errors, and clearing the first pulse leaves the second record as it was.
  task automatic run_energy_replay(input int relation);
    measured_packet source;
    int first_line, last_line, seed_line, slot, base, position, line_index, sample, first_base, second_base;
    logic [143:0] line;
    source = summarized[0];
    seed_line = -1;
    if (!packet_lines(source, first_line, last_line) || source.record_words.size() < 2
        || source.record_offsets[1] - source.record_offsets[0] >= UPDATE_VISIBLE) begin
      fail("energy replay finds no packet whose first two pulses share the seed and tau");
      return;
    end
    for (int i = 0; i < first_line; i++)
      if (stim_mem[i][140] && stim_mem[i][128] && stim_mem[i][127:120] == OP_WRITE_REG && stim_mem[i][103:96] == 8'h02)
        seed_line = i;
    if (seed_line < 0 || stim_mem[seed_line][23:0] >= 24'h40_0000) begin
      fail("energy replay finds no ENERGY_SEED that can be raised four times");
      return;
    end
    bench_judged = 1'b1;
    clear_expected();
    for (int i = 0; i <= last_line; i++) directed_lines.push_back({1'b0, stim_mem[i][142:0]});
    if (relation == RELATION_SEED_RAISED) begin
      $display("directed: packet %0d replayed with ENERGY_SEED four times higher", source.number);
      directed_lines[seed_line][23:0] = stim_mem[seed_line][23:0] << 2;
    end else begin
      $display("directed: packet %0d replayed with the window of its first pulse cleared", source.number);
      slot = int'(source.record_words[0][63:50]);
      first_base = 8 * slot + ((source.tau_init + HALF_SAMPLE) >>> 8) - LANES / 2;
      second_base = 8 * int'(source.record_words[1][63:50]) + ((source.tau_init + HALF_SAMPLE) >>> 8) - LANES / 2;
      for (position = first_base - 1; position <= first_base + LANES + 1; position++) begin
        if (position >= second_base - 1) break;
        line_index = first_line + 4 + ((position + source.start_index) >>> 3);
        sample = (position + source.start_index) & 7;
        line = directed_lines[line_index];
        line[16 * sample +: 16] = '0;
        directed_lines[line_index] = line;
      end
    end
    add_idle(80);
    replay_reference = source;
    replay_relation = relation;
    send_lines();
    bench_judged = 1'b0;
  endtask

  // Fill the whole capture buffer behind a trigger at pointer 0 and start reading it back. The trigger word
  // carries a start mark while the analyzer is not armed, so a STATUS clears the error that it raises.
  task automatic start_full_readback();
    logic [143:0] line;
    $display("directed: full capture buffer read back, to be cut by BIST");
    bench_judged = 1'b1;
    clear_expected();
    readback_beats_seen = 0;
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_CAPTURE_POST, 64'(CAPTURE_WORDS - 1), 1'b1, 1'b0));
    directed_lines.push_back(command_line(OP_CAPTURE_ARM, 16'h0, 64'h0, 1'b0, 1'b1));
    add_idle(8);
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      line = sample_line(w == 0, 1'b0);
      for (int k = 0; k < 8; k++) line[16 * k +: 16] = 16'(w * 8 + k) ^ 16'h5A3C;
      directed_lines.push_back(line);
    end
    add_idle(8);
    directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(8);
    directed_lines.push_back(command_line(OP_READBACK, 16'h0, 64'(CAPTURE_WORDS), 1'b1, 1'b1));
    send_lines();
  endtask

  // Judge refusals one command at a time, then ARM and the start mark at their exact boundaries
  task automatic run_boundaries();
    $display("directed: commands refused one at a time");
    bench_judged = 1'b1;
    clear_expected();
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_CONTROL, 64'h0, 1'b1, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_TAU_INIT, 64'h40, 1'b0, 1'b1));
    add_command(OP_ARM, 16'h0, 64'h0);
    add_command(OP_WRITE_REG, REG_TAU_INIT, 64'h0);
    add_command(OP_WRITE_COEF, 16'h0, 64'h0);
    add_command(OP_WRITE_SEQ, 16'h1FF, 64'h0);
    add_command(OP_ARM, 16'h0, 64'h0);
    add_command(OP_DISARM, 16'h0, 64'h0);
    directed_lines.push_back(command_line(OP_DISARM, 16'h0, 64'h0, 1'b1, 1'b0));
    directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b0, 1'b1));
    directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
    add_command(OP_DISARM, 16'h0, 64'h0);
    add_command(OP_READBACK, 16'h0, 64'h0);
    add_command(8'h09, 16'h0, 64'h0);
    add_command(OP_WRITE_REG, 16'h07, 64'h1);
    add_command(OP_WRITE_REG, 16'h17, 64'h0);
    add_idle(30);
    send_lines();

    // Start marks 15 and 16 cycles after ARM, on four words of history, and ARM with the summary's
    // last beat, which leaves 22 cycles after tlast for these short packets
    $display("directed: start marks 15 and 16 cycles after ARM, ARM with the summary's last beat");
    directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(10);
    add_packet(2);
    add_after_tlast(OP_ARM, TLAST_TO_SUMMARY);

    // Start mark 16 cycles after ARM, and ARM one cycle after the summary's last beat
    $display("directed: start mark 16 cycles after ARM, ARM one cycle after the summary");
    directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(11);
    add_packet(1);
    add_after_tlast(OP_ARM, TLAST_TO_SUMMARY + 1);
    add_command(OP_DISARM, 16'h0, 64'h0);
    add_idle(60);
    send_lines();
    bench_judged = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic power_on();
    drive_idle();
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;

    // Give both resets a falling edge so that asynchronous clears act on any start state
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    checks_on = 1'b1;
    @(posedge tck);
    @(negedge tck);
    tap_checks_on = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_reset();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready(3, "power-on reset");
    $display("power-on reset done at %0.1f ns", $realtime);
  endtask

  // Count the edges from the release of rst_n until s_axis_tready is up
  task automatic wait_ready(input int low_edges, input string what);
    int edges;
    edges = 0;
    while (edges < 16) begin
      #(clk_period_ns / 4.0);
      if (s_axis_tready) break;
      @(negedge clk);
      edges++;
    end
    check(edges == low_edges, $sformatf("%s: s_axis_tready rose after %0d edges, want %0d", what, edges, low_edges));
    @(negedge clk);
  endtask

  task automatic pulse_trst(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Begin a scan on the first edge after trst_n rises; the TAP must act on the third edge onward.
  // Idle tms in either reset state hides a shift by one edge, so one pattern exposes a TAP that
  // wakes early and the other one that wakes late.
  task automatic tap_access_after_trst(input bit wakes_late);
    logic [31:0] captured;
    logic [6:0] pattern;
    int steps;
    pattern = wakes_late ? 7'b0001000 : 7'b0010100;
    steps = wakes_late ? 6 : 7;
    for (int i = 0; i < steps; i++) tap_add(pattern[6 - i], 1'b0);
    for (int i = 0; i < 32; i++) tap_add(i == 31, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
    for (int i = 0; i < 32; i++) captured[i] = tap_captures[steps + i];
    current_ir = IR_IDCODE;
    check(captured == IDCODE_VALUE,
          $sformatf("IDCODE %08h from a scan begun at trst_n release, want %08h", captured, IDCODE_VALUE));
  endtask

  // ------------------------------------------------------------------
  // Memory BIST

  // Poll MBIST_STATUS until done, then check the result
  task automatic bist_wait_done(input int timeout_cycles, output logic [15:0] status);
    int start_edge;
    start_edge = int'(clk_edges);
    status = '0;
    while (!status[1]) begin
      tap_read_status(status);
      if (!status[1]) check(status[0] == 1'b0, "BIST acknowledge high before done");
      if (int'(clk_edges) - start_edge > timeout_cycles) begin
        fail("BIST not done in time");
        break;
      end
    end
  endtask

  task automatic bist_wait_ack_low(input int timeout_cycles, output logic [15:0] status);
    int start_edge;
    start_edge = int'(clk_edges);
    tap_read_status(status);
    while (status[0]) begin
      tap_read_status(status);
      if (int'(clk_edges) - start_edge > timeout_cycles) begin
        fail("BIST acknowledge did not fall");
        break;
      end
    end
  endtask

  // One complete run through the TAP: request, poll, check, release
  task automatic bist_run(input int select, input logic [10:0] fail_flags);
    logic [15:0] status;
    int falls, rises, request_edge, low_cycles;
    bit injected;
    injected = fail_flags != '0;
    $display("BIST run, fault injection select %0d", select);
    falls = tready_falls;
    rises = tready_rises;
    tap_write_start({4'(select), 1'b1});
    request_edge = int'(clk_edges);

    bist_wait_done(6000, status);
    check(status[0] == 1'b1, "BIST acknowledge low at done");
    check(status[2] == !injected, $sformatf("BIST pass bit %0b, want %0b", status[2], !injected));
    check(status[3] == 1'b0, "BIST reported aborted");
    check(status[14:4] == fail_flags, $sformatf("BIST fail flags %011b, want %011b", status[14:4], fail_flags));

    // Ready fell once for the run and came back before done
    check(tready_falls == falls + 1 && tready_rises == rises + 1,
          $sformatf("s_axis_tready fell %0d and rose %0d times during BIST", tready_falls - falls, tready_rises - rises));
    check(s_axis_tready, "s_axis_tready low after BIST");
    low_cycles = tready_rise_edge - tready_fall_edge;
    check(tready_fall_edge - request_edge < 40, "s_axis_tready slow to fall after the BIST request");
    check(low_cycles >= 2560 && low_cycles <= 3200,
          $sformatf("s_axis_tready low for %0d cycles of BIST, want 2560 to 3200", low_cycles));
    $display("BIST done: status %04h, s_axis_tready low for %0d cycles", status, low_cycles);

    tap_write_start({4'(select), 1'b0});
    bist_wait_ack_low(400, status);
    check(status[1] == 1'b1 && status[3] == 1'b0 && status[2] == !injected && status[14:4] == fail_flags,
          $sformatf("BIST status %04h changed when the acknowledge fell", status));
    bist_fields = {fail_flags, 1'b1, 1'b0};
  endtask

  function automatic void plant_fault(int index, string macro, int aggressor_address, int aggressor_bit,
                                      int victim_address, int victim_bit);
    tsa_tb_faults::macro[index] = macro;
    tsa_tb_faults::aggressor_address[index] = aggressor_address;
    tsa_tb_faults::aggressor_bit[index] = aggressor_bit;
    tsa_tb_faults::victim_address[index] = victim_address;
    tsa_tb_faults::victim_bit[index] = victim_bit;
    tsa_tb_faults::sites[index] = 0;
    tsa_tb_faults::disturbed[index] = 0;
    tsa_tb_faults::victim_reads[index] = 0;
    tsa_tb_faults::wrong_reads[index] = '0;
  endfunction

  // Run March C- on two planted coupling faults. An aggressor below its victim rises in element 1 before the
  // victim's read there, and one above it rises in element 3, each time after the victim's read in the other
  // direction and before a write that repairs the victim. So the first is seen by element 1's read of the
  // victim alone, the second by element 3's alone, and each sets its macro's fail flag.
  task automatic bist_run_coupling();
    string names [tsa_tb_faults::COUNT] = '{"capture_bank5", "coef_mem"};
    int seen_in [tsa_tb_faults::COUNT] = '{1, 3};
    logic [10:0] fail_flags;
    $display("BIST run with coupling faults in capture_bank5 (seen in element 1) and coef_mem (element 3)");
    if (tsa_tb_faults::models != 11) begin
      fail($sformatf("%0d of 11 SRAM models can take a planted fault; the [[macro]] models must be tb/tsa_sram_models.sv",
           tsa_tb_faults::models));
      return;
    end
    plant_fault(0, names[0], 'h3A, 17, 'hC5, 40);
    plant_fault(1, names[1], 'hB7, 9, 'h21, 30);
    fail_flags = (11'b1 << 5) | (11'b1 << 8);
    tsa_tb_faults::armed = 1'b1;
    bist_run(0, fail_flags);
    tsa_tb_faults::armed = 1'b0;
    for (int f = 0; f < tsa_tb_faults::COUNT; f++) begin
      $display("coupling fault in %s: %0d site, victim disturbed %0d times and read %0d times, wrong reads %08b",
               names[f], tsa_tb_faults::sites[f], tsa_tb_faults::disturbed[f], tsa_tb_faults::victim_reads[f],
               tsa_tb_faults::wrong_reads[f]);
      check(tsa_tb_faults::sites[f] == 1, $sformatf("%s matches %0d SRAM models, want 1", names[f],
            tsa_tb_faults::sites[f]));
      check(tsa_tb_faults::victim_reads[f] == 5, $sformatf("victim in %s read %0d times, want once in each of elements 1 to 5",
            names[f], tsa_tb_faults::victim_reads[f]));
      check(tsa_tb_faults::wrong_reads[f] == 8'(1 << seen_in[f]),
            $sformatf("victim in %s read wrong at reads %08b, want only in element %0d", names[f],
            tsa_tb_faults::wrong_reads[f], seen_in[f]));
    end
    status_probe(status_beat(1'b0, 1'b0, 1'b0, '0, fail_flags, 1'b1, 1'b0, '0), "status after the coupling faults");
  endtask

  // ------------------------------------------------------------------
  // Figures

  task automatic print_workload_figures();
    int count, first, last, rate;
    count = record_launch.size();
    check(count > 1, "workload produced no pulse records");
    if (count > 1) begin
      first = record_launch[0];
      last = record_launch[count - 1];
      rate = (count * 1000) / (last - first + 1);
      $display("FIGURE pulses_per_kcycle %0d", rate);
      $display("workload: %0d records launched over %0d cycles", count, last - first + 1);
      check(rate >= 1000, $sformatf("workload analyzed %0d pulses per 1000 cycles, below one per cycle", rate));
    end
    check(packet_started && packet_ended, "workload packet start or end not found");
    $display("FIGURE peak_start_ns %0d", $rtoi(packet_start_ns));
    $display("FIGURE peak_end_ns %0d", $rtoi(packet_end_ns));
  endtask

  // Record latency over every record; loop latency from the offset pulse to the first record with a new phase
  task automatic print_latency_figures();
    int worst, offset_index, offset_magnitude, loop;
    logic signed [9:0] timing_error;
    worst = 0;
    offset_index = -1;
    offset_magnitude = -1;
    foreach (record_launch[i]) begin
      if (record_accept[i] != int'(NO_EDGE) && record_launch[i] - record_accept[i] > worst)
        worst = record_launch[i] - record_accept[i];
      timing_error = record_data[i][21:12];
      if ((timing_error < 0 ? -int'(timing_error) : int'(timing_error)) > offset_magnitude) begin
        offset_magnitude = timing_error < 0 ? -int'(timing_error) : int'(timing_error);
        offset_index = i;
      end
    end
    check(worst > 0, "latency run produced no timed record");
    $display("FIGURE record_latency_cycles %0d", worst);
    check(worst == RECORD_LATENCY && worst <= RECORD_LIMIT,
          $sformatf("record latency %0d cycles, want %0d", worst, RECORD_LATENCY));

    loop = -1;
    if (offset_index >= 0) begin
      for (int i = offset_index + 1; i < record_data.size(); i++) begin
        if (record_data[i][49:42] != record_data[offset_index][49:42]) begin
          loop = record_launch[i] - TAKE_TO_LAUNCH - record_accept[offset_index];
          $display("latency: offset pulse of slot %0d, first new phase at slot %0d",
                   record_data[offset_index][63:50], record_data[i][63:50]);
          break;
        end
      end
    end
    check(loop > 0, "latency run shows no phase change after the offset pulse");
    $display("FIGURE loop_latency_cycles %0d", loop);
    check(loop == LOOP_LATENCY && loop <= LOOP_LIMIT, $sformatf("loop latency %0d cycles, want %0d", loop, LOOP_LATENCY));
  endtask

  // Check that the run reached the cases it stands for, and that nothing is left over
  task automatic check_reached();
    $display("reached: %0d packets, %0d late records, %0d skipped, %0d words completing two windows, %0d phase wraps",
             packets_started, late_records, skips_total, shared_words, phase_wraps);
    $display("reached: %0d records past slot 16383, %0d from repeated segment passes, start indices %08b with slot 0",
             slots_past_limit, repeated_records, slot0_indices);
    $display("refused: ARM %0d locked, %0d invalid, %0d before a summary; start marks %0d early, %0d unarmed, %0d in a packet",
             arm_refused_locked, arm_refused_invalid, arm_refused_summary, start_early, start_unarmed, start_in_packet);
    $display("refused: %0d register, %0d coefficient, %0d sequence writes while armed; %0d discarded words; %0d DISARM",
             locked_writes[1], locked_writes[2], locked_writes[3], discarded_words, disarm_refused);
    $display("reached: %0d summaries with a read-back waiting behind them", readback_held);
    check(open_packets.size() == 0, $sformatf("%0d packets without a summary", open_packets.size()));
    check(status_expected.size() == 0, $sformatf("%0d status beats missing", status_expected.size()));
    check(readback_expected.size() == 0, $sformatf("%0d read-back beats missing", readback_expected.size()));
    check(readback_unwritten == 0, "a read-back covers capture words that were never written");

    case (test_name)
      "workload": begin
        check(packets_started == 1 && dense_packets == 1, "workload packet has gaps in its words");
        check(late_records == 0 && skips_total == 0, "workload has late or skipped windows");
      end
      "tracking": begin
        check(shared_words > 0, "tracking has no word that completes two windows");
        check(skips_total > 0, "tracking skips no pulse");
        check(phase_wraps > 0, "tracking has no phase wrap between records on consecutive edges");
        check(slots_past_limit > 0, "tracking has no record past slot 16383");
        check(repeated_records > 0, "tracking has no record from a repeated segment");
      end
      "offsets": begin
        check(slot0_indices == 8'hFF, $sformatf("slot 0 taken on time only for start indices %08b", slot0_indices));
        check(late_after_skip > 0, "offsets has no late first window after a skip");
      end
      "config": begin
        check(arm_refused_summary > 0, "config sends no ARM between tlast and the summary");
        check(arm_refused_locked > 0 && arm_refused_invalid > 0, "config lacks an ARM refused while armed or invalid");
        check(start_early > 0 && start_unarmed > 0 && start_in_packet > 0, "config lacks an ignored start mark");
        check(locked_writes[1] > 0 && locked_writes[2] > 0 && locked_writes[3] > 0,
              "config lacks a register, coefficient or sequence write while armed");
        check(disarm_refused > 0 && readback_refused > 0 && capture_arm_refused > 0 && unknown_refused > 0,
              "config lacks a refused DISARM, READBACK, CAPTURE_ARM or unknown command");
        check(readback_held > 0, "config holds no read-back behind a packet's summary");
        check(arm_gap_refused == 0 && arm_gap_accepted == 1,
              $sformatf("ARM judged up to %0d and from %0d cycles after the summary's last beat, want 0 and 1",
              arm_gap_refused, arm_gap_accepted));
        check(start_gap_ignored == ARM_TO_START - 1 && start_gap_honoured == ARM_TO_START,
              $sformatf("start marks judged up to %0d and from %0d cycles after ARM, want %0d and %0d", start_gap_ignored,
              start_gap_honoured, ARM_TO_START - 1, ARM_TO_START));
      end
      "energy": begin
        check(related_records == summarized[1].records + 4, $sformatf("energy judged %0d replayed records, want %0d",
              related_records, summarized[1].records + 4));
      end
      "reset_clk": begin
        check(discarded_words > 0, "reset_clk discards no configuration word after reset");
        check(packets_cut_by_reset > 0, "reset_clk cuts no packet by reset");
      end
      "mbist", "reset_tap": begin
        check(arm_refused_invalid > 0 && discarded_words > 0, "after_bist lacks a discarded word or a refused ARM");
      end
      "bist_traffic": begin
        check(packets_cut_by_bist == 1 && interrupted_summaries == 1, "no single packet cut by BIST");
        check(arm_refused_invalid > 0 && discarded_words > 0, "after_bist lacks a discarded word or a refused ARM");
      end
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_vectors(input string name);
    load_case(name);
    play_case();
    drain(8000, name);
  endtask

  // Play the scheduler edge case in the catch_up run, since sign-off allows twelve runs. It starts with its
  // own reset, and its four packets run with the loop off, so that the bench decides every window too.
  task automatic run_sched_edges();
    int packets_before, late_before, skips_before, repeated_before;
    packets_before = packets_started;
    late_before = late_records;
    skips_before = skips_total;
    repeated_before = repeated_records;
    run_vectors("sched_edges");
    check(packets_started - packets_before == 4, $sformatf("sched_edges started %0d packets, want 4",
          packets_started - packets_before));
    check(late_records == late_before && skips_total == skips_before,
          $sformatf("sched_edges has %0d late records and %0d skipped pulses", late_records - late_before,
          skips_total - skips_before));
    check(repeated_records - repeated_before >= 400, $sformatf("sched_edges has %0d records from repeated passes",
          repeated_records - repeated_before));
  endtask

  // Play the loop gain case in the limits run. It starts with its own reset, and its packets saturate the
  // normalized error upward and then downward at every KI, with KP = 15 - KI.
  task automatic run_loop_gains();
    int packets_before, summaries_before, sign;
    logic [15:0] integral_signs [2];
    logic [15:0] proportional_signs [2];
    measured_packet p;
    packets_before = packets_started;
    summaries_before = summarized.size();
    run_vectors("loop_gains");
    check(packets_started - packets_before == 32, $sformatf("loop_gains started %0d packets, want 32",
          packets_started - packets_before));

    // Note each gain that met an error of one sign over a whole packet
    integral_signs = '{default: '0};
    proportional_signs = '{default: '0};
    for (int i = summaries_before; i < summarized.size(); i++) begin
      p = summarized[i];
      if (p.record_words.size() == 0) continue;
      sign = p.record_words[0][21];
      foreach (p.record_words[r]) begin
        if (p.record_words[r][21] != sign || p.record_words[r][21:12] == '0) sign = -1;
      end
      if (sign < 0) continue;
      integral_signs[sign][p.loop_gain[7:4]] = 1'b1;
      proportional_signs[sign][p.loop_gain[3:0]] = 1'b1;
    end
    $display("loop_gains: KI met positive errors %04h and negative %04h, KP %04h and %04h", integral_signs[0],
             integral_signs[1], proportional_signs[0], proportional_signs[1]);
    check(integral_signs[0] == '1 && integral_signs[1] == '1 && proportional_signs[0] == '1
          && proportional_signs[1] == '1, "loop_gains lacks a KI or KP value with errors of one sign");
  endtask

  // Play the lane weight case in the energy run. It starts with its own reset, and each of its packets has
  // its own weights drawn over the whole signed range, with the loop off.
  task automatic run_lane_weights();
    int packets_before, late_before, skips_before;
    packets_before = packets_started;
    late_before = late_records;
    skips_before = skips_total;
    run_vectors("lane_weights");
    check(packets_started - packets_before == 8, $sformatf("lane_weights started %0d packets, want 8",
          packets_started - packets_before));
    check(late_records == late_before && skips_total == skips_before,
          $sformatf("lane_weights has %0d late records and %0d skipped pulses", late_records - late_before,
          skips_total - skips_before));
  endtask

  // Play the phase step case in the tracking run. It starts with its own reset, and in its one packet the loop
  // moves tau between pulses taken on consecutive edges, so that each window meets coefficients of another
  // phase in the pipeline, and frac(tau) wraps both ways. Every record must carry the amplitude and carrier of
  // its own phase's coefficients and of the window base of the same tau.
  task automatic run_phase_steps();
    int summaries_before;
    measured_packet p;
    summaries_before = summarized.size();
    phase_checks = 1'b1;
    run_vectors("phase_steps");
    phase_checks = 1'b0;
    check(summarized.size() == summaries_before + 1, $sformatf("phase_steps summed %0d packets, want 1",
          summarized.size() - summaries_before));
    if (summarized.size() != summaries_before + 1) return;
    p = summarized[summaries_before];
    $display("phase_steps: %0d records, %0d phase changes between consecutive edges, frac(tau) wrapping %0d times up and %0d down",
             p.records, p.phase_changes, p.phase_wraps_up, p.phase_wraps_down);
    $display("phase_steps: the previous record's coefficients would change %0d records, a base one sample off %0d",
             p.phase_teeth, p.base_teeth);
    check(p.records >= 500 && p.phase_changes > p.records / 2 && p.phase_wraps_up > 0 && p.phase_wraps_down > 0,
          "phase_steps lacks phase changes between consecutive pulses or wraps of frac(tau) both ways");
    check(p.phase_teeth > p.phase_changes / 2 && p.base_teeth > p.records / 2,
          "phase_steps records would mostly not show coefficients of another phase or a base one sample off");
  endtask

  // Play the noisy lock case in the tracking run. It starts with its own reset, and its one packet holds a pulse
  // in every word from a transmitter 0.2 samples late, in white noise of 3 LSB rms, with KP = 7 and KI = 15.
  // The loop must close within 0.05 samples of that delay, with a mean timing_error within 1 of 0 over the
  // second half of the packet.
  task automatic run_noisy_lock();
    localparam real DELAY = 0.2;
    localparam real TOLERANCE = 0.05;
    int summaries_before, first, error_total;
    real tau_close, mean_error;
    logic signed [9:0] timing_error;
    measured_packet p;
    summaries_before = summarized.size();
    run_vectors("noisy_lock");
    check(summarized.size() == summaries_before + 1, $sformatf("noisy_lock summed %0d packets, want 1",
          summarized.size() - summaries_before));
    if (summarized.size() != summaries_before + 1) return;
    p = summarized[summaries_before];
    check(p.records >= 2, $sformatf("noisy_lock sent %0d records", p.records));
    if (p.records < 2) return;

    // Average timing_error over the second half of the records
    first = p.records / 2;
    error_total = 0;
    for (int r = first; r < p.records; r++) begin
      timing_error = p.record_words[r][21:12];
      error_total += int'(timing_error);
    end
    mean_error = real'(error_total) / real'(p.records - first);
    tau_close = real'(int'(signed'(p.summary_words[1][15:0]))) / 256.0;
    $display("noisy_lock: tau at close %0.3f samples, mean timing_error %0.2f over records %0d to %0d", tau_close,
             mean_error, first, p.records - 1);
    check(tau_close >= DELAY - TOLERANCE && tau_close <= DELAY + TOLERANCE,
          $sformatf("noisy_lock closes at tau %0.3f samples, want %0.2f to %0.2f", tau_close, DELAY - TOLERANCE,
          DELAY + TOLERANCE));
    check(mean_error >= -1.0 && mean_error <= 1.0,
          $sformatf("noisy_lock has a mean timing_error of %0.2f over the second half, want -1 to 1", mean_error));
  endtask

  task automatic run_mbist();
    logic [63:0] captured;
    logic [15:0] status;
    logic [10:0] fail_flags;
    int bist_selects [5] = '{0, 1, 9, 11, 0};

    // IDCODE after reset, then the data path behind it
    $display("TAP: IDCODE, IR capture, BYPASS");
    tap_scan(1'b0, 40, 64'h5A, captured, -1);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset %08h", captured[31:0]));
    check(captured[39:32] == 8'h5A, $sformatf("IDCODE register passed %02h from tdi, want 5A", captured[39:32]));

    // BYPASS and an unlisted code, one bit each, capturing 0
    tap_load_ir(IR_BYPASS);
    tap_scan(1'b0, 9, 64'h1AD, captured, -1);
    check(captured[8:0] == 9'h15A, $sformatf("BYPASS shifted %03h, want 15A", captured[8:0]));
    tap_load_ir(4'b0110);
    tap_scan(1'b0, 9, 64'h0D3, captured, -1);
    check(captured[8:0] == 9'h1A6, $sformatf("code 0110 shifted %03h, want BYPASS 1A6", captured[8:0]));

    // IDCODE again, paused in the middle, and after a reset through tms
    tap_load_ir(IR_IDCODE);
    tap_read_idcode(12);
    tap_load_ir(IR_BYPASS);
    tap_reset();
    tap_read_idcode(-1);

    // Instruction scans paused after bit 1 and after the last bit
    $display("TAP: paused instruction scans, scans without a shift");
    tap_scan(1'b1, 4, 64'(IR_BYPASS), captured, 1);
    check(captured[3:0] == IR_CAPTURE, $sformatf("IR paused after bit 1 captured %04b, want 0101", captured[3:0]));
    current_ir = IR_BYPASS;
    tap_scan(1'b0, 9, 64'h0B5, captured, -1);
    check(captured[8:0] == 9'h16A, $sformatf("BYPASS after a paused IR scan shifted %03h, want 16A", captured[8:0]));
    tap_scan(1'b1, 4, 64'(IR_IDCODE), captured, 3);
    check(captured[3:0] == IR_CAPTURE, $sformatf("IR paused after bit 3 captured %04b, want 0101", captured[3:0]));
    current_ir = IR_IDCODE;
    tap_read_idcode(-1);

    // Update-IR right after Capture-IR loads the captured 0101, an unlisted code
    tap_skip_shift(1'b1);
    current_ir = IR_CAPTURE;
    tap_scan(1'b0, 9, 64'h12B, captured, -1);
    check(captured[8:0] == 9'h056, $sformatf("IR 0101 shifted %03h, want BYPASS 056", captured[8:0]));

    // Update-DR right after Capture-DR loads MBIST_START with its own value
    tap_write_start(5'b10110);
    tap_skip_shift(1'b0);
    tap_write_start(5'b00000);

    // Nothing has run yet
    tap_read_status(status);
    check(status == 16'h0000, $sformatf("MBIST_STATUS %04h before any run", status));

    // A clean run during a read-back, injected faults in both macro types and at both ends, planted coupling
    // faults, and a clean run last
    foreach (bist_selects[i]) begin
      if (i == $size(bist_selects) - 1) bist_run_coupling();
      fail_flags = (bist_selects[i] == 0) ? 11'b0 : 11'b1 << (bist_selects[i] - 1);
      if (i == 0) start_full_readback();
      bist_run(bist_selects[i], fail_flags);
      if (i == 0) begin
        $display("BIST cut the read-back after %0d of %0d beats", readback_beats_seen, 2 * CAPTURE_WORDS);
        check(readback_beats_seen > 0 && readback_beats_seen < 2 * CAPTURE_WORDS,
              $sformatf("%0d read-back beats around BIST, want some but not all", readback_beats_seen));
        bench_judged = 1'b0;
      end
      if (i < 3) status_probe(status_beat(1'b0, 1'b0, 1'b0, '0, fail_flags, 1'b1, 1'b0, '0), "status after BIST");
    end

    $display("after BIST: case after_bist");
    run_after_bist();
  endtask

  task automatic run_after_bist();
    load_case("after_bist");
    packet_offset = summaries_seen;
    bist_override = 1'b1;
    play_case();
    drain(8000, "after_bist");
  endtask

  task automatic run_bist_traffic();
    logic [15:0] status;

    // Background packet, cut by BIST once records flow
    load_case("traffic");
    stop_on_ready_low = 1'b1;
    tap_load_ir(IR_MBIST_START);
    fork
      play_case();
      begin
        wait (records_seen >= 150 || stream_finished);
        $display("requesting BIST after %0d records", records_seen);
        tap_write_start(5'b00001);
      end
    join
    check(stream_stopped, "s_axis_tready never fell for BIST");
    stop_on_ready_low = 1'b0;

    bist_wait_done(6000, status);
    check(status[2:0] == 3'b111 && status[3] == 1'b0 && status[14:4] == '0,
          $sformatf("BIST during traffic: status %04h", status));
    check(interrupted_summaries == 1, "no summary for the packet cut by BIST");
    check(s_axis_tready, "s_axis_tready low after BIST");
    tap_write_start(5'b00000);
    bist_wait_ack_low(400, status);
    bist_fields = {11'b0, 1'b1, 1'b0};
    $display("traffic: %0d records before the cut", records_seen);

    // Nothing more of the cut packet may follow
    clear_expected();
    repeat (64) @(negedge clk);

    $display("after BIST: case after_bist");
    run_after_bist();
  endtask

  task automatic run_reset_tap();
    logic [15:0] status;
    int falls, accept_edge, release_edge, run_start;

    // trst_n alone in the middle of a BIST run
    $display("trst_n during BIST");
    falls = tready_falls;
    tap_write_start(5'b00001);
    run_start = int'(clk_edges);
    while (tready_falls == falls && int'(clk_edges) - run_start < 100) @(negedge clk);
    check(tready_falls == falls + 1, "BIST did not take s_axis_tready");
    repeat (600) @(negedge clk);
    pulse_trst(3);
    tap_access_after_trst(1'b0);
    start_register = '0;
    check(!s_axis_tready, "s_axis_tready high during BIST after trst_n");
    tap_write_start(5'b00000);
    bist_wait_done(6000, status);
    check(status[2:1] == 2'b11 && status[3] == 1'b0 && status[14:4] == '0,
          $sformatf("BIST cut by trst_n: status %04h", status));
    check(tready_rise_edge - tready_fall_edge >= 2560, "BIST shortened by trst_n");
    bist_wait_ack_low(400, status);
    check(status[2:1] == 2'b11, $sformatf("BIST result lost after the acknowledge fell: %04h", status));

    // rst_n alone in the middle of a BIST run
    $display("rst_n during BIST");
    falls = tready_falls;
    tap_write_start(5'b00001);
    run_start = int'(clk_edges);
    while (tready_falls == falls && int'(clk_edges) - run_start < 100) @(negedge clk);
    check(tready_falls == falls + 1, "BIST did not start");
    repeat (600) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);

    // A word offered from the first cycle after the release is taken at the fourth edge
    clear_expected();
    packet_offset = 0;
    bist_override = 1'b0;
    expect_beat(KIND_STATUS, 1'b1, status_beat(1'b0, 1'b0, 1'b0, '0, '0, 1'b0, 1'b0, '0));

    // The aborted answer may or may not have reached this first beat
    status_care = ~(64'b11 << 23);
    release_edge = int'(clk_edges);
    send_word(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1), 20, 1'b1, accept_edge);
    check(accept_edge - release_edge == 3, $sformatf("first word after rst_n taken at edge %0d after release, want 4",
          accept_edge - release_edge + 1));
    repeat (40) @(negedge clk);
    check(expected_pos[2] == 1, "no status beat for the word after rst_n");
    status_care = '1;
    clear_expected();

    // The request still high is answered as aborted, and nothing starts
    falls = tready_falls;
    status_probe(status_beat(1'b0, 1'b0, 1'b0, '0, '0, 1'b1, 1'b1, '0), "status after rst_n in BIST");
    tap_read_status(status);
    check(status[0] == 1'b1 && status[1] == 1'b1 && status[3] == 1'b1 && status[14:4] == '0,
          $sformatf("aborted BIST status %04h", status));
    repeat (400) @(negedge clk);
    check(tready_falls == falls, "BIST restarted without a new request");
    tap_write_start(5'b00000);
    bist_wait_ack_low(400, status);
    check(tready_falls == falls && s_axis_tready, "BIST started when the request fell");

    // A fresh request runs normally
    bist_run(0, '0);

    // trst_n during a measured packet leaves the clk side alone
    $display("after BIST: case after_bist with trst_n during the packet");
    load_case("after_bist");
    packet_offset = summaries_seen;
    bist_override = 1'b1;
    fork
      play_case();
      begin
        repeat (stim_lines / 2) @(negedge clk);
        pulse_trst(2);
        tap_access_after_trst(1'b1);
        tap_read_status(status);
        check(status == 16'h0006, $sformatf("MBIST_STATUS %04h after trst_n", status));
      end
    join
    drain(8000, "after_bist");

    // In test mode both resets come straight from their pins
    $display("test_mode: resets from the pins");
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    check(s_axis_tready, "s_axis_tready fell when test_mode rose");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(s_axis_tready, "s_axis_tready low three edges after rst_n rose in test mode");
    pulse_trst(2);
    tap_reset();
    tap_read_idcode(-1);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    status_probe(status_beat(1'b0, 1'b0, 1'b0, '0, '0, 1'b0, 1'b0, '0), "status after test mode");
  endtask

  // ------------------------------------------------------------------
  // Start marks, DISARM, BIST and rst_n against each other

  // Sixty positive pulses from entry 0, with tau 0
  function automatic void add_pulse_setup(bit loop_enable);
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_CONTROL, 64'(loop_enable), 1'b1, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_TAU_INIT, 64'h0, 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_SEGMENT, 64'(60 << 16), 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_SEGMENT_REPEAT, 64'h0, 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_REG, REG_SEGMENT + 1, 64'h0, 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_COEF, 16'(phase_of(0)), 64'h0020_2000, 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_SEQ, 16'h0, {32{2'b01}}, 1'b0, 1'b0));
    directed_lines.push_back(command_line(OP_WRITE_SEQ, 16'h1, 64'({28{2'b01}}), 1'b0, 1'b1));
  endfunction

  // Count the result beats of the next cycles and keep the last status beat. Edges are counted from the
  // edge that accepts the first ARM word.
  task automatic watch_beats(input int cycles, output int records, output int summaries, output logic [63:0] status);
    int arm_edge, beat;
    logic [63:0] summary [4];
    arm_edge = -1;
    records = 0;
    summaries = 0;
    status = '0;
    beat = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (m_axis_tvalid === 1'b1) begin
        case (m_axis_tuser)
          KIND_RECORD: begin
            records++;
            $display("  record of slot %0d at edge t+%0d", m_axis_tdata[63:50], int'(clk_edges) - arm_edge);
          end
          KIND_SUMMARY: begin
            summary[beat] = m_axis_tdata;
            beat = (beat + 1) % 4;
            if (beat == 0) begin
              summaries++;
              $display("  summary at edge t+%0d: %0d analyzed, %0d skipped, %0d past_end, interrupted %0b",
                       int'(clk_edges) - arm_edge, summary[0][47:32], summary[0][31:16], summary[0][15:0],
                       summary[2][0]);
            end
          end
          KIND_STATUS: status = m_axis_tdata;
          default: ;
        endcase
      end

      // Find the ARM word once the driver has set up the next edge's word
      #(clk_period_ns / 4.0);
      if (arm_edge < 0 && s_axis_tvalid && s_axis_tready && s_axis_tuser[0] && s_axis_tdata[127:120] == OP_ARM)
        arm_edge = int'(clk_edges) + 1;
    end
  endtask

  // DISARM on the word before a start mark, two words before it, and on the word after it. Commands and
  // start marks act in the order that the port accepts them, so a mark behind an accepted DISARM is ignored,
  // and a packet started ahead of the DISARM refuses it.
  task automatic run_disarm_order();
    int disarm_at [3] = '{22, 21, 23};
    int start_at [3] = '{23, 23, 22};
    int records, summaries, word, cycles;
    logic [63:0] status;
    logic [143:0] line;

    $display("directed: DISARM next to a start mark");
    bench_judged = 1'b1;
    clear_expected();

    // Write the sequence with the loop off, and clear config_error
    add_pulse_setup(1'b0);
    directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
    add_idle(8);
    send_lines();

    foreach (disarm_at[c]) begin
      $display("directed: ARM at edge t, DISARM at t+%0d, start mark at t+%0d", disarm_at[c], start_at[c]);
      directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b1, 1'b1));

      // Send four or more words of history, then the packet of 30 words with DISARM in its place
      word = 0;
      for (int k = 1; word < 30; k++) begin
        if (k == disarm_at[c]) begin
          line = command_line(OP_DISARM, 16'h0, 64'h0, 1'b1, 1'b1);
        end else if (k >= start_at[c]) begin
          line = sample_line(word == 0, word == 29);
          word++;
        end else begin
          line = (k >= start_at[c] - 5) ? sample_line(1'b0, 1'b0) : '0;
        end
        directed_lines.push_back(line);
      end
      // Ask for a status beat once any summary has left
      add_idle(40);
      directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
      add_idle(12);

      cycles = directed_lines.size() + 1;
      fork
        send_lines();
        watch_beats(cycles, records, summaries, status);
      join

      // Check that the mark behind DISARM is ignored and the DISARM behind the mark is refused
      if (start_at[c] > disarm_at[c])
        check(records == 0 && summaries == 0,
              $sformatf("DISARM at t+%0d, start mark at t+%0d: %0d records and %0d summaries, want none",
              disarm_at[c], start_at[c], records, summaries));
      else
        check(records > 0 && summaries == 1, $sformatf("start mark at t+%0d, DISARM at t+%0d: %0d records and %0d summaries, want the packet",
              start_at[c], disarm_at[c], records, summaries));
      check(status[63] && !status[60] && !status[59],
            $sformatf("DISARM at t+%0d, start mark at t+%0d: status %016h, want config_error set, neither armed nor in a packet",
            disarm_at[c], start_at[c], status));
      $display("directed: %0d records, %0d summaries, then config_error %0b", records, summaries, status[63]);
    end
    bench_judged = 1'b0;
  endtask

  // Offer a start mark for the edge offset edges from the fall of s_axis_tready, then sample words until the
  // port closes. The fall is predicted at the fourth clk edge after the request loads, load_delay after the
  // rising tck edge that enters Update-DR, moved by correction edges.
  task automatic offer_mark_near_fall(input int offset, input real load_delay, input int correction,
                                      output realtime update_time, output realtime fall_time,
                                      output int predicted_fall, output int fall_edge, output int mark_edge);
    int reference_edge, upcoming, cycles;
    realtime reference_time;
    bit offered;
    wait (tap_state == UPDATE_DR);
    update_time = $realtime;

    // Number the clk edges from the last one before this falling edge
    @(negedge clk);
    reference_edge = int'(clk_edges);
    reference_time = $realtime - clk_period_ns / 2.0;
    predicted_fall = reference_edge + int'($floor((update_time + load_delay - reference_time) / clk_period_ns))
                     + 4 + correction;

    fall_edge = -1;
    fall_time = 0.0;
    mark_edge = -1;
    offered = 1'b0;
    cycles = 0;
    while (fall_edge < 0 && cycles < 200) begin
      upcoming = int'(clk_edges) + 1;
      if (offered) begin
        drive_line(sample_line(1'b0, 1'b0));
      end else if (upcoming >= predicted_fall + offset) begin
        drive_line(sample_line(1'b1, 1'b0));
        offered = 1'b1;
      end else begin
        drive_idle();
      end
      #(clk_period_ns / 4.0);
      if (!s_axis_tready) begin
        fall_edge = int'(clk_edges);
        fall_time = $realtime - 0.75 * clk_period_ns;
        drive_idle();
      end else if (offered && mark_edge < 0) begin
        mark_edge = upcoming;
      end
      @(negedge clk);
      cycles++;
    end
    drive_idle();
  endtask

  // A start mark accepted from five edges before the fall of s_axis_tready up to the edge of the fall, one BIST
  // run each. The mark either starts a packet that BIST closes as interrupted, or it meets the close and is
  // ignored with config_error. The bench sees the fall only afterwards, so each run corrects the prediction
  // of the next, and a run that misses its edge is repeated.
  task automatic run_start_against_bist();
    string outcomes [6];
    bit covered [6];
    int intended, offset, correction, cut_before, interrupted_before, summaries_before, tries;
    int predicted_fall, fall_edge, mark_edge, records, summaries;
    real load_delay, earliest, latest, aligned;
    realtime update_time, fall_time;
    logic [15:0] tap_status;
    logic [63:0] status;
    measured_packet p;
    bit accepted, closed, ignored;

    $display("directed: start marks against the BIST close");
    cut_before = packets_cut_by_bist;
    interrupted_before = interrupted_summaries;
    load_delay = TCK_PERIOD_NS / 2.0;
    correction = 0;
    bench_judged = 1'b1;
    clear_expected();
    for (int o = 0; o < 6; o++) covered[o] = 1'b0;

    for (tries = 0; tries < 10; tries++) begin
      // Pick the earliest offset still to reach
      intended = 1;
      for (int o = 5; o >= 0; o--)
        if (!covered[o]) intended = o - 5;
      if (intended > 0) break;

      // Write the memories again, since BIST clears their flags, then clear config_error and arm. The loop
      // is on, so that the bench does not predict the decisions around the close.
      add_pulse_setup(1'b1);
      directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
      directed_lines.push_back(command_line(OP_ARM, 16'h0, 64'h0, 1'b1, 1'b1));
      add_idle(20);
      send_lines();

      // Request BIST and place the mark
      summaries_before = summaries_seen;
      tap_select(IR_MBIST_START);
      fork
        tap_write_start(5'b00001);
        offer_mark_near_fall(intended, load_delay, correction, update_time, fall_time, predicted_fall, fall_edge,
                             mark_edge);
      join
      accepted = mark_edge >= 0 && fall_edge >= 0;
      offset = accepted ? mark_edge - fall_edge : 0;
      if (accepted)
        $display("BIST close try %0d: start mark for offset %0d accepted at offset %0d, fall predicted %0d edges off",
                 tries, intended, offset, predicted_fall - fall_edge);
      else
        $display("BIST close try %0d: start mark for offset %0d not accepted before the fall", tries, intended);

      // Learn the tck edge that loads the request from where the port closed
      if (fall_edge >= 0) begin
        earliest = fall_time - 4.0 * clk_period_ns - update_time;
        latest = fall_time - 3.0 * clk_period_ns - update_time;
        aligned = (TCK_PERIOD_NS / 2.0) * $ceil(earliest / (TCK_PERIOD_NS / 2.0));
        if (aligned < latest) begin
          load_delay = aligned;
          correction = 0;
        end else begin
          correction += fall_edge - predicted_fall;
        end
      end

      // Let the run finish and release the request
      bist_wait_done(6000, tap_status);
      check(tap_status == 16'h0007, $sformatf("BIST around a start mark: MBIST_STATUS %04h, want 0007", tap_status));
      tap_write_start(5'b00000);
      bist_wait_ack_low(400, tap_status);

      // Take a packet without a summary as never opened, in which case the mark must have raised config_error
      closed = summaries_seen == summaries_before + 1 && summarized.size() > 0
               && summarized[summarized.size() - 1].interrupted && summarized[summarized.size() - 1].summary_words[2][0];
      if (summaries_seen == summaries_before && open_packets.size() > 0) begin
        p = open_packets[open_packets.size() - 1];
        if (p.interrupted && p.records == 0 && p.start_edge == mark_edge) begin
          void'(open_packets.pop_back());
          track_packet_number = (track_packet_number + 65535) % 65536;
          track_config_error = 1'b1;
        end
      end
      directed_lines.push_back(command_line(OP_STATUS, 16'h0, 64'h0, 1'b1, 1'b1));
      add_idle(12);
      fork
        send_lines();
        watch_beats(14, records, summaries, status);
      join
      ignored = summaries_seen == summaries_before && status[63] && !status[59];

      // Note the outcome under the offset reached
      if (accepted && offset >= -5 && offset <= 0) begin
        covered[offset + 5] = 1'b1;
        if (closed) outcomes[offset + 5] = "packet closed, summary interrupted";
        else if (ignored) outcomes[offset + 5] = "mark ignored, config_error set";
        else outcomes[offset + 5] = $sformatf("lost: %0d summaries, status %016h", summaries_seen - summaries_before,
                                              status);
      end
      check(closed || ignored || !accepted, $sformatf("start mark at offset %0d from the fall of s_axis_tready: %0d summaries, status %016h, want an interrupted summary or config_error",
            offset, summaries_seen - summaries_before, status));

      // Recover from a packet left open, so that the next offsets still arm
      if (!closed && !ignored) begin
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait_ready(3, "reset after a lost packet");
      end
    end

    $display("start mark against the BIST close, by edge from the fall of s_axis_tready:");
    for (int o = 0; o < 6; o++) begin
      $display("  offset %0d: %s", o - 5, covered[o] ? outcomes[o] : "not reached");
      check(covered[o], $sformatf("no start mark accepted at offset %0d from the fall of s_axis_tready", o - 5));
    end

    // Leave the counts of the traffic case to check_reached, which expects exactly one packet cut by BIST
    packets_cut_by_bist = cut_before;
    interrupted_summaries = interrupted_before;
    bist_fields = {11'b0, 1'b1, 1'b0};
    bench_judged = 1'b0;
  endtask

  // Request BIST and stop tck low after its falling edge in Update-DR. The request register loads on that
  // edge, so BIST must take the stream while tck stays stopped.
  task automatic run_start_with_tck_stopped();
    logic [4:0] captured;
    logic [15:0] status;
    realtime stop_time, phase;
    int fall;

    $display("TAP: MBIST_START with tck stopped low in Update-DR");
    tap_select(IR_MBIST_START);

    // Select-DR, Capture-DR, Shift-DR, five bits to Exit1-DR, Update-DR
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 5; i++) tap_add(i == 4, i == 0);
    tap_add(1'b1, 1'b0);
    tap_run();
    force tck = 1'b0;
    stop_time = $realtime;
    for (int i = 0; i < 5; i++) captured[i] = tap_captures[3 + i];
    check(captured == start_register, $sformatf("MBIST_START captured %05b, want %05b", captured, start_register));
    check(tap_state == UPDATE_DR, $sformatf("tck stopped in %s, want UPDATE_DR", tap_state.name()));
    start_register = 5'b00001;

    // Count clk edges from the falling edge until the port closes
    fall = -1;
    for (int edges = 1; edges <= 100 && fall < 0; edges++) begin
      @(posedge clk);
      @(negedge clk);
      if (!s_axis_tready) fall = edges;
    end
    if (fall > 0) $display("TAP: s_axis_tready fell at clk edge %0d after the falling edge of tck in Update-DR", fall);
    else $display("TAP: s_axis_tready still high 100 clk edges after the falling edge of tck in Update-DR");
    check(fall > 0 && fall <= 5, "s_axis_tready did not fall within five clk edges of the falling edge of tck in Update-DR");

    // Restart tck between two edges of its own grid, with tms low for Run-Test/Idle
    phase = ($realtime - stop_time) - (TCK_PERIOD_NS / 2.0) * $floor(($realtime - stop_time) / (TCK_PERIOD_NS / 2.0));
    tap_add(1'b0, 1'b0);
    fork
      tap_run();
      begin
        #((phase < TCK_PERIOD_NS / 4.0 ? TCK_PERIOD_NS / 4.0 : 3.0 * TCK_PERIOD_NS / 4.0) - phase);
        release tck;
      end
    join

    // Let the run finish and release the request
    bist_wait_done(6000, status);
    check(status == 16'h0007, $sformatf("BIST requested with tck stopped: MBIST_STATUS %04h, want 0007", status));
    tap_write_start(5'b00000);
    bist_wait_ack_low(400, status);
    check(status == 16'h0006 && s_axis_tready, $sformatf("BIST requested with tck stopped: MBIST_STATUS %04h after release",
          status));
    bist_fields = {11'b0, 1'b1, 1'b0};
  endtask

  // Read MBIST_STATUS with rst_n falling fall_ns after the rising tck edge that enters Capture-DR. The read
  // may give the word before the reset, done low, or the aborted answer, but never done without pass,
  // aborted or a fail flag.
  task automatic reset_in_status_read(input real fall_ns, input logic [15:0] previous, input bit request);
    logic [15:0] read, settled;
    bit allowed;
    tap_select(IR_MBIST_STATUS);
    fork
      tap_read_status(read);

      // Count from Select-DR, one tck period ahead of Capture-DR
      begin
        wait (tap_state == SELECT_DR);
        #(TCK_PERIOD_NS + fall_ns);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    // Check the read against the word before the reset, done low and the aborted answer
    allowed = read == previous || read == 16'h0000 || (request && (read == 16'h0001 || read == 16'h000B));
    check(allowed, $sformatf("MBIST_STATUS read %04h with rst_n falling %0.0f ns after Capture-DR entry, want %04h, done low or the aborted answer",
          read, fall_ns, previous));

    // Read again once the reset has settled, then the status beat
    tap_read_status(settled);
    $display("rst_n %0.0f ns after Capture-DR entry: MBIST_STATUS read %04h, then %04h", fall_ns, read, settled);
    check(settled == (request ? 16'h000B : 16'h0000), $sformatf("MBIST_STATUS %04h after rst_n with the request %0b, want %04h",
          settled, request, request ? 16'h000B : 16'h0000));
    status_probe(status_beat(1'b0, 1'b0, 1'b0, '0, '0, request, request, '0), "status beat after rst_n in a status read");
  endtask

  // rst_n during MBIST_STATUS reads, after a completed run, first with the request high and then low
  task automatic run_reset_in_status_read();
    real fall_after_capture [6] = '{-30.0, 5.0, 20.0, 35.0, 48.0, 75.0};
    logic [15:0] status, previous;
    bit request;

    for (int sweep = 0; sweep < 2; sweep++) begin
      request = sweep == 0;
      $display("rst_n during MBIST_STATUS reads with the request %0b", request);

      // Complete a clean run, then release the request for the second sweep
      if (start_register[0]) begin
        tap_write_start(5'b00000);
        bist_wait_ack_low(400, status);
      end
      tap_write_start(5'b00001);
      bist_wait_done(6000, status);
      if (!request) begin
        tap_write_start(5'b00000);
        bist_wait_ack_low(400, status);
      end
      previous = status;
      check(previous == (request ? 16'h0007 : 16'h0006), $sformatf("MBIST_STATUS %04h after a clean run", previous));

      foreach (fall_after_capture[p]) begin
        // Bring done back with the request low: rst_n during a fresh run is answered as aborted
        if (p > 0 && !request) begin
          tap_write_start(5'b00001);
          repeat (40) @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
          bist_wait_done(400, status);
          tap_write_start(5'b00000);
          bist_wait_ack_low(400, status);
          previous = status;
          check(previous == 16'h000A, $sformatf("MBIST_STATUS %04h after an aborted run, want 000A", previous));
        end
        reset_in_status_read(fall_after_capture[p], previous, request);
        previous = request ? 16'h000B : 16'h0000;
      end
    end
    bist_fields = '0;
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $fatal(1, "no test");
    end
    $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
    power_on();

    case (test_name)
      "workload": begin
        find_packet = 1'b1;
        run_vectors("workload");
        print_workload_figures();
      end
      "latency": begin
        run_vectors("latency");
        print_latency_figures();
      end
      "tracking": begin
        run_vectors("tracking");
        run_phase_steps();
        run_noisy_lock();
      end
      "offsets", "reset_clk": run_vectors(test_name);
      "limits": begin
        run_vectors("limits");
        check(packets_started == 2 && start_unarmed == 2 && skips_total > 0,
              "limits lacks its two packets, its two trigger marks or its skips");
        run_loop_gains();
      end
      "catch_up": begin
        run_vectors("catch_up");
        check(skips_total > 0 && late_records <= 1 && records_seen > 2 * skips_total,
              "catch_up does not take the pulses after its first skipped windows");
        run_sched_edges();
      end
      "energy": begin
        run_vectors("energy");
        run_mirror();
        run_energy_replay(RELATION_SEED_RAISED);
        run_energy_replay(RELATION_FIRST_SILENCED);
        run_lane_weights();
      end
      "config": begin
        run_vectors("config");
        run_boundaries();
        run_disarm_order();
      end
      "mbist": begin
        run_mbist();
        run_start_with_tck_stopped();
      end
      "bist_traffic": begin
        run_bist_traffic();
        run_start_against_bist();
      end
      "reset_tap": begin
        run_reset_tap();
        run_reset_in_status_read();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_reached();

    // Let the reporter print anything raised in this time step before the verdict
    #(1.0);
    if (failures_raised != 0) begin
      $display("BENCH FAIL %0d mismatches", failures_raised);
      $fatal(1, "mismatches");
    end
    $display("run %s finished after %0d clk cycles", test_name, clk_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
