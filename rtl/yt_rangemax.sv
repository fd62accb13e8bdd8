module yt_rangemax
  import yt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANKS-1:0]       wb_valid,
  input  logic [BANKS-1:0][3:0]  wb_range,
  input  logic [BANKS-1:0][21:0] wb_score,
  input  logic                   rq_valid,
  input  logic [3:0]             rq_first,
  input  logic [3:0]             rq_last,
  output logic                   rq_done,
  output logic [11:0]            rq_max,
  input  logic                   rm_clear
);

  localparam int RANGES = 16;

  function automatic logic [11:0] larger(logic [11:0] a, logic [11:0] b);
    return a > b ? a : b;
  endfunction

  logic                        reset_all;
  logic [BANKS-1:0]            pending_valid;
  logic [BANKS-1:0][3:0]       pending_range;
  logic [BANKS-1:0][11:0]      pending_level;
  logic [BANKS-1:0][BANKS-1:0] beaten;
  logic [BANKS-1:0]            lead;
  logic [RANGES-1:0][11:0]     candidate;
  logic [RANGES-1:0]           candidate_v;
  logic [RANGES-1:0][11:0]     level;

  assign reset_all = !rst_n || rm_clear;

  // rounded write-backs
  // scores stay below 2^21 (32 terms of 255 x 255), so bits 23:22 are left
  // out and the rounded level fits in 12 bits
  always_ff @(posedge clk) begin
    if (reset_all) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= wb_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pending
    always_ff @(posedge clk) begin
      pending_range[b] <= wb_range[b];
      pending_level[b] <= wb_score[b][21:10] + 12'(|wb_score[b][9:0]);
    end
  end

  // one writer per range
  // of the write-backs to one range in a cycle only the highest goes on,
  // the lower bank on a tie
  for (genvar i = 0; i < BANKS; i++) begin : g_first
    assign beaten[i][i] = 1'b0;
    for (genvar j = i + 1; j < BANKS; j++) begin : g_second
      logic same;
      logic upper;
      assign same = pending_valid[i] && pending_valid[j] && pending_range[i] == pending_range[j];
      assign upper = pending_level[i] >= pending_level[j];
      assign beaten[j][i] = same && upper;
      assign beaten[i][j] = same && !upper;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lead
    assign lead[b] = pending_valid[b] && !(|beaten[b]);
  end

  for (genvar r = 0; r < RANGES; r++) begin : g_candidate
    logic [11:0] pick;
    logic        found;

    always_comb begin
      pick  = '0;
      found = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (lead[b] && pending_range[b] == 4'(r)) begin
          pick  = pick | pending_level[b];
          found = 1'b1;
        end
      end
    end

    assign candidate[r]   = pick;
    assign candidate_v[r] = found;
  end

  // range maxima
  for (genvar r = 0; r < RANGES; r++) begin : g_range
    logic        level_clk;
    logic [11:0] value;

    // The gate opens on any candidate for the range and the compare stays in
    // the data path, since the gate's clock pin is early by its own branch.
    yt_clock_gate u_level_gate (
      .clk     (clk),
      .en      (reset_all || candidate_v[r]),
      .test_en (scan_en),
      .gclk    (level_clk)
    );

    always_ff @(posedge level_clk) begin
      value <= reset_all ? '0 : larger(candidate[r], value);
    end

    assign level[r] = value;
  end

  // query, four ranges a cycle
  // the table is read from the second cycle after rq_valid, when every
  // write-back up to the rq_valid cycle has been rounded and written
  logic [RANGES-1:0]    query_mask;
  logic [6:0]           query_step;
  logic [3:0][11:0]     group;
  logic [11:0]          group_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_step <= '0;
    end else begin
      query_step <= {query_step[5:0], rq_valid};
    end
  end

  assign rq_done = query_step[6];

  always_ff @(posedge clk) begin
    if (rq_valid) begin
      for (int r = 0; r < RANGES; r++) begin
        query_mask[r] <= 4'(r) >= rq_first && 4'(r) <= rq_last;
      end
    end
  end

  always_comb begin
    group = '0;
    for (int g = 0; g < RANGES / 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        if (query_step[g + 1] && query_mask[4 * g + k]) begin
          group[k] = group[k] | level[4 * g + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_max <= larger(larger(group[0], group[1]), larger(group[2], group[3]));
  end

  always_ff @(posedge clk) begin
    if (query_step[2]) begin
      rq_max <= group_max;
    end else if (|query_step[5:3]) begin
      rq_max <= larger(rq_max, group_max);
    end
  end

endmodule
