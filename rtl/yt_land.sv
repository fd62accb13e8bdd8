module yt_land
  import yt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [2:0]   slice_id,

  input  logic         beat_post,
  input  logic         beat_desc,
  input  logic         beat_first,
  input  logic         beat_final,
  input  logic         beat_error,
  input  logic [511:0] beat_data,
  output logic         land_release,

  output logic         post_wr_en,
  output logic [6:0]   post_wr_addr,
  output logic [63:0]  post_wr_even,
  output logic [63:0]  post_wr_odd,

  output logic [7:0]   slot_landed,
  output logic [7:0]   slot_error,
  input  logic         slot_free,
  input  logic [2:0]   slot_free_index,

  output logic [3:0]   land_entry,
  output logic         land_partial,

  output logic         post_error,
  output logic [3:0]   post_error_slot,
  output logic [1:0]   post_error_beat,

  output logic         desc_valid,
  output logic         desc_first,
  output logic         desc_final,
  output logic         desc_error,
  output logic [63:0]  desc_lane
);

  localparam int PTR_W = $clog2(LAND_DEPTH);

  // boundary registers
  logic         post_q;
  logic         desc_q;
  logic         first_q;
  logic         final_q;
  logic         error_q;
  logic [511:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_q <= 1'b0;
      desc_q <= 1'b0;
    end else begin
      post_q <= beat_post;
      desc_q <= beat_desc;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= beat_first;
    final_q <= beat_final;
    error_q <= beat_error;
    data_q  <= beat_data;
  end

  // descriptor lane
  assign desc_valid = desc_q;
  assign desc_first = first_q;
  assign desc_final = final_q;
  assign desc_error = error_q;

  always_comb begin
    desc_lane = '0;
    for (int s = 0; s < 8; s++) begin
      desc_lane = desc_lane | ({64{slice_id == 3'(s)}} & data_q[64 * s +: 64]);
    end
  end

  // landing buffer
  logic [PTR_W-1:0] write_index;
  logic [PTR_W-1:0] read_index;
  logic [PTR_W:0]   fill;
  logic [1:0]       chunk;
  logic [5:0]       beat_count;
  logic [LAND_DEPTH-1:0][512:0] entry;

  for (genvar i = 0; i < LAND_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [512:0] stored;

    yt_clock_gate u_gate (
      .clk     (clk),
      .en      (post_q && write_index == PTR_W'(i)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {error_q, data_q};
    end

    assign entry[i] = stored;
  end

  // drain, one 128-bit row a cycle
  logic         draining;
  logic         beat_done;
  logic         head_error;
  logic [127:0] row_data;

  // a block that was requested ahead of its ring slot waits for the slot's release
  assign draining  = fill != '0 && !slot_landed[beat_count[4:2]];
  assign beat_done = draining && chunk == 2'd3;

  // wide selects as and-or trees
  always_comb begin
    head_error = 1'b0;
    row_data   = '0;
    for (int i = 0; i < LAND_DEPTH; i++) begin
      logic [512:0] stored;
      stored     = entry[i];
      head_error = head_error || (read_index == PTR_W'(i) && stored[512]);
      for (int c = 0; c < 4; c++) begin
        row_data = row_data | ({128{read_index == PTR_W'(i) && chunk == 2'(c)}} & stored[128 * c +: 128]);
      end
    end
  end

  assign land_entry   = beat_count[5:2];
  assign land_partial = beat_count[1:0] != '0;

  assign post_wr_en   = draining;
  assign post_wr_addr = {beat_count[4:0], chunk};
  assign post_wr_even = row_data[63:0];
  assign post_wr_odd  = row_data[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      chunk       <= '0;
      beat_count  <= '0;
    end else begin
      if (post_q) begin
        write_index <= write_index + 1'b1;
      end
      if (draining) begin
        chunk <= chunk + 2'd1;
      end
      if (beat_done) begin
        read_index <= read_index + 1'b1;
        beat_count <= beat_count + 6'd1;
      end
      fill <= fill + (PTR_W + 1)'(post_q) - (PTR_W + 1)'(beat_done);
    end
  end

  // slot flags and release
  logic [2:0] slot;
  logic       block_done;

  assign slot       = beat_count[4:2];
  assign block_done = beat_done && beat_count[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_landed     <= '0;
      slot_error      <= '0;
      land_release    <= 1'b0;
      post_error      <= 1'b0;
      post_error_slot <= '0;
      post_error_beat <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (slot_free && slot_free_index == 3'(s)) begin
          slot_landed[s] <= 1'b0;
          slot_error[s]  <= 1'b0;
        end else if (beat_done && slot == 3'(s)) begin
          slot_landed[s] <= slot_landed[s] || block_done;
          slot_error[s]  <= slot_error[s] || head_error;
        end
      end
      land_release    <= beat_done;
      post_error      <= beat_done && head_error;
      post_error_slot <= beat_count[5:2];
      post_error_beat <= beat_count[1:0];
    end
  end

endmodule
