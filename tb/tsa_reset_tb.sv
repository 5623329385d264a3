// Four-state reset testbench

`timescale 1ns / 10ps

module tsa_reset_tb;

  localparam real CLK_PERIOD_NS = 7.518;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_OFFSET_NS = 3.3;
  localparam int CONTROLS = `CONTROL_COUNT;
  localparam int PROGRESS_CYCLES = 50;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n;
  wire          tdo;
  wire          tdo_en;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit k is control output k of the script's list
  wire [CONTROLS-1:0] controls = {`CONTROL_OUTPUTS};

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(TCK_OFFSET_NS);
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  int reset_cycles;
  int check_cycles;
  int unknowns [CONTROLS];
  int first_unknown [CONTROLS];
  int failed;

  initial begin
    reset_cycles = 24;
    check_cycles = 200;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    for (int k = 0; k < CONTROLS; k++) begin
      unknowns[k] = 0;
      first_unknown[k] = -1;
    end

    // Assert both resets after power-up, so that the asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;

    // Hold both resets with both clocks running
    $display("reset_tb: rst_n and trst_n low for %0d clk cycles", reset_cycles);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    $display("reset_tb: both resets released at %0.3f ns", $realtime);

    // Check every control output in the middle of every cycle
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if (controls[k] !== 1'b0 && controls[k] !== 1'b1) begin
          unknowns[k]++;
          if (first_unknown[k] < 0) first_unknown[k] = cycle;
        end
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) $display("reset_tb: cycle %0d of %0d", cycle + 1, check_cycles);
    end

    // Report each output
    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknowns[k] != 0) failed = 1;
      $display("reset_tb: output %0d checked %0d unknown %0d first_unknown %0d last %b",
               k, check_cycles, unknowns[k], first_unknown[k], controls[k]);
    end
    $display("reset_tb: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
