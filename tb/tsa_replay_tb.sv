// Port trace replay on the netlist

`timescale 1ps / 1ps

module tsa_replay_tb;

  localparam int MAX_REPORTS = 20;

  // A reset reaches every register within its bound in constraints/tsa_interfaces.tcl: one clk period for
  // rst_n and 20 ns for trst_n. The RTL resets at once, so outputs are compared from then on.
  localparam longint TRST_BOUND_PS = 20000;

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

  string file;
  int handle;
  int kind;
  longint when;
  logic [150:0] value;
  logic [68:0] expected;
  logic [68:0] seen;
  logic [1:0] tap_expected;
  logic [1:0] tap_seen;
  real clk_period_ns = 7.518;
  longint clk_checks_from = -1;
  longint tck_checks_from = -1;
  int lines = 0;
  int clk_checks = 0;
  int tck_checks = 0;
  int mismatches = 0;
  int beats = 0;
  int clk_edges = 0;

  // Report one differing output, up to a limit
  task automatic report(input string name, input longint at, input logic [63:0] want, input logic [63:0] got);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("replay: mismatch at %0d ps, clk edge %0d: %s is %h, want %h", at, clk_edges, name, got, want);
  endtask

  initial begin
    if (!$value$plusargs("port_trace=%s", file)) begin
      $display("replay: FAIL no +port_trace= given");
      $finish;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("replay: FAIL cannot read %s", file);
      $finish;
    end
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("replay: playing %s", file);

    while (!$feof(handle)) begin
      if ($fscanf(handle, "%d %d %h\n", kind, when, value) != 3) begin
        $display("replay: FAIL line %0d of %s is not a trace line", lines + 1, file);
        $finish;
      end
      lines++;
      if (when > $time) #(when - $time);

      // Apply inputs, or compare outputs before the edge that the trace line follows reaches the netlist
      case (kind)
        0: begin
          {clk, rst_n, tck, tms, tdi, trst_n, scan_en, test_mode, scan_in, s_axis_tvalid, s_axis_tlast, s_axis_tuser,
           s_axis_tdata} = value;
          if (!rst_n && clk_checks_from < 0) clk_checks_from = when + longint'(clk_period_ns * 1000.0);
          if (!trst_n && tck_checks_from < 0) tck_checks_from = when + TRST_BOUND_PS;
        end
        1: begin
          clk_edges++;
          expected = value[68:0];
          seen = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
          if (clk_checks_from >= 0 && when >= clk_checks_from) begin
            clk_checks++;
            if (seen[68] !== expected[68]) report("s_axis_tready", when, expected[68], seen[68]);
            if (seen[67] !== expected[67]) report("m_axis_tvalid", when, expected[67], seen[67]);
            if (expected[67]) beats++;
            if (expected[67] && seen[66:64] !== expected[66:64])
              report("m_axis_tlast, m_axis_tuser", when, expected[66:64], seen[66:64]);
            if (expected[67] && seen[63:0] !== expected[63:0]) report("m_axis_tdata", when, expected[63:0], seen[63:0]);
          end
          if (clk_edges % 2000 == 0) begin
            $display("replay: %0d clk edges, %0d mismatches", clk_edges, mismatches);
            $fflush();
          end
        end
        2: begin
          tap_expected = value[1:0];
          tap_seen = {tdo_en, tdo};
          if (tck_checks_from >= 0 && when >= tck_checks_from) begin
            tck_checks++;
            if (tap_seen[1] !== tap_expected[1]) report("tdo_en", when, tap_expected[1], tap_seen[1]);
            if (tap_expected[1] && tap_seen[0] !== tap_expected[0]) report("tdo", when, tap_expected[0], tap_seen[0]);
          end
        end
        default: begin
          $display("replay: FAIL line %0d of %s has kind %0d", lines, file, kind);
          $finish;
        end
      endcase
    end

    $display("replay: %0d lines, %0d clk checks, %0d beats, %0d tck checks, %0d mismatches", lines, clk_checks, beats,
             tck_checks, mismatches);
    $finish;
  end

endmodule
