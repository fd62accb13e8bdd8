module yt_sched
  import yt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,

  input  logic                          term_valid,
  input  logic [7:0]                    term_weight,
  input  logic [7:0]                    term_max,
  input  logic [SCORE_W-1:0]            term_suffix,
  input  logic                          term_last,
  input  logic                          term_parity,
  output logic                          term_release,

  input  logic                          desc_valid,
  input  logic                          desc_first,
  input  logic                          desc_final,
  input  logic                          desc_error,
  input  logic [63:0]                   desc_lane,
  output logic                          desc_release,
  output logic                          desc_fault,

  output logic                          ring_en,
  output logic                          ring_wr,
  output logic [7:0]                    ring_addr,
  output logic [63:0]                   ring_wr_data,
  input  logic [63:0]                   ring_rd_data,

  output logic                          rq_valid,
  output logic [3:0]                    rq_first,
  output logic [3:0]                    rq_last,
  input  logic                          rq_done,
  input  logic [11:0]                   rq_max,

  input  logic [SCORE_W-1:0]            thr_score,
  input  logic                          thr_parity,
  input  logic                          skip_disable,

  output logic                          req_valid,
  output logic [BEAT_ADDR_W-1:0]        req_addr,
  input  logic                          req_grant,

  output logic [7:0][LOCAL_DOC_W-1:0]   slot_first,
  output logic [7:0][6:0]               slot_count,
  output logic [7:0][TAG_W-1:0]         slot_tag,
  output logic [TERM_DEPTH-1:0][7:0]    tag_weight,
  output logic [TERM_DEPTH-1:0]         tag_parity,

  input  logic                          release_valid,
  input  logic [7:0]                    slot_landed,
  input  logic [3:0]                    land_entry,
  input  logic                          land_partial,
  input  logic                          release_error,
  input  logic                          beat_landed,
  input  logic                          owner_valid,
  input  logic                          owner_parity,
  input  logic                          sw_active,

  input  logic                          row_fire,
  input  logic [TAG_W-1:0]              row_tag,
  input  logic [7:0]                    row_mask,
  input  logic [BANKS-1:0]              wb_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]   wb_tag,

  input  logic [3:0]                    post_error_slot,
  input  logic [1:0]                    post_error_beat,
  output logic [BEAT_ADDR_W-1:0]        serr_addr,

  output logic                          score_done,
  output logic                          score_failed,
  output logic                          block_skipped,
  output logic                          idle
);

  localparam int SLOTS = 8;
  localparam int ENTRIES = 2 * SLOTS;
  localparam int OUT_W = 8;

  // term fifo
  logic [3:0]         head;
  logic [3:0]         tail;
  logic [3:0]         sched_ptr;
  logic [TERM_DEPTH-1:0][7:0]         max_mem;
  logic [TERM_DEPTH-1:0][SCORE_W-1:0] suffix_mem;
  logic [TERM_DEPTH-1:0]              last_mem;

  for (genvar i = 0; i < TERM_DEPTH; i++) begin : g_term
    logic               term_clk;
    logic [7:0]         weight;
    logic [7:0]         max;
    logic [SCORE_W-1:0] suffix;
    logic               last;
    logic               parity;

    yt_clock_gate u_gate (
      .clk     (clk),
      .en      (term_valid && tail[2:0] == 3'(i)),
      .test_en (test_en),
      .gclk    (term_clk)
    );

    always_ff @(posedge term_clk) begin
      weight <= term_weight;
      max    <= term_max;
      suffix <= term_suffix;
      last   <= term_last;
      parity <= term_parity;
    end

    assign tag_weight[i] = weight;
    assign max_mem[i]    = max;
    assign suffix_mem[i] = suffix;
    assign last_mem[i]   = last;
    assign tag_parity[i] = parity;
  end

  logic [2:0] head_tag;
  logic [2:0] sched_tag;
  logic       term_ready;
  logic       fifo_empty;

  assign head_tag   = head[2:0];
  assign sched_tag  = sched_ptr[2:0];
  assign term_ready = sched_ptr != tail;
  assign fifo_empty = head == tail;

  // descriptor lists into the ring
  logic        list_open;
  logic        desc_take;
  logic        desc_ignore;
  logic        lane_empty;
  logic [63:0] ring_word;

  assign desc_take   = desc_valid && (desc_first || list_open);
  assign desc_ignore = desc_valid && !desc_take;
  assign lane_empty  = desc_lane[47:37] < desc_lane[36:26];

  // an empty descriptor carries the error mark in block_addr bit 0, which is
  // free because an empty descriptor is never fetched
  always_comb begin
    if (desc_error) begin
      ring_word = 64'h8000_0000_0400_0001;
    end else begin
      ring_word     = desc_lane;
      ring_word[63] = desc_lane[63] || desc_final;
      ring_word[0]  = desc_lane[0] && !lane_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_open <= 1'b0;
    end else if (desc_take) begin
      list_open <= !ring_word[63];
    end
  end

  // the ring is written one cycle after the beat
  logic        write_pending;
  logic        write_clk;
  logic [63:0] write_word;

  yt_clock_gate u_write_gate (
    .clk     (clk),
    .en      (desc_take),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= ring_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= desc_take;
    end
  end

  // descriptor fields
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOOK,
    ST_RANGE,
    ST_SUM,
    ST_DECIDE,
    ST_SLOT
  } state_e;

  state_e state;

  logic [BLOCK_ADDR_W-1:0] block_addr;
  logic [LOCAL_DOC_W-1:0]  block_first;
  logic [LOCAL_DOC_W-1:0]  block_last;
  logic [7:0]              block_max;
  logic [6:0]              block_count;
  logic                    block_end;
  logic                    block_empty;
  logic                    block_fault;

  assign block_addr  = ring_rd_data[25:0];
  assign block_first = ring_rd_data[36:26];
  assign block_last  = ring_rd_data[47:37];
  assign block_max   = ring_rd_data[55:48];
  assign block_count = ring_rd_data[62:56];
  assign block_end   = ring_rd_data[63];
  assign block_empty = block_last < block_first;
  assign block_fault = block_empty && block_addr[0];

  // ring port, writes first
  logic [7:0] ring_wr_ptr;
  logic [7:0] ring_rd_ptr;
  logic [8:0] ring_count;
  logic       ring_read;

  assign ring_read    = state == ST_IDLE && ring_count != '0 && term_ready && !write_pending;
  assign ring_en      = write_pending || ring_read;
  assign ring_wr      = write_pending;
  assign ring_addr    = write_pending ? ring_wr_ptr : ring_rd_ptr;
  assign ring_wr_data = write_word;

  // block table, entry k lands in ring slot k mod 8
  logic [4:0]              slots_used;
  logic [3:0]              reserve_ptr;
  logic [3:0]              free_ptr;
  logic                    slot_ok;
  logic                    over_ok;
  logic                    reserve;
  logic [ENTRIES-1:0][BLOCK_ADDR_W-1:0] addr_mem;
  logic [ENTRIES-1:0][LOCAL_DOC_W-1:0]  first_mem;
  logic [ENTRIES-1:0][6:0]              count_mem;
  logic [ENTRIES-1:0][TAG_W-1:0]        tag_mem;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
    logic                    slot_clk;
    logic [BLOCK_ADDR_W-1:0] addr;
    logic [LOCAL_DOC_W-1:0]  first;
    logic [6:0]              count;
    logic [TAG_W-1:0]        tag;

    yt_clock_gate u_gate (
      .clk     (clk),
      .en      (reserve && reserve_ptr == 4'(i)),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr  <= block_addr;
      first <= block_first;
      count <= block_count;
      tag   <= sched_tag;
    end

    assign addr_mem[i]  = addr;
    assign first_mem[i] = first;
    assign count_mem[i] = count;
    assign tag_mem[i]   = tag;
  end

  // ring slot i holds the entry in [free_ptr, free_ptr + 8) whose low bits are i
  for (genvar i = 0; i < SLOTS; i++) begin : g_view
    logic [3:0] entry;
    assign entry         = {free_ptr[3] ^ (3'(i) < free_ptr[2:0]), 3'(i)};
    assign slot_first[i] = first_mem[entry];
    assign slot_count[i] = count_mem[entry];
    assign slot_tag[i]   = tag_mem[entry];
  end

  // table reads as and-or selects
  logic [7:0]              sched_weight;
  logic [7:0]              sched_max;
  logic                    sched_parity;
  logic [SCORE_W-1:0]      head_suffix;
  logic                    head_last;
  logic                    head_parity;
  logic [TAG_W-1:0]        oldest_tag;
  logic [TAG_W-1:0]        release_tag;
  logic                    release_parity;
  logic [BLOCK_ADDR_W-1:0] request_block;
  logic [BLOCK_ADDR_W-1:0] error_block;
  logic [3:0]              req_slot_next;

  always_comb begin
    sched_weight   = '0;
    sched_max      = '0;
    sched_parity   = 1'b0;
    head_suffix    = '0;
    head_last      = 1'b0;
    head_parity    = 1'b0;
    oldest_tag     = '0;
    release_tag    = '0;
    request_block  = '0;
    error_block    = '0;
    release_parity = 1'b0;
    for (int t = 0; t < TERM_DEPTH; t++) begin
      sched_weight = sched_weight | ({8{sched_tag == 3'(t)}} & tag_weight[t]);
      sched_max    = sched_max | ({8{sched_tag == 3'(t)}} & max_mem[t]);
      sched_parity = sched_parity || (sched_tag == 3'(t) && tag_parity[t]);
      head_suffix  = head_suffix | ({SCORE_W{head_tag == 3'(t)}} & suffix_mem[t]);
      head_last    = head_last || (head_tag == 3'(t) && last_mem[t]);
      head_parity  = head_parity || (head_tag == 3'(t) && tag_parity[t]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_tag    = oldest_tag | ({TAG_W{free_ptr == 4'(i)}} & tag_mem[i]);
      request_block = request_block | ({BLOCK_ADDR_W{req_slot_next == 4'(i)}} & addr_mem[i]);
      error_block   = error_block | ({BLOCK_ADDR_W{post_error_slot == 4'(i)}} & addr_mem[i]);
    end
    // blocks are released in ring order, so the released one is the oldest
    release_tag = oldest_tag;
    for (int t = 0; t < TERM_DEPTH; t++) begin
      release_parity = release_parity || (release_tag == 3'(t) && tag_parity[t]);
    end
  end

  assign serr_addr = {error_block, post_error_beat};

  // bound = suffix(head) - weight * (max - block_max) + rangemax * 1024
  logic [7:0]         weight_q;
  logic [8:0]         diff_q;
  logic signed [17:0] product_q;
  logic signed [25:0] product_wide;
  logic [SCORE_W-1:0] suffix_q;
  logic               head_parity_q;
  logic [11:0]        range_max_q;
  logic signed [25:0] bound_q;
  logic               skip;

  always_ff @(posedge clk) begin
    weight_q  <= sched_weight;
    diff_q    <= {1'b0, sched_max} - {1'b0, block_max};
    product_q <= $signed({1'b0, weight_q}) * $signed(diff_q);
    bound_q   <= $signed({2'b00, suffix_q}) - product_wide + $signed({4'd0, range_max_q, 10'd0});
  end

  assign product_wide = {{8{product_q[17]}}, product_q};

  // the head term is sampled with the range query, so that a term popped
  // later has all its writes counted in the range maxima
  always_ff @(posedge clk) begin
    if (state == ST_LOOK) begin
      suffix_q      <= head_suffix;
      head_parity_q <= head_parity;
    end
    if (rq_done) begin
      range_max_q <= rq_max;
    end
  end

  assign skip = !skip_disable
             && thr_parity == sched_parity
             && head_parity_q == sched_parity
             && bound_q < $signed({2'b00, thr_score});

  assign rq_first = block_first[10:7];
  assign rq_last  = block_last[10:7];

  // descriptor sequencing
  logic consume;

  always_comb begin
    consume = 1'b0;
    reserve = 1'b0;
    case (state)
      ST_LOOK:   consume = block_empty && !desc_ignore;
      ST_DECIDE: consume = skip && !desc_ignore;
      ST_SLOT: begin
        reserve = slot_ok && !desc_ignore;
        consume = reserve;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ST_IDLE;
      rq_valid      <= 1'b0;
      block_skipped <= 1'b0;
    end else begin
      rq_valid      <= state == ST_LOOK && !block_empty;
      block_skipped <= state == ST_DECIDE && consume;
      case (state)
        ST_IDLE: begin
          if (ring_read) begin
            state <= ST_LOOK;
          end
        end
        ST_LOOK: begin
          if (!block_empty) begin
            state <= ST_RANGE;
          end else if (consume) begin
            state <= ST_IDLE;
          end
        end
        ST_RANGE: begin
          if (rq_done) begin
            state <= ST_SUM;
          end
        end
        ST_SUM: begin
          state <= ST_DECIDE;
        end
        ST_DECIDE: begin
          if (consume) begin
            state <= ST_IDLE;
          end else if (!skip) begin
            state <= ST_SLOT;
          end
        end
        ST_SLOT: begin
          if (consume) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ring pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wr_ptr  <= '0;
      ring_rd_ptr  <= '0;
      ring_count   <= '0;
      desc_release <= 1'b0;
      desc_fault   <= 1'b0;
    end else begin
      if (write_pending) begin
        ring_wr_ptr <= ring_wr_ptr + 8'd1;
      end
      if (consume) begin
        ring_rd_ptr <= ring_rd_ptr + 8'd1;
      end
      ring_count   <= ring_count + 9'(write_pending) - 9'(consume);
      desc_release <= consume || desc_ignore;
      desc_fault   <= desc_take && desc_error;
    end
  end

  // Entries are numbered mod 16 so that entry k lands in ring slot k mod 8,
  // but at most ten are held: a block decided further ahead meets an older
  // threshold and is skipped less often. Only a block of the query that owns
  // the banks takes a ninth or tenth entry, so the next query's blocks are
  // decided no further ahead than the ring allows.
  assign over_ok = owner_valid && sched_parity == owner_parity && !sw_active;
  assign slot_ok = slots_used < 5'd8 || (slots_used < 5'd10 && over_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used  <= '0;
      reserve_ptr <= '0;
      free_ptr    <= '0;
    end else begin
      if (reserve) begin
        reserve_ptr <= reserve_ptr + 4'd1;
      end
      if (release_valid) begin
        free_ptr <= free_ptr + 4'd1;
      end
      slots_used <= slots_used + 5'(reserve) - 5'(release_valid);
    end
  end

  // beat requests, four per block in slot order
  logic [3:0] req_slot;
  logic [1:0] req_beat;
  logic [4:0] req_blocks;
  logic       req_block_done;
  logic [1:0] req_beat_next;

  logic [5:0] beats_out;
  logic [5:0] beats_out_next;
  logic [3:0] slot_ahead;
  logic       oldest_landing;
  logic       first_ok;

  // A block's first beat is requested once its ring slot is free, or once
  // the slot's block is the oldest and has begun to land. That decode, at
  // most one block long, then ends within the read latency, so the landing
  // buffer seldom waits for the slot and never for long.
  assign slot_ahead     = req_slot_next - free_ptr;
  assign oldest_landing = slot_landed[free_ptr[2:0]] || (land_entry == free_ptr && land_partial);
  assign first_ok       = !slot_ahead[3] || (slot_ahead == 4'd8 && oldest_landing);

  // at most 32 beats granted and not yet landed
  assign beats_out_next = beats_out + 6'(req_grant) - 6'(beat_landed);

  assign req_block_done = req_grant && req_beat == 2'd3;
  assign req_slot_next  = req_slot + 4'(req_block_done);
  assign req_beat_next  = req_beat + 2'(req_grant);

  // a block reserved in this cycle is presented once its slot entry holds
  // the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_slot   <= '0;
      req_beat   <= '0;
      req_blocks <= '0;
      req_valid  <= 1'b0;
      req_addr   <= '0;
      beats_out  <= '0;
    end else begin
      beats_out  <= beats_out_next;
      req_slot   <= req_slot_next;
      req_beat   <= req_beat_next;
      req_blocks <= req_blocks + 5'(reserve) - 5'(req_block_done);
      req_valid  <= req_blocks != 5'(req_block_done) && (req_beat_next != '0 || first_ok) && !beats_out_next[5];
      req_addr   <= {request_block, req_beat_next};
    end
  end

  // term completion
  logic                  row_fire_q;
  logic [TAG_W-1:0]      row_tag_q;
  logic [3:0]            row_count_q;
  logic [BANKS-1:0]      wb_valid_q;
  logic [BANKS-1:0][2:0] wb_tag_q;
  logic [OUT_W-1:0]      outstanding [TERM_DEPTH];
  logic                  head_busy;
  logic [1:0]            failed;
  logic                  slot_clear;
  logic                  pop;
  logic [1:0]            failed_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_fire_q <= 1'b0;
      wb_valid_q <= '0;
    end else begin
      row_fire_q <= row_fire;
      wb_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_tag_q   <= row_tag;
    row_count_q <= 4'($countones(row_mask));
    wb_tag_q    <= wb_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TERM_DEPTH; t++) begin
        outstanding[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TERM_DEPTH; t++) begin
        logic [3:0] written;
        logic [3:0] issued;
        written = '0;
        for (int b = 0; b < BANKS; b++) begin
          written = written + 4'(wb_valid_q[b] && wb_tag_q[b] == 3'(t));
        end
        issued = (row_fire_q && row_tag_q == 3'(t)) ? row_count_q : 4'd0;
        outstanding[t] <= outstanding[t] + OUT_W'(issued) - OUT_W'(written);
      end
    end
  end

  always_comb begin
    head_busy = 1'b0;
    for (int t = 0; t < TERM_DEPTH; t++) begin
      head_busy = head_busy || (head_tag == 3'(t) && outstanding[t] != '0);
    end
  end

  assign slot_clear = slots_used == '0 || oldest_tag != head_tag;
  assign pop        = !fifo_empty && head != sched_ptr && slot_clear && !head_busy;

  always_comb begin
    failed_set = '0;
    if (state == ST_LOOK && block_fault && consume) begin
      failed_set[sched_parity] = 1'b1;
    end
    if (release_valid && release_error) begin
      failed_set[release_parity] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      sched_ptr    <= '0;
      failed       <= '0;
      term_release <= 1'b0;
      score_done   <= 1'b0;
      score_failed <= 1'b0;
    end else begin
      if (term_valid) begin
        tail <= tail + 4'd1;
      end
      if (consume && block_end) begin
        sched_ptr <= sched_ptr + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      for (int p = 0; p < 2; p++) begin
        if (pop && head_last && head_parity == 1'(p)) begin
          failed[p] <= failed_set[p];
        end else if (failed_set[p]) begin
          failed[p] <= 1'b1;
        end
      end
      term_release <= pop;
      score_done   <= pop && head_last;
      score_failed <= pop && head_last && failed[head_parity];
    end
  end

  assign idle = fifo_empty && !write_pending && ring_count == '0 && slots_used == '0 && state == ST_IDLE;

endmodule
