module yt_merger
  import yt_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               rst_sync_n,
  input  logic                               scan_en,

  input  logic [SLICES-1:0]                  cand_valid,
  input  logic [SLICES-1:0]                  cand_sweep,
  input  logic [SLICES-1:0]                  cand_parity,
  input  logic [SLICES-1:0][SCORE_W-1:0]     cand_score,
  input  logic [SLICES-1:0][LOCAL_DOC_W-1:0] cand_doc,
  output logic [SLICES-1:0]                  cand_taken,

  output logic [SCORE_W-1:0]                 thr_score,
  output logic [DOC_W-1:0]                   thr_doc,

  input  logic                               parity,
  input  logic                               result_start,
  input  logic                               result_failed,
  input  logic [7:0]                         result_tag,
  output logic                               result_done,
  output logic                               busy,

  output logic                               res_valid,
  input  logic                               res_ready,
  output logic [63:0]                        res_data,

  output logic                               accepting,
  output logic                               update_valid,
  output logic [SCORE_W-1:0]                 update_score,
  output logic [DOC_W-1:0]                   update_doc,
  output logic                               update_held
);

  localparam int ENTRIES = 32;
  localparam int KEY_W = SCORE_W + DOC_W;

  // scoring candidates
  // held for one cycle only, so a candidate that loses arbitration is dropped
  logic [SLICES-1:0]                       score_valid_next;
  logic [SLICES-1:0][SCORE_W-1:0]          score_value;
  logic [SLICES-1:0][LOCAL_DOC_W-1:0]      score_doc;

  assign score_valid_next = cand_valid & ~cand_sweep & ~(cand_parity ^ {SLICES{parity}});

  always_ff @(posedge clk_core) begin
    score_value <= cand_score;
    score_doc <= cand_doc;
  end

  // sweep candidates
  logic [SLICES-1:0]                       sweep_push;
  logic [SLICES-1:0]                       fifo_ready;
  logic [SLICES-1:0]                       fifo_ready_next;
  logic [SLICES-1:0]                       fifo_write_index;
  logic [SLICES-1:0]                       fifo_read_index;
  logic [SLICES-1:0][1:0]                  fifo_count;
  logic [SLICES-1:0][1:0]                  fifo_count_next;
  logic [SLICES-1:0][1:0]                  fifo_write;
  logic [SLICES-1:0][1:0]                  fifo_clk;
  logic [SLICES-1:0][1:0][SCORE_W-1:0]     fifo_score;
  logic [SLICES-1:0][1:0][LOCAL_DOC_W-1:0] fifo_doc;

  assign sweep_push = cand_valid & cand_sweep;

  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic [SCORE_W-1:0]     score;
      logic [LOCAL_DOC_W-1:0] doc;

      assign fifo_write[s][k] = sweep_push[s] && fifo_write_index[s] == k;

      yt_clock_gate u_gate (
        .clk     (clk_core),
        .en      (fifo_write[s][k]),
        .test_en (scan_en),
        .gclk    (fifo_clk[s][k])
      );

      always_ff @(posedge fifo_clk[s][k]) begin
        score <= cand_score[s];
        doc <= cand_doc[s];
      end

      assign fifo_score[s][k] = score;
      assign fifo_doc[s][k] = doc;
    end

    assign fifo_count_next[s] = fifo_count[s] + {1'b0, sweep_push[s]} - {1'b0, cand_taken[s]};
    assign fifo_ready[s] = fifo_count[s] != 2'd0;
    assign fifo_ready_next[s] = fifo_count_next[s] != 2'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write_index <= '0;
      fifo_read_index <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_write_index <= fifo_write_index ^ sweep_push;
      fifo_read_index <= fifo_read_index ^ cand_taken;
    end
  end

  // candidate arbiter
  // The winner is chosen from the candidates as they enter the input
  // registers, so the input stage only selects the winner's data.
  logic [SLICES-1:0]                       request_next;
  logic [SLICES-1:0]                       masked;
  logic [SLICES-1:0]                       pick;
  logic [SLICES-1:0]                       winner_next;
  logic [SLICES-1:0]                       winner;
  logic [SLICES-1:0]                       round_mask;
  logic [SLICES-1:0]                       take;
  logic [SLICES-1:0][SCORE_W-1:0]          head_score;
  logic [SLICES-1:0][LOCAL_DOC_W-1:0]      head_doc;
  logic [SCORE_W-1:0]                      win_score;
  logic [DOC_W-1:0]                        win_doc;

  assign request_next = score_valid_next | fifo_ready_next;
  assign masked = request_next & round_mask;
  assign pick = masked != '0 ? masked : request_next;
  assign winner_next = pick & (~pick + SLICES'(1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      winner <= '0;
      round_mask <= '0;
    end else begin
      winner <= winner_next;
      if (request_next != '0) begin
        round_mask <= ~(winner_next | (winner_next - SLICES'(1)));
      end
    end
  end

  assign take = winner & {SLICES{accepting}};
  assign cand_taken = take & fifo_ready;

  // the FIFO goes first: a scoring candidate beside it is dropped
  for (genvar s = 0; s < SLICES; s++) begin : g_head
    assign head_score[s] = fifo_ready[s] ? fifo_score[s][fifo_read_index[s]] : score_value[s];
    assign head_doc[s] = fifo_ready[s] ? fifo_doc[s][fifo_read_index[s]] : score_doc[s];
  end

  always_comb begin
    win_score = '0;
    win_doc = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner[s]) begin
        win_score = win_score | head_score[s];
        win_doc = win_doc | {3'(s), head_doc[s]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    update_score <= win_score;
    update_doc <= win_doc;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= take != '0;
    end
  end

  // top-32 list
  // an entry holds {score, ~doc}, so one unsigned compare orders by score and
  // then by lower document, and an empty entry (0, 16383) is all zeros
  logic [ENTRIES-1:0][KEY_W-1:0]           list;
  logic [KEY_W-1:0]                        update_key;
  logic [KEY_W-1:0]                        insert_key;
  logic [ENTRIES-1:0]                      better;
  logic [ENTRIES-1:0]                      match;
  logic [ENTRIES-1:0]                      above;
  logic [ENTRIES-1:0]                      hit;
  logic [ENTRIES-1:0]                      entry_enable;
  logic                                    apply;
  logic                                    streaming;
  logic                                    clearing;

  // document match, one stage early
  // The next candidate's document is compared in the arbitration cycle with
  // the entries as they stand and with the candidate being applied. Where
  // that update moves an entry, the match moves with it.
  logic [ENTRIES-1:0]                      equal_entry;
  logic                                    equal_update;
  logic [ENTRIES-1:0]                      moved;
  logic [ENTRIES-1:1]                      moved_down;
  logic [ENTRIES-1:1]                      take_higher;

  always_ff @(posedge clk_core) begin
    equal_update <= win_doc == update_doc;
    moved <= entry_enable;
    moved_down <= take_higher;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    always_ff @(posedge clk_core) begin
      equal_entry[i] <= ~win_doc == list[i][DOC_W-1:0];
    end

    if (i == 0) begin : g_first
      assign match[i] = moved[i] ? equal_update : equal_entry[i];
    end else begin : g_rest
      assign match[i] = moved[i] ? (moved_down[i] ? equal_entry[i-1] : equal_update) : equal_entry[i];
    end
  end

  assign update_key = {update_score, ~update_doc};
  assign insert_key = clearing ? '0 : update_key;
  assign apply = update_valid && update_score != '0 && !streaming;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      better[i] = update_key > list[i];
    end
  end

  // a held document moves up in place: entries below it stay where they are
  logic [5:0][ENTRIES-1:0]                 held_prefix;

  assign held_prefix[0] = match;

  for (genvar level = 0; level < 5; level++) begin : g_held
    assign held_prefix[level+1] = held_prefix[level] | (held_prefix[level] << (1 << level));
  end

  assign above = held_prefix[5] << 1;

  assign hit = better & ~above;

  // an entry takes the candidate or moves down to make room for it
  for (genvar i = 0; i < ENTRIES; i++) begin : g_list
    logic [KEY_W-1:0] next;
    logic [KEY_W-1:0] key;

    if (i == 0) begin : g_first
      assign next = insert_key;
    end else begin : g_rest
      assign take_higher[i] = !clearing && hit[i-1];
      assign next = take_higher[i] ? list[i-1] : insert_key;
    end

    assign entry_enable[i] = clearing || (apply && hit[i]);

    always_ff @(posedge clk_core) begin
      if (entry_enable[i]) begin
        key <= next;
      end
    end

    assign list[i] = key;
  end

  assign thr_score = list[ENTRIES-1][KEY_W-1:DOC_W];
  assign thr_doc = ~list[ENTRIES-1][DOC_W-1:0];
  assign update_held = match != '0;
  assign accepting = !streaming && !clearing;
  assign busy = fifo_ready != '0 || update_valid;

  // result stream
  // the list is cleared in the cycle after rank 31 is read, and during and
  // just after reset
  logic                                    fire;
  logic                                    out_take;
  logic                                    load;
  logic                                    pop;
  logic                                    finish;
  logic                                    out_done;
  logic [4:0]                              rank;
  logic [ENTRIES-1:0]                      rank_select;
  logic [KEY_W-1:0]                        head;
  logic                                    head_present;
  logic [63:0]                             next_word;
  logic                                    out_valid;
  logic                                    out_clk;
  logic [63:0]                             out_word;
  logic                                    spare_valid;
  logic [63:0]                             spare_word;

  // A spare word behind the output register lets the list be read on
  // registered state alone, so res_ready only steers the two output words.
  assign res_valid = out_valid && rst_sync_n;
  assign pop = res_valid && res_ready;
  assign out_take = !out_valid || res_ready;
  assign fire = streaming && !out_done && !spare_valid;
  assign load = out_take && (spare_valid || fire);
  assign finish = pop && out_word[55];

  // one-hot copy of the rank, so the list is read without a decoder
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rank_select[i]) begin
        head = head | list[i];
      end
    end
  end

  assign head_present = head[KEY_W-1:DOC_W] != '0;
  assign next_word = {8'd0, rank == 5'd31, result_failed, head_present, rank, result_tag, 2'd0, head_present ? ~head[DOC_W-1:0] : DOC_W'(0), head[KEY_W-1:DOC_W]};

  yt_clock_gate u_out_gate (
    .clk     (clk_core),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= spare_valid ? spare_word : next_word;
  end

  always_ff @(posedge clk_core) begin
    if (fire && !out_take) begin
      spare_word <= next_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      clearing <= 1'b1;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_done <= 1'b0;
      rank <= '0;
      rank_select <= ENTRIES'(1);
      result_done <= 1'b0;
    end else begin
      clearing <= fire && rank == 5'd31;
      result_done <= finish;
      if (result_start) begin
        streaming <= 1'b1;
      end else if (finish) begin
        streaming <= 1'b0;
      end
      if (out_take) begin
        out_valid <= spare_valid || fire;
      end
      if (out_take) begin
        spare_valid <= 1'b0;
      end else if (fire) begin
        spare_valid <= 1'b1;
      end
      if (fire) begin
        rank <= rank + 5'd1;
        rank_select <= {rank_select[ENTRIES-2:0], rank_select[ENTRIES-1]};
        if (rank == 5'd31) begin
          out_done <= 1'b1;
        end
      end else if (finish) begin
        out_done <= 1'b0;
      end
    end
  end

  assign res_data = out_word;

endmodule
