`timescale 1ns/1ps
module yt_engine_scan_tb;

  logic        clock;
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  yt_scan_tester #(.CHAINS(19)) tester (.*);

  // In shift both clock ports take the tester's clock. Functional inputs
  // other than the resets are left open.
  yt_engine dut (
    .clk_core   (clock),
    .clk_ahb    (clock),
    .rst_core_n (1'b1),
    .rst_ahb_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
