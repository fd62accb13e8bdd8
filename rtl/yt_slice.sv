module yt_slice
  import yt_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [2:0]             slice_id,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   term_valid,
  input  logic [7:0]             term_weight,
  input  logic [7:0]             term_max,
  input  logic [SCORE_W-1:0]     term_suffix,
  input  logic                   term_last,
  input  logic                   term_parity,
  output logic                   term_release,

  input  logic                   beat_post,
  input  logic                   beat_desc,
  input  logic                   beat_first,
  input  logic                   beat_final,
  input  logic                   beat_error,
  input  logic [511:0]           beat_data,
  output logic                   land_release,
  output logic                   desc_release,

  output logic                   req_valid,
  output logic [BEAT_ADDR_W-1:0] req_addr,
  input  logic                   req_grant,

  input  logic [SCORE_W-1:0]     thr_score,
  input  logic [DOC_W-1:0]       thr_doc,
  input  logic                   thr_parity,

  output logic                   cand_valid,
  output logic                   cand_sweep,
  output logic                   cand_parity,
  output logic [SCORE_W-1:0]     cand_score,
  output logic [LOCAL_DOC_W-1:0] cand_doc,
  input  logic                   cand_taken,

  input  logic                   sweep_start,
  output logic                   score_done,
  output logic                   score_failed,
  output logic                   sweep_done,
  output logic                   clear_done,
  output logic                   slice_error,

  input  logic                   reg_write,
  input  logic [2:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // boundary registers
  logic                   rst_local_n;
  logic [2:0]             slice_id_q;
  logic                   term_valid_q;
  logic [7:0]             term_weight_q;
  logic [7:0]             term_max_q;
  logic [SCORE_W-1:0]     term_suffix_q;
  logic                   term_last_q;
  logic                   term_parity_q;
  logic                   req_grant_q;
  logic [SCORE_W-1:0]     thr_score_q;
  logic [DOC_W-1:0]       thr_doc_q;
  logic                   thr_parity_q;
  logic                   cand_taken_q;
  logic                   sweep_start_q;
  logic                   reg_write_q;
  logic [2:0]             reg_addr_q;
  logic                   reg_wdata_lsb_q;

  always_ff @(posedge clk_core) begin
    rst_local_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_local_n) begin
      term_valid_q  <= 1'b0;
      req_grant_q   <= 1'b0;
      cand_taken_q  <= 1'b0;
      sweep_start_q <= 1'b0;
      reg_write_q   <= 1'b0;
    end else begin
      term_valid_q  <= term_valid;
      req_grant_q   <= req_grant;
      cand_taken_q  <= cand_taken;
      sweep_start_q <= sweep_start;
      reg_write_q   <= reg_write;
    end
  end

  always_ff @(posedge clk_core) begin
    slice_id_q      <= slice_id;
    term_weight_q   <= term_weight;
    term_max_q      <= term_max;
    term_suffix_q   <= term_suffix;
    term_last_q     <= term_last;
    term_parity_q   <= term_parity;
    thr_score_q     <= thr_score;
    thr_doc_q       <= thr_doc;
    thr_parity_q    <= thr_parity;
    reg_addr_q      <= reg_addr;
    reg_wdata_lsb_q <= reg_wdata[0];
  end

  // landing
  logic        post_wr_en;
  logic [6:0]  post_wr_addr;
  logic [63:0] post_wr_even;
  logic [63:0] post_wr_odd;
  logic [7:0]  slot_landed;
  logic [7:0]  slot_error;
  logic        post_error;
  logic [3:0]  post_error_slot;
  logic [3:0]  land_entry;
  logic        land_partial;
  logic [1:0]  post_error_beat;
  logic        desc_valid;
  logic        desc_first;
  logic        desc_final;
  logic        desc_error;
  logic [63:0] desc_lane;
  logic        release_valid;
  logic [2:0]  release_slot;
  logic        owner_valid;
  logic        owner_parity;
  logic        sw_active;
  logic        release_error;

  yt_land u_land (
    .clk             (clk_core),
    .rst_n           (rst_local_n),
    .test_en         (scan_en),
    .slice_id        (slice_id_q),
    .beat_post       (beat_post),
    .beat_desc       (beat_desc),
    .beat_first      (beat_first),
    .beat_final      (beat_final),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .land_release    (land_release),
    .post_wr_en      (post_wr_en),
    .post_wr_addr    (post_wr_addr),
    .post_wr_even    (post_wr_even),
    .post_wr_odd     (post_wr_odd),
    .slot_landed     (slot_landed),
    .slot_error      (slot_error),
    .slot_free       (release_valid),
    .slot_free_index (release_slot),
    .land_entry      (land_entry),
    .land_partial    (land_partial),
    .post_error      (post_error),
    .post_error_slot (post_error_slot),
    .post_error_beat (post_error_beat),
    .desc_valid      (desc_valid),
    .desc_first      (desc_first),
    .desc_final      (desc_final),
    .desc_error      (desc_error),
    .desc_lane       (desc_lane)
  );

  // posting buffers, even and odd 64-bit words
  logic        post_rd_en;
  logic [6:0]  post_rd_addr;
  logic [63:0] post_rd_even;
  logic [63:0] post_rd_odd;

  yt_sram_2p_128x64 u_post_even (
    .clk     (clk_core),
    .rd_en   (post_rd_en),
    .rd_addr (post_rd_addr),
    .rd_data (post_rd_even),
    .wr_en   (post_wr_en),
    .wr_addr (post_wr_addr),
    .wr_data (post_wr_even),
    .wr_mask ('1)
  );

  yt_sram_2p_128x64 u_post_odd (
    .clk     (clk_core),
    .rd_en   (post_rd_en),
    .rd_addr (post_rd_addr),
    .rd_data (post_rd_odd),
    .wr_en   (post_wr_en),
    .wr_addr (post_wr_addr),
    .wr_data (post_wr_odd),
    .wr_mask ('1)
  );

  // descriptor ring
  logic        ring_en;
  logic        ring_wr;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wr_data;
  logic [63:0] ring_rd_data;

  yt_sram_1p_256x64 u_ring (
    .clk     (clk_core),
    .en      (ring_en),
    .wr      (ring_wr),
    .addr    (ring_addr),
    .wr_data (ring_wr_data),
    .rd_data (ring_rd_data)
  );

  // scheduler
  logic                               rq_valid;
  logic [3:0]                         rq_first;
  logic [3:0]                         rq_last;
  logic                               rq_done;
  logic [11:0]                        rq_max;
  logic                               skip_disable;
  logic [7:0][LOCAL_DOC_W-1:0]        slot_first;
  logic [7:0][6:0]                    slot_count;
  logic [7:0][TAG_W-1:0]              slot_tag;
  logic [TERM_DEPTH-1:0][7:0]         tag_weight;
  logic [TERM_DEPTH-1:0]              tag_parity;
  logic                               row_valid;
  logic                               row_ready;
  logic [7:0]                         row_mask;
  logic [7:0][LOCAL_DOC_W-1:0]        row_doc;
  logic [7:0][7:0]                    row_impact;
  logic [7:0]                         row_weight;
  logic [TAG_W-1:0]                   row_tag;
  logic                               row_parity;
  logic [BANKS-1:0]                   wb_valid;
  logic [BANKS-1:0][6:0]              wb_word;
  logic [BANKS-1:0]                   wb_half;
  logic [BANKS-1:0][SCORE_W-1:0]      wb_score;
  logic [BANKS-1:0][TAG_W-1:0]        wb_tag;
  logic [BANKS-1:0]                   wb_parity;
  logic [BEAT_ADDR_W-1:0]             serr_addr;
  logic                               desc_fault;
  logic                               block_skipped;
  logic                               sched_idle;

  yt_sched u_sched (
    .clk             (clk_core),
    .rst_n           (rst_local_n),
    .test_en         (scan_en),
    .term_valid      (term_valid_q),
    .term_weight     (term_weight_q),
    .term_max        (term_max_q),
    .term_suffix     (term_suffix_q),
    .term_last       (term_last_q),
    .term_parity     (term_parity_q),
    .term_release    (term_release),
    .desc_valid      (desc_valid),
    .desc_first      (desc_first),
    .desc_final      (desc_final),
    .desc_error      (desc_error),
    .desc_lane       (desc_lane),
    .desc_release    (desc_release),
    .desc_fault      (desc_fault),
    .ring_en         (ring_en),
    .ring_wr         (ring_wr),
    .ring_addr       (ring_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_rd_data    (ring_rd_data),
    .rq_valid        (rq_valid),
    .rq_first        (rq_first),
    .rq_last         (rq_last),
    .rq_done         (rq_done),
    .rq_max          (rq_max),
    .thr_score       (thr_score_q),
    .thr_parity      (thr_parity_q),
    .skip_disable    (skip_disable),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_grant       (req_grant_q),
    .slot_first      (slot_first),
    .slot_count      (slot_count),
    .slot_tag        (slot_tag),
    .tag_weight      (tag_weight),
    .tag_parity      (tag_parity),
    .release_valid   (release_valid),
    .slot_landed     (slot_landed),
    .land_entry      (land_entry),
    .land_partial    (land_partial),
    .owner_valid     (owner_valid),
    .owner_parity    (owner_parity),
    .sw_active       (sw_active),
    .release_error   (release_error),
    .beat_landed     (land_release),
    .row_fire        (row_valid && row_ready),
    .row_tag         (row_tag),
    .row_mask        (row_mask),
    .wb_valid        (wb_valid),
    .wb_tag          (wb_tag),
    .post_error_slot (post_error_slot),
    .post_error_beat (post_error_beat),
    .serr_addr       (serr_addr),
    .score_done      (score_done),
    .score_failed    (score_failed),
    .block_skipped   (block_skipped),
    .idle            (sched_idle)
  );

  // decode
  logic block_scored;
  logic decode_idle;

  yt_decode u_decode (
    .clk           (clk_core),
    .rst_n         (rst_local_n),
    .test_en       (scan_en),
    .slot_landed   (slot_landed),
    .slot_error    (slot_error),
    .slot_first    (slot_first),
    .slot_count    (slot_count),
    .slot_tag      (slot_tag),
    .tag_weight    (tag_weight),
    .tag_parity    (tag_parity),
    .owner_valid   (owner_valid),
    .owner_parity  (owner_parity),
    .sw_active     (sw_active),
    .post_rd_en    (post_rd_en),
    .post_rd_addr  (post_rd_addr),
    .post_rd_even  (post_rd_even),
    .post_rd_odd   (post_rd_odd),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_mask      (row_mask),
    .row_doc       (row_doc),
    .row_impact    (row_impact),
    .row_weight    (row_weight),
    .row_tag       (row_tag),
    .row_parity    (row_parity),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_error (release_error),
    .block_scored  (block_scored),
    .idle          (decode_idle)
  );

  // lanes, crossbar, banks and range maxima
  logic                  sw_read;
  logic [6:0]            sw_word;
  logic                  sw_rvalid;
  logic [BANKS-1:0][47:0] sw_rdata;
  logic                  rm_clear;
  logic                  accum_idle;

  yt_accum u_accum (
    .clk        (clk_core),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_mask   (row_mask),
    .row_doc    (row_doc),
    .row_impact (row_impact),
    .row_weight (row_weight),
    .row_tag    (row_tag),
    .row_parity (row_parity),
    .wb_valid   (wb_valid),
    .wb_word    (wb_word),
    .wb_half    (wb_half),
    .wb_score   (wb_score),
    .wb_tag     (wb_tag),
    .wb_parity  (wb_parity),
    .sw_active  (sw_active),
    .sw_read    (sw_read),
    .sw_word    (sw_word),
    .sw_rvalid  (sw_rvalid),
    .sw_rdata   (sw_rdata),
    .rq_valid   (rq_valid),
    .rq_first   (rq_first),
    .rq_last    (rq_last),
    .rq_done    (rq_done),
    .rq_max     (rq_max),
    .rm_clear   (rm_clear),
    .idle       (accum_idle)
  );

  // scanner
  logic [3:0] cand_dropped;

  yt_scan u_scan (
    .clk          (clk_core),
    .rst_n        (rst_local_n),
    .test_en      (scan_en),
    .slice_id     (slice_id_q),
    .term_valid   (term_valid_q),
    .term_parity  (term_parity_q),
    .thr_score    (thr_score_q),
    .thr_doc      (thr_doc_q),
    .thr_parity   (thr_parity_q),
    .sweep_start  (sweep_start_q),
    .cand_taken   (cand_taken_q),
    .wb_valid     (wb_valid),
    .wb_word      (wb_word),
    .wb_half      (wb_half),
    .wb_score     (wb_score),
    .wb_parity    (wb_parity),
    .sw_active    (sw_active),
    .sw_read      (sw_read),
    .sw_word      (sw_word),
    .sw_rvalid    (sw_rvalid),
    .sw_rdata     (sw_rdata),
    .rm_clear     (rm_clear),
    .cand_valid   (cand_valid),
    .cand_sweep   (cand_sweep),
    .cand_parity  (cand_parity),
    .cand_score   (cand_score),
    .cand_doc     (cand_doc),
    .cand_dropped (cand_dropped),
    .sweep_done   (sweep_done),
    .clear_done   (clear_done),
    .owner_valid  (owner_valid),
    .owner_parity (owner_parity)
  );

  // registers
  yt_slice_regs u_regs (
    .clk             (clk_core),
    .rst_n           (rst_local_n),
    .reg_write       (reg_write_q),
    .reg_addr        (reg_addr_q),
    .reg_wdata_lsb   (reg_wdata_lsb_q),
    .reg_rdata       (reg_rdata),
    .clear_done      (clear_done),
    .idle            (sched_idle && decode_idle && accum_idle),
    .post_error      (post_error),
    .post_error_addr (serr_addr),
    .desc_error      (desc_fault),
    .block_scored    (block_scored),
    .block_skipped   (block_skipped),
    .cand_dropped    (cand_dropped),
    .skip_disable    (skip_disable),
    .slice_error     (slice_error)
  );

endmodule
