// Scan shift testbench

`timescale 1ns / 10ps

module tsa_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_PATTERN = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam int PROGRESS_CYCLES = 250;

  // rst_n stays high because test_mode takes it to every clk flop without the synchronizer.
  // The TAP stays in reset with tck stopped, since its flops are not on the chains.
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         trst_n = 1'b0;
  wire          tdo;
  wire          tdo_en;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  int   length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][MAX_PATTERN];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_error [CHAINS];
  int   pattern_length;
  int   longest;
  int   cycles;
  int   position;
  int   failed;
  logic [31:0] state;
  logic expected;

  initial begin
    failed = 0;

    // Read the traced chains
    pattern_length = 64;
    void'($value$plusargs("pattern=%d", pattern_length));
    if (pattern_length < 4 || pattern_length > MAX_PATTERN) begin
      $display("scan_tb: FAIL pattern length %0d is out of range", pattern_length);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      int flip;
      given = 0;
      flip = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("scan_tb: FAIL no length given for chain %0d", chain);
        failed = 1;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), flip));
      length[chain] = given;
      invert[chain] = flip != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (failed) $finish;

    // Make a pattern per chain: 0011, then pseudo-random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < 4) begin
          sent[chain][bit_index] = bit_index >= 2;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][bit_index] = state[0];
        end
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end

    // Hold shift mode for a cycle so that the clock gates open
    #(PERIOD_NS);

    // Shift, driving on the falling edge and comparing before the next rising edge
    cycles = longest + pattern_length;
    $display("scan_tb: shifting %0d bits through chains of up to %0d flops, %0d cycles",
             pattern_length, longest, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? sent[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain] + 1;
        if (position >= 0 && position < pattern_length) begin
          expected = sent[chain][position] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) $display("scan_tb: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != pattern_length || mismatches[chain] != 0 || unknowns[chain] != 0) failed = 1;
      $display("scan_tb: chain %0d length %0d compared %0d mismatches %0d unknown %0d first_error %0d",
               chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
    end
    $display("scan_tb: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
