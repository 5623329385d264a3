// Port trace of tsa for netlist replay

`timescale 1ps / 1ps

module tsa_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] s_axis_tdata,
  input logic [4:0]   s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [63:0]  m_axis_tdata,
  input logic [1:0]   m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         tck,
  input logic         tms,
  input logic         tdi,
  input logic         trst_n,
  input logic         tdo,
  input logic         tdo_en,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in
);

  int handle = 0;
  string file;

  initial begin
    if ($value$plusargs("port_trace=%s", file)) begin
      handle = $fopen(file, "w");
      if (handle == 0) $display("port_trace: FAIL cannot write %s", file);
    end
  end

  // Write every change of the inputs with its time in ps
  always @(clk, rst_n, tck, tms, tdi, trst_n, scan_en, test_mode, scan_in, s_axis_tvalid, s_axis_tlast,
           s_axis_tuser, s_axis_tdata) begin
    if (handle != 0)
      $fwrite(handle, "0 %0d %h\n", $time, {clk, rst_n, tck, tms, tdi, trst_n, scan_en, test_mode, scan_in,
              s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tdata});
  end

  // Write the outputs as a register outside would take them at each rising edge of its clock
  always @(posedge clk) begin
    if (handle != 0)
      $fwrite(handle, "1 %0d %h\n", $time, {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata});
  end

  always @(posedge tck) begin
    if (handle != 0) $fwrite(handle, "2 %0d %h\n", $time, {tdo_en, tdo});
  end

  final begin
    if (handle != 0) $fclose(handle);
  end

endmodule

bind tsa tsa_port_trace u_port_trace (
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
  .scan_in       (scan_in)
);
