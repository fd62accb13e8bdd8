module yt_ctrl
  import yt_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  output logic              rst_sync_n,
  output logic              rst_n,

  input  logic [SLICES-1:0] score_done,
  input  logic [SLICES-1:0] score_failed,
  input  logic [SLICES-1:0] sweep_done,
  input  logic [SLICES-1:0] clear_done,
  output logic [SLICES-1:0] sweep_start,

  input  logic              desc_failed,
  input  logic              desc_failed_parity,
  input  logic [1:0]        desc_busy,

  input  logic              merger_busy,
  input  logic              result_done,
  output logic              result_start,
  output logic              result_failed,
  output logic              parity,

  output logic              ready
);

  typedef enum logic {
    SCORE,
    RESULT
  } state_t;

  state_t                 state;
  logic                   rst_stage;
  logic [SLICES-1:0]      done_parity;
  logic [1:0][SLICES-1:0] done;
  logic [1:0][SLICES-1:0] done_set;
  logic [1:0]             failed;
  logic [1:0]             failed_set;
  logic [SLICES-1:0]      sweep_sent;
  logic [SLICES-1:0]      swept;

  // reset synchronizer and pipeline
  yt_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_stage <= rst_sync_n;
    rst_n <= rst_stage;
  end

  // score_done bookkeeping by query parity
  // a slice can finish the next query (one whose lists are all empty there,
  // for example) before the others finish the current one, so each slice's
  // reports are sorted by the parity that it is expected to report next
  assign done_set[0] = score_done & ~done_parity;
  assign done_set[1] = score_done & done_parity;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      failed_set[p] = |(done_set[p] & score_failed);
      if (desc_failed && desc_failed_parity == 1'(p)) begin
        failed_set[p] = 1'b1;
      end
    end
  end

  // query sequencing
  // Each slice sweeps as soon as it has finished the current query, so that
  // it can go on to the next query's blocks while other slices still score.
  // The result waits for every sweep and for the last descriptor beat of the
  // query's regions, whose error marks the whole query as failed.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= SCORE;
      parity <= 1'b0;
      done_parity <= '0;
      done <= '0;
      failed <= '0;
      sweep_sent <= '0;
      swept <= '0;
      sweep_start <= '0;
      result_start <= 1'b0;
    end else begin
      done_parity <= done_parity ^ score_done;
      done <= done | done_set;
      failed <= failed | failed_set;
      swept <= swept | sweep_done;
      sweep_start <= '0;
      result_start <= 1'b0;
      case (state)
        SCORE: begin
          sweep_start <= done[parity] & ~sweep_sent;
          sweep_sent <= sweep_sent | done[parity];
          if (&swept && !merger_busy && !desc_busy[parity]) begin
            done[parity] <= '0;
            sweep_sent <= '0;
            swept <= '0;
            result_start <= 1'b1;
            state <= RESULT;
          end
        end
        default: begin
          if (result_done) begin
            failed[parity] <= 1'b0;
            parity <= !parity;
            state <= SCORE;
          end
        end
      endcase
    end
  end

  assign result_failed = failed[parity];
  assign ready = &clear_done;

endmodule
