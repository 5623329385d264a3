// SDF annotation of the netlist

`timescale 1ns / 1ps

`ifndef TSA_SDF_SCOPE
`define TSA_SDF_SCOPE tsa_tb.dut
`endif

module tsa_sdf_annotate;

  string sdf_file;

  // Annotate before the first edge, so that every clock and data delay is in place from time 0
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("sdf: FAIL no +sdf= given");
      $fatal(1, "no SDF file");
    end
    $display("sdf: annotating %s", sdf_file);
    $sdf_annotate(sdf_file, `TSA_SDF_SCOPE);
    $display("sdf: annotated");
  end

endmodule
