module yt_scan
  import yt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,
  input  logic [2:0]                     slice_id,

  input  logic                           term_valid,
  input  logic                           term_parity,
  input  logic [SCORE_W-1:0]             thr_score,
  input  logic [DOC_W-1:0]               thr_doc,
  input  logic                           thr_parity,
  input  logic                           sweep_start,
  input  logic                           cand_taken,

  input  logic [BANKS-1:0]               wb_valid,
  input  logic [BANKS-1:0][6:0]          wb_word,
  input  logic [BANKS-1:0]               wb_half,
  input  logic [BANKS-1:0][SCORE_W-1:0]  wb_score,
  input  logic [BANKS-1:0]               wb_parity,

  output logic                           sw_active,
  output logic                           sw_read,
  output logic [6:0]                     sw_word,
  input  logic                           sw_rvalid,
  input  logic [BANKS-1:0][47:0]         sw_rdata,
  output logic                           rm_clear,

  output logic                           cand_valid,
  output logic                           cand_sweep,
  output logic                           cand_parity,
  output logic [SCORE_W-1:0]             cand_score,
  output logic [LOCAL_DOC_W-1:0]         cand_doc,
  output logic [3:0]                     cand_dropped,

  output logic                           sweep_done,
  output logic                           clear_done,
  output logic                           owner_valid,
  output logic                           owner_parity
);

  localparam int TOP = 16;
  localparam int SWEPT = 2 * BANKS;
  localparam int BUFFERS = 3;

  // local document of a bank word half
  function automatic logic [LOCAL_DOC_W-1:0] bank_doc(
    input logic [2:0] bank,
    input logic [6:0] word,
    input logic       half
  );
    return {word, half, bank ^ {word[1:0], half}};
  endfunction

  typedef enum logic [1:0] {
    PH_CLEAR,
    PH_IDLE,
    PH_SWEEP
  } phase_e;

  phase_e     phase;
  logic       sweep_begin;
  logic       pass_end;
  logic [7:0] issued;
  logic [6:0] arrived;
  logic [1:0] tokens;
  logic [1:0] credits;

  assign sweep_begin = phase == PH_IDLE && sweep_start;

  // bank owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid  <= 1'b0;
      owner_parity <= 1'b0;
    end else if (term_valid && !owner_valid) begin
      owner_valid  <= 1'b1;
      owner_parity <= term_parity;
    end else if (phase == PH_SWEEP && pass_end) begin
      owner_parity <= !owner_parity;
    end
  end

  // local top-16, sorted by score
  logic [TOP-1:0]                  list_valid;
  logic [TOP-1:0][SCORE_W-1:0]     list_score;
  logic [TOP-1:0][LOCAL_DOC_W-1:0] list_doc;
  logic [SCORE_W-1:0]              floor_score;

  assign floor_score = list_valid[TOP-1] ? list_score[TOP-1] : '0;

  // within a query the limit only rises, so the register only lets more
  // scores through. while scoring, ties are left to the sweep because a tie
  // cannot raise the threshold score.
  logic               thr_match;
  logic [SCORE_W-1:0] thr_active;
  logic [SCORE_W-1:0] limit_score;
  logic               limit_tie;
  logic [DOC_W-1:0]   limit_doc;

  assign thr_match  = thr_parity == owner_parity;
  assign thr_active = thr_match ? thr_score : '0;

  always_ff @(posedge clk) begin
    if (phase == PH_SWEEP || thr_active > floor_score) begin
      limit_score <= thr_active;
    end else begin
      limit_score <= floor_score;
    end
    limit_tie <= phase == PH_SWEEP && thr_active != '0;
    limit_doc <= thr_doc;
  end

  // comparators, the first eight shared with the write-backs
  logic [SWEPT-1:0][SCORE_W-1:0] swept_score;
  logic [SWEPT-1:0]              beats_limit;
  logic [SWEPT-1:0]              sweep_qualify;

  assign swept_score = sw_rdata;

  always_comb begin
    logic [9:0] high;
    logic       high_below;
    logic       high_equal;
    high       = {slice_id, arrived};
    high_below = high < limit_doc[13:4];
    high_equal = high == limit_doc[13:4];
    for (int p = 0; p < SWEPT; p++) begin
      logic [SCORE_W-1:0] score;
      logic [3:0]         low;
      logic               doc_below;
      score = swept_score[p];
      if (p < BANKS && phase != PH_SWEEP) begin
        score = wb_score[p % BANKS];
      end
      low              = {1'(p % 2), 3'(p / 2) ^ {arrived[1:0], 1'(p % 2)}};
      doc_below        = high_below || (high_equal && low < limit_doc[3:0]);
      beats_limit[p]   = score > limit_score || (limit_tie && score == limit_score && doc_below);
      sweep_qualify[p] = phase == PH_SWEEP && beats_limit[p];
    end
  end

  // write-back filter
  logic [BANKS-1:0]       qualify;
  logic [BANKS-1:0]       pick;
  logic [SCORE_W-1:0]     pick_score;
  logic [LOCAL_DOC_W-1:0] pick_doc;
  logic                   pick_parity;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      qualify[b] = wb_valid[b] && beats_limit[b];
    end
    pick        = qualify & (~qualify + 1'b1);
    pick_score  = '0;
    pick_doc    = '0;
    pick_parity = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pick_score  = pick_score | ({SCORE_W{pick[b]}} & wb_score[b]);
      pick_doc    = pick_doc | ({LOCAL_DOC_W{pick[b]}} & bank_doc(3'(b), wb_word[b], wb_half[b]));
      pick_parity = pick_parity || (pick[b] && wb_parity[b]);
    end
  end

  // candidate queue, one entry taken by the list every cycle
  logic                   pending_valid;
  logic [BANKS-1:0]       pending_qualify;
  logic [SCORE_W-1:0]     pending_score;
  logic [LOCAL_DOC_W-1:0] pending_doc;
  logic                   pending_parity;
  logic                   pending_clk;

  // The entry is written on every write-back and used only when
  // pending_valid is set, so the gate waits on no compare.
  yt_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (|wb_valid),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_score  <= pick_score;
    pending_doc    <= pick_doc;
    pending_parity <= pick_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_qualify <= '0;
      cand_dropped    <= '0;
    end else begin
      pending_valid   <= |qualify && !sweep_begin;
      pending_qualify <= qualify;
      cand_dropped    <= 4'($countones(pending_qualify)) - 4'(|pending_qualify);
    end
  end

  // insertion or in-place raise
  logic [TOP-1:0] above;
  logic [TOP-1:0] match;
  logic [TOP-1:0] match_before;
  logic [TOP-1:0] at_insert;
  logic [TOP-1:0] shift;
  logic           change;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < TOP; i++) begin
      above[i]        = !list_valid[i] || pending_score > list_score[i];
      match[i]        = list_valid[i] && list_doc[i] == pending_doc;
      match_before[i] = seen;
      seen            = seen || match[i];
    end
    at_insert[0] = above[0];
    shift[0]     = 1'b0;
    for (int i = 1; i < TOP; i++) begin
      at_insert[i] = above[i] && !above[i-1];
      shift[i]     = above[i] && above[i-1] && !match_before[i];
    end
  end

  // a raise is taken only above the held score, since the pending score can
  // be older than the list entry
  assign change = pending_valid && (|match ? |(match & above) : above[TOP-1]);

  for (genvar i = 0; i < TOP; i++) begin : g_list
    logic                   entry_clk;
    logic [SCORE_W-1:0]     score;
    logic [LOCAL_DOC_W-1:0] doc;

    yt_clock_gate u_gate (
      .clk     (clk),
      .en      (change && (at_insert[i] || shift[i])),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        score <= pending_score;
        doc   <= pending_doc;
      end
    end else begin : g_rest
      always_ff @(posedge entry_clk) begin
        score <= at_insert[i] ? pending_score : list_score[i-1];
        doc   <= at_insert[i] ? pending_doc : list_doc[i-1];
      end
    end

    assign list_score[i] = score;
    assign list_doc[i]   = doc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_begin) begin
      list_valid <= '0;
    end else if (change) begin
      list_valid[0] <= list_valid[0] || at_insert[0];
      for (int i = 1; i < TOP; i++) begin
        if (at_insert[i]) begin
          list_valid[i] <= 1'b1;
        end else if (shift[i]) begin
          list_valid[i] <= list_valid[i-1];
        end
      end
    end
  end

  // clear and sweep passes
  logic             return_now;
  logic             load;
  logic             issue;
  logic             buffer_finish;
  logic             send;

  // a read holds one of three tokens, one per buffer, until its word is found
  // empty or sent, so that every word finds a buffer. three cover the loop
  // from a read to its returned token at one word a cycle.
  assign return_now = sw_rvalid && !(|sweep_qualify);
  assign load       = sw_rvalid && |sweep_qualify;
  assign issue      = phase != PH_IDLE && !issued[7] && tokens != '0;
  assign pass_end   = phase != PH_IDLE && issued[7] && tokens == 2'(BUFFERS) && (phase == PH_CLEAR || credits == 2'(SWEEP_CREDITS));

  assign sw_active = phase != PH_IDLE;
  assign sw_read   = issue;
  assign sw_word   = issued[6:0];

  // sweep buffers
  logic [BUFFERS-1:0]                     buffer_busy;
  logic [1:0]                             load_ptr;
  logic [1:0]                             send_ptr;
  logic [BUFFERS-1:0][SWEPT-1:0]          buffer_mask;
  logic [BUFFERS-1:0][6:0]                buffer_word;
  logic [BUFFERS*SWEPT-1:0][SCORE_W-1:0]  buffer_score;

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic                          buffer_clk;
    logic [6:0]                    word;
    logic [SWEPT-1:0][SCORE_W-1:0] score;

    // Every returned word is written into the free buffer at load_ptr, and
    // only a qualifying one marks it busy, so the gate waits on no compare.
    yt_clock_gate u_gate (
      .clk     (clk),
      .en      (sw_rvalid && load_ptr == 2'(k)),
      .test_en (test_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word  <= arrived;
      score <= swept_score;
    end

    assign buffer_word[k]                   = word;
    assign buffer_score[SWEPT * k +: SWEPT] = score;
  end

  logic [SWEPT-1:0]       send_mask;
  logic [SWEPT-1:0]       send_pick;
  logic [3:0]             send_lane;
  logic [SCORE_W-1:0]     send_score;
  logic [6:0]             send_word;

  always_comb begin
    send_mask = '0;
    send_word = '0;
    for (int k = 0; k < BUFFERS; k++) begin
      send_mask = send_mask | ({SWEPT{send_ptr == 2'(k)}} & buffer_mask[k]);
      send_word = send_word | ({7{send_ptr == 2'(k)}} & buffer_word[k]);
    end
    send_pick  = send_mask & (~send_mask + 1'b1);
    send_lane  = '0;
    send_score = '0;
    for (int p = 0; p < SWEPT; p++) begin
      send_lane = send_lane | ({4{send_pick[p]}} & 4'(p));
      for (int k = 0; k < BUFFERS; k++) begin
        send_score = send_score | ({SCORE_W{send_pick[p] && send_ptr == 2'(k)}} & buffer_score[SWEPT * k + p]);
      end
    end
  end

  assign send          = buffer_busy[send_ptr] && credits != '0;
  assign buffer_finish = send && (send_mask & ~send_pick) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      buffer_mask <= '0;
      load_ptr    <= '0;
      send_ptr    <= '0;
    end else begin
      if (load) begin
        buffer_busy[load_ptr] <= 1'b1;
        buffer_mask[load_ptr] <= sweep_qualify;
        load_ptr              <= load_ptr == 2'(BUFFERS - 1) ? '0 : load_ptr + 2'd1;
      end
      if (send) begin
        buffer_mask[send_ptr] <= send_mask & ~send_pick;
      end
      if (buffer_finish) begin
        buffer_busy[send_ptr] <= 1'b0;
        send_ptr              <= send_ptr == 2'(BUFFERS - 1) ? '0 : send_ptr + 2'd1;
      end
    end
  end

  // pass sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PH_CLEAR;
      issued     <= '0;
      arrived    <= '0;
      tokens     <= 2'(BUFFERS);
      credits    <= 2'(SWEEP_CREDITS);
      clear_done <= 1'b0;
      sweep_done <= 1'b0;
      rm_clear   <= 1'b0;
    end else begin
      if (sweep_begin) begin
        issued  <= '0;
        arrived <= '0;
      end else begin
        if (issue) begin
          issued <= issued + 8'd1;
        end
        if (sw_rvalid) begin
          arrived <= arrived + 7'd1;
        end
      end
      tokens  <= tokens - 2'(issue) + 2'(return_now) + 2'(buffer_finish);
      credits <= credits - 2'(send) + 2'(cand_taken);

      case (phase)
        PH_CLEAR: begin
          if (pass_end) begin
            phase <= PH_IDLE;
          end
        end
        PH_IDLE: begin
          if (sweep_start) begin
            phase <= PH_SWEEP;
          end
        end
        default: begin
          if (pass_end) begin
            phase <= PH_IDLE;
          end
        end
      endcase

      if (phase == PH_CLEAR && pass_end) begin
        clear_done <= 1'b1;
      end
      sweep_done <= phase == PH_SWEEP && pass_end;
      rm_clear   <= pass_end;
    end
  end

  // candidates out
  logic cand_clk;

  yt_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (send || change),
    .test_en (test_en),
    .gclk    (cand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_sweep <= 1'b0;
    end else begin
      cand_valid <= send || change;
      cand_sweep <= send;
    end
  end

  always_ff @(posedge cand_clk) begin
    cand_score  <= send ? send_score : pending_score;
    cand_doc    <= send ? bank_doc(send_lane[3:1], send_word, send_lane[0]) : pending_doc;
    cand_parity <= send ? owner_parity : pending_parity;
  end

endmodule
