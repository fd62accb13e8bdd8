module yt_thr_copy
  import yt_pkg::*;
(
  input  logic               clk_core,
  input  logic [SCORE_W-1:0] thr_score,
  input  logic [DOC_W-1:0]   thr_doc,
  input  logic               thr_parity,
  output logic [SCORE_W-1:0] slice_thr_score,
  output logic [DOC_W-1:0]   slice_thr_doc,
  output logic               slice_thr_parity
);

  always_ff @(posedge clk_core) begin
    slice_thr_score <= thr_score;
    slice_thr_doc <= thr_doc;
    slice_thr_parity <= thr_parity;
  end

endmodule
