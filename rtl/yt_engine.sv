module yt_engine
  import yt_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,

  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [63:0]  qry_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [33:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // resets and sequencing
  logic                               rst_sync_n;
  logic                               rst_n;
  logic [SLICES-1:0]                  sweep_start;
  logic                               result_start;
  logic                               result_failed;
  logic                               result_done;
  logic [7:0]                         result_tag;
  logic                               parity;
  logic                               engine_ready;
  logic                               busy;

  // query and fetch
  logic                               term_valid;
  logic [7:0]                         term_weight;
  logic [7:0]                         term_max;
  logic [SCORE_W-1:0]                 term_suffix;
  logic                               term_last;
  logic                               term_parity;
  logic                               desc_push;
  logic [BEAT_ADDR_W-1:0]             desc_base;
  logic [4:0]                         desc_beats;
  logic                               desc_parity;
  logic                               desc_space;
  logic [SLICES-1:0]                  req_grant;
  logic [SLICES-1:0]                  beat_post;
  logic                               beat_desc;
  logic                               beat_first;
  logic                               beat_final;
  logic                               beat_error;
  logic [511:0]                       beat_data;
  logic                               err_valid;
  logic                               err_desc;
  logic [3:0]                         err_id;
  logic [BEAT_ADDR_W-1:0]             err_addr;
  logic                               desc_failed;
  logic                               desc_failed_parity;
  logic [1:0]                         desc_busy;
  logic                               post_issued;
  logic                               desc_issued;

  // merger
  logic [SCORE_W-1:0]                 thr_score;
  logic [DOC_W-1:0]                   thr_doc;
  logic [SLICES-1:0]                  cand_taken;
  logic                               merger_busy;
  logic                               merger_accepting;
  logic                               update_valid;
  logic [SCORE_W-1:0]                 update_score;
  logic [DOC_W-1:0]                   update_doc;
  logic                               update_held;

  // registers
  logic                               port_req;
  logic [9:0]                         port_addr;
  logic                               port_write;
  logic [31:0]                        port_wdata;
  logic                               port_ack;
  logic [31:0]                        port_rdata;
  logic [SLICES-1:0]                  reg_write;
  logic [2:0]                         reg_addr;
  logic [31:0]                        reg_wdata;
  logic [2:0]                         reg_select;
  logic [31:0]                        reg_rdata;

  // returns after the spine
  logic [SLICES-1:0]                  term_release;
  logic [SLICES-1:0]                  land_release;
  logic [SLICES-1:0]                  desc_release;
  logic [SLICES-1:0]                  req_valid;
  logic [SLICES-1:0][BEAT_ADDR_W-1:0] req_addr;
  logic [SLICES-1:0]                  cand_valid;
  logic [SLICES-1:0]                  cand_sweep;
  logic [SLICES-1:0]                  cand_parity;
  logic [SLICES-1:0][SCORE_W-1:0]     cand_score;
  logic [SLICES-1:0][LOCAL_DOC_W-1:0] cand_doc;
  logic [SLICES-1:0]                  score_done;
  logic [SLICES-1:0]                  score_failed;
  logic [SLICES-1:0]                  sweep_done;
  logic [SLICES-1:0]                  clear_done;
  logic [SLICES-1:0]                  sstatus_error;

  // slice side of the spine
  logic                               slice_term_valid;
  logic [7:0]                         slice_term_weight;
  logic [7:0]                         slice_term_max;
  logic [SCORE_W-1:0]                 slice_term_suffix;
  logic                               slice_term_last;
  logic                               slice_term_parity;
  logic [SLICES-1:0]                  slice_beat_post;
  logic                               slice_beat_desc;
  logic                               slice_beat_first;
  logic                               slice_beat_final;
  logic                               slice_beat_error;
  logic [511:0]                       slice_beat_data;
  logic [SLICES-1:0]                  slice_req_grant;
  logic [SLICES-1:0][SCORE_W-1:0]     slice_thr_score;
  logic [SLICES-1:0][DOC_W-1:0]       slice_thr_doc;
  logic [SLICES-1:0]                  slice_thr_parity;
  logic [SLICES-1:0]                  slice_cand_taken;
  logic [SLICES-1:0]                  slice_sweep_start;
  logic [SLICES-1:0]                  slice_reg_write;
  logic [2:0]                         slice_reg_addr;
  logic [31:0]                        slice_reg_wdata;
  logic [SLICES-1:0]                  slice_term_release;
  logic [SLICES-1:0]                  slice_land_release;
  logic [SLICES-1:0]                  slice_desc_release;
  logic [SLICES-1:0]                  slice_req_valid;
  logic [SLICES-1:0][BEAT_ADDR_W-1:0] slice_req_addr;
  logic [SLICES-1:0]                  slice_cand_valid;
  logic [SLICES-1:0]                  slice_cand_sweep;
  logic [SLICES-1:0]                  slice_cand_parity;
  logic [SLICES-1:0][SCORE_W-1:0]     slice_cand_score;
  logic [SLICES-1:0][LOCAL_DOC_W-1:0] slice_cand_doc;
  logic [SLICES-1:0]                  slice_score_done;
  logic [SLICES-1:0]                  slice_score_failed;
  logic [SLICES-1:0]                  slice_sweep_done;
  logic [SLICES-1:0]                  slice_clear_done;
  logic [SLICES-1:0]                  slice_error;
  logic [SLICES-1:0][31:0]            slice_reg_rdata;

  yt_ctrl u_ctrl (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_sync_n         (rst_sync_n),
    .rst_n              (rst_n),
    .score_done         (score_done),
    .score_failed       (score_failed),
    .sweep_done         (sweep_done),
    .clear_done         (clear_done),
    .sweep_start        (sweep_start),
    .desc_failed        (desc_failed),
    .desc_failed_parity (desc_failed_parity),
    .desc_busy          (desc_busy),
    .merger_busy        (merger_busy),
    .result_done        (result_done),
    .result_start       (result_start),
    .result_failed      (result_failed),
    .parity             (parity),
    .ready              (engine_ready)
  );

  yt_query u_query (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .qry_valid    (qry_valid),
    .qry_ready    (qry_ready),
    .qry_data     (qry_data),
    .engine_ready (engine_ready),
    .retire       (result_done),
    .parity       (parity),
    .result_tag   (result_tag),
    .busy         (busy),
    .term_valid   (term_valid),
    .term_weight  (term_weight),
    .term_max     (term_max),
    .term_suffix  (term_suffix),
    .term_last    (term_last),
    .term_parity  (term_parity),
    .term_release (term_release),
    .desc_push    (desc_push),
    .desc_base    (desc_base),
    .desc_beats   (desc_beats),
    .desc_parity  (desc_parity),
    .desc_space   (desc_space)
  );

  yt_fetch u_fetch (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .req_valid          (req_valid),
    .req_addr           (req_addr),
    .req_grant          (req_grant),
    .land_release       (land_release),
    .desc_release       (desc_release),
    .beat_post          (beat_post),
    .beat_desc          (beat_desc),
    .beat_first         (beat_first),
    .beat_final         (beat_final),
    .beat_error         (beat_error),
    .beat_data          (beat_data),
    .desc_push          (desc_push),
    .desc_base          (desc_base),
    .desc_beats         (desc_beats),
    .desc_parity        (desc_parity),
    .desc_space         (desc_space),
    .err_valid          (err_valid),
    .err_desc           (err_desc),
    .err_id             (err_id),
    .err_addr           (err_addr),
    .desc_failed        (desc_failed),
    .desc_failed_parity (desc_failed_parity),
    .desc_busy          (desc_busy),
    .post_issued        (post_issued),
    .desc_issued        (desc_issued)
  );

  yt_merger u_merger (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_sweep    (cand_sweep),
    .cand_parity   (cand_parity),
    .cand_score    (cand_score),
    .cand_doc      (cand_doc),
    .cand_taken    (cand_taken),
    .thr_score     (thr_score),
    .thr_doc       (thr_doc),
    .parity        (parity),
    .result_start  (result_start),
    .result_failed (result_failed),
    .result_tag    (result_tag),
    .result_done   (result_done),
    .busy          (merger_busy),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .accepting     (merger_accepting),
    .update_valid  (update_valid),
    .update_score  (update_score),
    .update_doc    (update_doc),
    .update_held   (update_held)
  );

  yt_regport u_regport (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (port_req),
    .req_addr      (port_addr),
    .req_write     (port_write),
    .req_wdata     (port_wdata),
    .ack           (port_ack),
    .ack_rdata     (port_rdata),
    .core_rst_n    (rst_n)
  );

  yt_regs u_regs (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .req           (port_req),
    .req_addr      (port_addr),
    .req_write     (port_write),
    .req_wdata     (port_wdata),
    .ack           (port_ack),
    .ack_rdata     (port_rdata),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_select    (reg_select),
    .reg_rdata     (reg_rdata),
    .sstatus_error (sstatus_error),
    .ready         (engine_ready),
    .busy          (busy),
    .err_valid     (err_valid),
    .err_desc      (err_desc),
    .err_id        (err_id),
    .err_addr      (err_addr),
    .query_done    (result_done),
    .post_issued   (post_issued),
    .desc_issued   (desc_issued)
  );

  yt_spine u_spine (
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .term_valid         (term_valid),
    .term_weight        (term_weight),
    .term_max           (term_max),
    .term_suffix        (term_suffix),
    .term_last          (term_last),
    .term_parity        (term_parity),
    .slice_term_valid   (slice_term_valid),
    .slice_term_weight  (slice_term_weight),
    .slice_term_max     (slice_term_max),
    .slice_term_suffix  (slice_term_suffix),
    .slice_term_last    (slice_term_last),
    .slice_term_parity  (slice_term_parity),
    .beat_post          (beat_post),
    .beat_desc          (beat_desc),
    .beat_first         (beat_first),
    .beat_final         (beat_final),
    .beat_error         (beat_error),
    .beat_data          (beat_data),
    .slice_beat_post    (slice_beat_post),
    .slice_beat_desc    (slice_beat_desc),
    .slice_beat_first   (slice_beat_first),
    .slice_beat_final   (slice_beat_final),
    .slice_beat_error   (slice_beat_error),
    .slice_beat_data    (slice_beat_data),
    .req_grant          (req_grant),
    .slice_req_grant    (slice_req_grant),
    .thr_score          (thr_score),
    .thr_doc            (thr_doc),
    .thr_parity         (parity),
    .slice_thr_score    (slice_thr_score),
    .slice_thr_doc      (slice_thr_doc),
    .slice_thr_parity   (slice_thr_parity),
    .cand_taken         (cand_taken),
    .slice_cand_taken   (slice_cand_taken),
    .sweep_start        (sweep_start),
    .slice_sweep_start  (slice_sweep_start),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_select         (reg_select),
    .slice_reg_write    (slice_reg_write),
    .slice_reg_addr     (slice_reg_addr),
    .slice_reg_wdata    (slice_reg_wdata),
    .slice_term_release (slice_term_release),
    .slice_land_release (slice_land_release),
    .slice_desc_release (slice_desc_release),
    .slice_req_valid    (slice_req_valid),
    .slice_req_addr     (slice_req_addr),
    .slice_cand_valid   (slice_cand_valid),
    .slice_cand_sweep   (slice_cand_sweep),
    .slice_cand_parity  (slice_cand_parity),
    .slice_cand_score   (slice_cand_score),
    .slice_cand_doc     (slice_cand_doc),
    .slice_score_done   (slice_score_done),
    .slice_score_failed (slice_score_failed),
    .slice_sweep_done   (slice_sweep_done),
    .slice_clear_done   (slice_clear_done),
    .slice_error        (slice_error),
    .slice_reg_rdata    (slice_reg_rdata),
    .term_release       (term_release),
    .land_release       (land_release),
    .desc_release       (desc_release),
    .req_valid          (req_valid),
    .req_addr           (req_addr),
    .cand_valid         (cand_valid),
    .cand_sweep         (cand_sweep),
    .cand_parity        (cand_parity),
    .cand_score         (cand_score),
    .cand_doc           (cand_doc),
    .score_done         (score_done),
    .score_failed       (score_failed),
    .sweep_done         (sweep_done),
    .clear_done         (clear_done),
    .sstatus_error      (sstatus_error),
    .reg_rdata          (reg_rdata)
  );

  // slices
  yt_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[0]),
    .beat_post    (slice_beat_post[0]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[0]),
    .desc_release (slice_desc_release[0]),
    .req_valid    (slice_req_valid[0]),
    .req_addr     (slice_req_addr[0]),
    .req_grant    (slice_req_grant[0]),
    .thr_score    (slice_thr_score[0]),
    .thr_doc      (slice_thr_doc[0]),
    .thr_parity   (slice_thr_parity[0]),
    .cand_valid   (slice_cand_valid[0]),
    .cand_sweep   (slice_cand_sweep[0]),
    .cand_parity  (slice_cand_parity[0]),
    .cand_score   (slice_cand_score[0]),
    .cand_doc     (slice_cand_doc[0]),
    .cand_taken   (slice_cand_taken[0]),
    .sweep_start  (slice_sweep_start[0]),
    .score_done   (slice_score_done[0]),
    .score_failed (slice_score_failed[0]),
    .sweep_done   (slice_sweep_done[0]),
    .clear_done   (slice_clear_done[0]),
    .slice_error  (slice_error[0]),
    .reg_write    (slice_reg_write[0]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[0])
  );

  yt_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[1]),
    .beat_post    (slice_beat_post[1]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[1]),
    .desc_release (slice_desc_release[1]),
    .req_valid    (slice_req_valid[1]),
    .req_addr     (slice_req_addr[1]),
    .req_grant    (slice_req_grant[1]),
    .thr_score    (slice_thr_score[1]),
    .thr_doc      (slice_thr_doc[1]),
    .thr_parity   (slice_thr_parity[1]),
    .cand_valid   (slice_cand_valid[1]),
    .cand_sweep   (slice_cand_sweep[1]),
    .cand_parity  (slice_cand_parity[1]),
    .cand_score   (slice_cand_score[1]),
    .cand_doc     (slice_cand_doc[1]),
    .cand_taken   (slice_cand_taken[1]),
    .sweep_start  (slice_sweep_start[1]),
    .score_done   (slice_score_done[1]),
    .score_failed (slice_score_failed[1]),
    .sweep_done   (slice_sweep_done[1]),
    .clear_done   (slice_clear_done[1]),
    .slice_error  (slice_error[1]),
    .reg_write    (slice_reg_write[1]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[1])
  );

  yt_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd2),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[2]),
    .beat_post    (slice_beat_post[2]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[2]),
    .desc_release (slice_desc_release[2]),
    .req_valid    (slice_req_valid[2]),
    .req_addr     (slice_req_addr[2]),
    .req_grant    (slice_req_grant[2]),
    .thr_score    (slice_thr_score[2]),
    .thr_doc      (slice_thr_doc[2]),
    .thr_parity   (slice_thr_parity[2]),
    .cand_valid   (slice_cand_valid[2]),
    .cand_sweep   (slice_cand_sweep[2]),
    .cand_parity  (slice_cand_parity[2]),
    .cand_score   (slice_cand_score[2]),
    .cand_doc     (slice_cand_doc[2]),
    .cand_taken   (slice_cand_taken[2]),
    .sweep_start  (slice_sweep_start[2]),
    .score_done   (slice_score_done[2]),
    .score_failed (slice_score_failed[2]),
    .sweep_done   (slice_sweep_done[2]),
    .clear_done   (slice_clear_done[2]),
    .slice_error  (slice_error[2]),
    .reg_write    (slice_reg_write[2]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[2])
  );

  yt_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd3),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[3]),
    .beat_post    (slice_beat_post[3]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[3]),
    .desc_release (slice_desc_release[3]),
    .req_valid    (slice_req_valid[3]),
    .req_addr     (slice_req_addr[3]),
    .req_grant    (slice_req_grant[3]),
    .thr_score    (slice_thr_score[3]),
    .thr_doc      (slice_thr_doc[3]),
    .thr_parity   (slice_thr_parity[3]),
    .cand_valid   (slice_cand_valid[3]),
    .cand_sweep   (slice_cand_sweep[3]),
    .cand_parity  (slice_cand_parity[3]),
    .cand_score   (slice_cand_score[3]),
    .cand_doc     (slice_cand_doc[3]),
    .cand_taken   (slice_cand_taken[3]),
    .sweep_start  (slice_sweep_start[3]),
    .score_done   (slice_score_done[3]),
    .score_failed (slice_score_failed[3]),
    .sweep_done   (slice_sweep_done[3]),
    .clear_done   (slice_clear_done[3]),
    .slice_error  (slice_error[3]),
    .reg_write    (slice_reg_write[3]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[3])
  );

  yt_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd4),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[4]),
    .beat_post    (slice_beat_post[4]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[4]),
    .desc_release (slice_desc_release[4]),
    .req_valid    (slice_req_valid[4]),
    .req_addr     (slice_req_addr[4]),
    .req_grant    (slice_req_grant[4]),
    .thr_score    (slice_thr_score[4]),
    .thr_doc      (slice_thr_doc[4]),
    .thr_parity   (slice_thr_parity[4]),
    .cand_valid   (slice_cand_valid[4]),
    .cand_sweep   (slice_cand_sweep[4]),
    .cand_parity  (slice_cand_parity[4]),
    .cand_score   (slice_cand_score[4]),
    .cand_doc     (slice_cand_doc[4]),
    .cand_taken   (slice_cand_taken[4]),
    .sweep_start  (slice_sweep_start[4]),
    .score_done   (slice_score_done[4]),
    .score_failed (slice_score_failed[4]),
    .sweep_done   (slice_sweep_done[4]),
    .clear_done   (slice_clear_done[4]),
    .slice_error  (slice_error[4]),
    .reg_write    (slice_reg_write[4]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[4])
  );

  yt_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd5),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[5]),
    .beat_post    (slice_beat_post[5]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[5]),
    .desc_release (slice_desc_release[5]),
    .req_valid    (slice_req_valid[5]),
    .req_addr     (slice_req_addr[5]),
    .req_grant    (slice_req_grant[5]),
    .thr_score    (slice_thr_score[5]),
    .thr_doc      (slice_thr_doc[5]),
    .thr_parity   (slice_thr_parity[5]),
    .cand_valid   (slice_cand_valid[5]),
    .cand_sweep   (slice_cand_sweep[5]),
    .cand_parity  (slice_cand_parity[5]),
    .cand_score   (slice_cand_score[5]),
    .cand_doc     (slice_cand_doc[5]),
    .cand_taken   (slice_cand_taken[5]),
    .sweep_start  (slice_sweep_start[5]),
    .score_done   (slice_score_done[5]),
    .score_failed (slice_score_failed[5]),
    .sweep_done   (slice_sweep_done[5]),
    .clear_done   (slice_clear_done[5]),
    .slice_error  (slice_error[5]),
    .reg_write    (slice_reg_write[5]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[5])
  );

  yt_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd6),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[6]),
    .beat_post    (slice_beat_post[6]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[6]),
    .desc_release (slice_desc_release[6]),
    .req_valid    (slice_req_valid[6]),
    .req_addr     (slice_req_addr[6]),
    .req_grant    (slice_req_grant[6]),
    .thr_score    (slice_thr_score[6]),
    .thr_doc      (slice_thr_doc[6]),
    .thr_parity   (slice_thr_parity[6]),
    .cand_valid   (slice_cand_valid[6]),
    .cand_sweep   (slice_cand_sweep[6]),
    .cand_parity  (slice_cand_parity[6]),
    .cand_score   (slice_cand_score[6]),
    .cand_doc     (slice_cand_doc[6]),
    .cand_taken   (slice_cand_taken[6]),
    .sweep_start  (slice_sweep_start[6]),
    .score_done   (slice_score_done[6]),
    .score_failed (slice_score_failed[6]),
    .sweep_done   (slice_sweep_done[6]),
    .clear_done   (slice_clear_done[6]),
    .slice_error  (slice_error[6]),
    .reg_write    (slice_reg_write[6]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[6])
  );

  yt_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (3'd7),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .term_valid   (slice_term_valid),
    .term_weight  (slice_term_weight),
    .term_max     (slice_term_max),
    .term_suffix  (slice_term_suffix),
    .term_last    (slice_term_last),
    .term_parity  (slice_term_parity),
    .term_release (slice_term_release[7]),
    .beat_post    (slice_beat_post[7]),
    .beat_desc    (slice_beat_desc),
    .beat_first   (slice_beat_first),
    .beat_final   (slice_beat_final),
    .beat_error   (slice_beat_error),
    .beat_data    (slice_beat_data),
    .land_release (slice_land_release[7]),
    .desc_release (slice_desc_release[7]),
    .req_valid    (slice_req_valid[7]),
    .req_addr     (slice_req_addr[7]),
    .req_grant    (slice_req_grant[7]),
    .thr_score    (slice_thr_score[7]),
    .thr_doc      (slice_thr_doc[7]),
    .thr_parity   (slice_thr_parity[7]),
    .cand_valid   (slice_cand_valid[7]),
    .cand_sweep   (slice_cand_sweep[7]),
    .cand_parity  (slice_cand_parity[7]),
    .cand_score   (slice_cand_score[7]),
    .cand_doc     (slice_cand_doc[7]),
    .cand_taken   (slice_cand_taken[7]),
    .sweep_start  (slice_sweep_start[7]),
    .score_done   (slice_score_done[7]),
    .score_failed (slice_score_failed[7]),
    .sweep_done   (slice_sweep_done[7]),
    .clear_done   (slice_clear_done[7]),
    .slice_error  (slice_error[7]),
    .reg_write    (slice_reg_write[7]),
    .reg_addr     (slice_reg_addr),
    .reg_wdata    (slice_reg_wdata),
    .reg_rdata    (slice_reg_rdata[7])
  );

  // top chains are stitched in the layout
  assign scan_out[18:16] = '0;

  // threshold round trip, the top's share
  // a scoring candidate leaves its slice's candidate register in cycle t. It
  // is applied to the list in cycle t+3 or dropped, and the new 32nd entry is
  // at every slice's threshold input in cycle t+5. The slice's threshold
  // register and comparator make 8 cycles in all.
  // pragma translate_off
  localparam int KEY_W = SCORE_W + DOC_W;

  logic [SLICES-1:0]                       offer;
  logic                                    raise;
  logic [KEY_W-1:0]                        thr_key;
  logic [SLICES-1:0][KEY_W-1:0]            slice_thr_key;
  logic [2:0]                              reset_history;
  logic [2:0]                              all_offer_history;
  logic [2:0]                              parity_history;
  logic                                    accepting_history;
  logic [2:0][SLICES-1:0]                  cand_valid_history;
  logic [2:0][SLICES-1:0][SCORE_W-1:0]     cand_score_history;
  logic [2:0][SLICES-1:0][LOCAL_DOC_W-1:0] cand_doc_history;
  logic [1:0][SLICES-1:0]                  scoring_history;
  logic [1:0]                              raise_history;
  logic [1:0][KEY_W-1:0]                   thr_history;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      offer[s] = slice_cand_valid[s] && !slice_cand_sweep[s] && slice_cand_parity[s] == parity
                 && slice_cand_score[s] != '0;
    end
  end

  assign thr_key = {thr_score, ~thr_doc};
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_thr_key[s] = {slice_thr_score[s], ~slice_thr_doc[s]};
    end
  end
  assign raise = update_valid && merger_accepting && !update_held && thr_key != '0
                 && {update_score, ~update_doc} > thr_key;

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], rst_n};
    all_offer_history <= {all_offer_history[1:0], offer == '1};
    parity_history <= {parity_history[1:0], parity};
    accepting_history <= merger_accepting;
    cand_valid_history <= {cand_valid_history[1:0], slice_cand_valid};
    cand_score_history <= {cand_score_history[1:0], slice_cand_score};
    cand_doc_history <= {cand_doc_history[1:0], slice_cand_doc};
    scoring_history <= {scoring_history[0], cand_valid & ~cand_sweep};
    raise_history <= {raise_history[0], raise};
    thr_history <= {thr_history[0], thr_key};
  end

  // The history registers and the reset synchronizer start unknown in a
  // gate-level run, so the checks also wait for the reset port.
  always @(posedge clk_core) begin
    if (rst_core_n && rst_n && reset_history == '1) begin
      // with all slices offering, one candidate reaches the list update in cycle t+3
      if (all_offer_history[2] && parity_history[2] == parity_history[1] && accepting_history) begin
        assert (update_valid);
      end

      // a scoring candidate in the update stage left its slice exactly 3 cycles before
      for (int s = 0; s < SLICES; s++) begin
        if (update_valid && update_doc[DOC_W-1:LOCAL_DOC_W] == 3'(s) && scoring_history[1][s]) begin
          assert (cand_valid_history[2][s] && cand_score_history[2][s] == update_score
                  && cand_doc_history[2][s] == update_doc[LOCAL_DOC_W-1:0]);
        end
      end

      // with the list full, a new document that beats the 32nd entry raises
      // the threshold at the slices two cycles after its update
      if (raise_history[1]) begin
        for (int s = 0; s < SLICES; s++) begin
          assert (slice_thr_key[s] > thr_history[1]);
        end
      end
    end
  end
  // pragma translate_on

endmodule
