`timescale 1ns/1ps
module yt_scan_tester #(
  parameter int CHAINS = 2,
  parameter int DEPTH = 65536
) (
  output logic              clock,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] stimulus [DEPTH];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // A cycle takes 10 ns (100 MHz shift). The bits go in while the clock is
  // low and scan_out is sampled 1 ns before the rising edge, so a chain of n
  // flops returns bit c in cycle c + n.
  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > DEPTH) begin
      $display("scan-shift: +stimulus, +response and +cycles (at most %0d) are needed", DEPTH);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clock = 1'b0;
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(response, "%b", scan_out);
      #1;
      clock = 1'b1;
      #5;
    end

    $fclose(response);
    $finish;
  end

endmodule
