module yt_spine
  import yt_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               scan_en,

  input  logic                               term_valid,
  input  logic [7:0]                         term_weight,
  input  logic [7:0]                         term_max,
  input  logic [SCORE_W-1:0]                 term_suffix,
  input  logic                               term_last,
  input  logic                               term_parity,
  output logic                               slice_term_valid,
  output logic [7:0]                         slice_term_weight,
  output logic [7:0]                         slice_term_max,
  output logic [SCORE_W-1:0]                 slice_term_suffix,
  output logic                               slice_term_last,
  output logic                               slice_term_parity,

  input  logic [SLICES-1:0]                  beat_post,
  input  logic                               beat_desc,
  input  logic                               beat_first,
  input  logic                               beat_final,
  input  logic                               beat_error,
  input  logic [511:0]                       beat_data,
  output logic [SLICES-1:0]                  slice_beat_post,
  output logic                               slice_beat_desc,
  output logic                               slice_beat_first,
  output logic                               slice_beat_final,
  output logic                               slice_beat_error,
  output logic [511:0]                       slice_beat_data,

  input  logic [SLICES-1:0]                  req_grant,
  output logic [SLICES-1:0]                  slice_req_grant,

  input  logic [SCORE_W-1:0]                 thr_score,
  input  logic [DOC_W-1:0]                   thr_doc,
  input  logic                               thr_parity,
  output logic [SLICES-1:0][SCORE_W-1:0]     slice_thr_score,
  output logic [SLICES-1:0][DOC_W-1:0]       slice_thr_doc,
  output logic [SLICES-1:0]                  slice_thr_parity,

  input  logic [SLICES-1:0]                  cand_taken,
  output logic [SLICES-1:0]                  slice_cand_taken,

  input  logic [SLICES-1:0]                  sweep_start,
  output logic [SLICES-1:0]                  slice_sweep_start,

  input  logic [SLICES-1:0]                  reg_write,
  input  logic [2:0]                         reg_addr,
  input  logic [31:0]                        reg_wdata,
  input  logic [2:0]                         reg_select,
  output logic [SLICES-1:0]                  slice_reg_write,
  output logic [2:0]                         slice_reg_addr,
  output logic [31:0]                        slice_reg_wdata,

  input  logic [SLICES-1:0]                  slice_term_release,
  input  logic [SLICES-1:0]                  slice_land_release,
  input  logic [SLICES-1:0]                  slice_desc_release,
  input  logic [SLICES-1:0]                  slice_req_valid,
  input  logic [SLICES-1:0][BEAT_ADDR_W-1:0] slice_req_addr,
  input  logic [SLICES-1:0]                  slice_cand_valid,
  input  logic [SLICES-1:0]                  slice_cand_sweep,
  input  logic [SLICES-1:0]                  slice_cand_parity,
  input  logic [SLICES-1:0][SCORE_W-1:0]     slice_cand_score,
  input  logic [SLICES-1:0][LOCAL_DOC_W-1:0] slice_cand_doc,
  input  logic [SLICES-1:0]                  slice_score_done,
  input  logic [SLICES-1:0]                  slice_score_failed,
  input  logic [SLICES-1:0]                  slice_sweep_done,
  input  logic [SLICES-1:0]                  slice_clear_done,
  input  logic [SLICES-1:0]                  slice_error,
  input  logic [SLICES-1:0][31:0]            slice_reg_rdata,
  output logic [SLICES-1:0]                  term_release,
  output logic [SLICES-1:0]                  land_release,
  output logic [SLICES-1:0]                  desc_release,
  output logic [SLICES-1:0]                  req_valid,
  output logic [SLICES-1:0][BEAT_ADDR_W-1:0] req_addr,
  output logic [SLICES-1:0]                  cand_valid,
  output logic [SLICES-1:0]                  cand_sweep,
  output logic [SLICES-1:0]                  cand_parity,
  output logic [SLICES-1:0][SCORE_W-1:0]     cand_score,
  output logic [SLICES-1:0][LOCAL_DOC_W-1:0] cand_doc,
  output logic [SLICES-1:0]                  score_done,
  output logic [SLICES-1:0]                  score_failed,
  output logic [SLICES-1:0]                  sweep_done,
  output logic [SLICES-1:0]                  clear_done,
  output logic [SLICES-1:0]                  sstatus_error,
  output logic [31:0]                        reg_rdata
);

  // broadcasts to the slices
  // none of the spine registers has a reset: the units and slices drive their
  // reset values for the whole reset, so the registers hold them when it ends
  // The read data register loads every cycle. A slice takes the data only
  // with a post or descriptor strobe, and a clock gate here would time its
  // enable, the fetch's pop, across the whole spine.
  always_ff @(posedge clk_core) begin
    slice_beat_data <= beat_data;
    slice_beat_first <= beat_first;
    slice_beat_final <= beat_final;
    slice_beat_error <= beat_error;
  end

  always_ff @(posedge clk_core) begin
    slice_term_valid <= term_valid;
    slice_term_weight <= term_weight;
    slice_term_max <= term_max;
    slice_term_suffix <= term_suffix;
    slice_term_last <= term_last;
    slice_term_parity <= term_parity;
    slice_beat_post <= beat_post;
    slice_beat_desc <= beat_desc;
    slice_req_grant <= req_grant;
    slice_cand_taken <= cand_taken;
    slice_sweep_start <= sweep_start;
    slice_reg_write <= reg_write;
    slice_reg_addr <= reg_addr;
    slice_reg_wdata <= reg_wdata;
  end

  // threshold copies
  // Each slice has a register of its own, so that it can be placed at that
  // slice's port edge. A module per copy keeps synthesis from merging them.
  for (genvar s = 0; s < SLICES; s++) begin : g_thr
    yt_thr_copy u_copy (
      .clk_core         (clk_core),
      .thr_score        (thr_score),
      .thr_doc          (thr_doc),
      .thr_parity       (thr_parity),
      .slice_thr_score  (slice_thr_score[s]),
      .slice_thr_doc    (slice_thr_doc[s]),
      .slice_thr_parity (slice_thr_parity[s])
    );
  end

  // returns from the slices
  logic [31:0] selected_rdata;

  always_comb begin
    selected_rdata = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (reg_select == 3'(s)) begin
        selected_rdata = selected_rdata | slice_reg_rdata[s];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    term_release <= slice_term_release;
    land_release <= slice_land_release;
    desc_release <= slice_desc_release;
    req_valid <= slice_req_valid;
    req_addr <= slice_req_addr;
    cand_valid <= slice_cand_valid;
    cand_sweep <= slice_cand_sweep;
    cand_parity <= slice_cand_parity;
    cand_score <= slice_cand_score;
    cand_doc <= slice_cand_doc;
    score_done <= slice_score_done;
    score_failed <= slice_score_failed;
    sweep_done <= slice_sweep_done;
    clear_done <= slice_clear_done;
    sstatus_error <= slice_error;
    reg_rdata <= selected_rdata;
  end

endmodule
