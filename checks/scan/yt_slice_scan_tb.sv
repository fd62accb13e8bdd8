`timescale 1ns/1ps
module yt_slice_scan_tb;

  logic       clock;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  yt_scan_tester #(.CHAINS(2)) tester (.*);

  // functional inputs other than the reset are left open
  yt_slice dut (
    .clk_core (clock),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
