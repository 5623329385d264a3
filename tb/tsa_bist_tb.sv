// Memory BIST through the TAP, for netlist runs

`timescale 1ns / 1ps

module tsa_bist_tb;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int DONE_TIMEOUT_CYCLES = 6000;
  localparam int RELEASE_TIMEOUT_CYCLES = 400;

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

  real clk_period_ns = 7.518;
  int last_select = 11;
  int unsigned clk_edges = 0;
  logic [3:0] current_ir = IR_IDCODE;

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

  // Count the cycles with s_axis_tready low, which is the length of a run
  int unsigned ready_low_cycles = 0;
  always @(posedge clk) begin
    if (rst_n && s_axis_tready === 1'b0) ready_low_cycles <= ready_low_cycles + 1;
  end

  // One TAP step: drive after the falling edge of tck, sample tdo at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic captured);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    @(negedge tck);
  endtask

  // Go to Test-Logic-Reset through tms and on to Run-Test/Idle
  task automatic tap_reset();
    logic ignored;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    current_ir = IR_IDCODE;
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle, least significant bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic captured;
    tap_step(1'b1, 1'b0, captured);
    if (instruction) tap_step(1'b1, 1'b0, captured);
    tap_step(1'b0, 1'b0, captured);
    tap_step(1'b0, 1'b0, captured);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], captured);
      data_out[i] = captured;
    end
    tap_step(1'b1, 1'b0, captured);
    tap_step(1'b0, 1'b0, captured);
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    logic [31:0] captured;
    if (current_ir != instruction) begin
      tap_scan(1'b1, 4, {28'b0, instruction}, captured);
      if (captured[3:0] !== 4'b0101) $display("bist_tb: IR captured %b, want 0101", captured[3:0]);
      current_ir = instruction;
    end
  endtask

  task automatic write_start(input logic [3:0] select, input logic request);
    logic [31:0] captured;
    tap_select(IR_MBIST_START);
    tap_scan(1'b0, 5, {27'b0, select, request}, captured);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_scan(1'b0, 16, 32'b0, captured);
    status = captured[15:0];
  endtask

  // One run: request, wait for done, release, and report the status taken at done
  task automatic bist_run(input int select);
    logic [15:0] status;
    logic [15:0] released;
    int unsigned start_edge;
    int unsigned low_before;
    low_before = ready_low_cycles;
    start_edge = clk_edges;
    write_start(select[3:0], 1'b1);
    status = '0;
    while (status[1] !== 1'b1 && clk_edges - start_edge < DONE_TIMEOUT_CYCLES) read_status(status);
    if (status[1] !== 1'b1) begin
      $display("bist_tb: select %0d not done after %0d cycles, status %h", select, DONE_TIMEOUT_CYCLES, status);
      return;
    end
    write_start(select[3:0], 1'b0);
    start_edge = clk_edges;
    released = status;
    while (released[0] !== 1'b0 && clk_edges - start_edge < RELEASE_TIMEOUT_CYCLES) read_status(released);
    $display("bist_tb: select %0d status %h released %h ready_low %0d", select, status, released,
             ready_low_cycles - low_before);
    $fflush();
  endtask

  initial begin
    logic [31:0] idcode;
    void'($value$plusargs("last_select=%d", last_select));
    $display("bist_tb: clk period %0.3f ns, selects 0 to %0d", clk_period_ns, last_select);

    // Power-on reset of both domains
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (3) @(negedge tck);
    tap_reset();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    $display("bist_tb: reset released at %0.1f ns, s_axis_tready %b", $realtime, s_axis_tready);

    // Read IDCODE to show that the TAP shifts
    tap_scan(1'b0, 32, 32'b0, idcode);
    $display("bist_tb: idcode %h", idcode);
    $fflush();

    // A clean run, every fault injection select, and a clean run again
    for (int select = 0; select <= last_select; select++) bist_run(select);
    if (last_select > 0) bist_run(0);

    repeat (4) @(negedge clk);
    $display("bist_tb: finished after %0d clk cycles", clk_edges);
    $finish;
  end

endmodule
