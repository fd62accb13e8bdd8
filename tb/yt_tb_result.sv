`timescale 1ns/1ps

module yt_tb_result #(
  parameter int QUERIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data
);

  localparam int WORDS = 32 * QUERIES;

  logic [63:0] expected [WORDS];
  logic [7:0] tag [QUERIES];

  // next expected word and the number of words of the case
  int next_word;
  int total_words;
  int stall_pct;
  bit checking;

  int received;
  int checked;
  int queries_done;
  longint last_cycle;

  // state of the word at the last edge
  bit stalled;
  logic [63:0] stalled_data;
  bit valid_before;
  bit valid_armed;
  logic [63:0] previous;

  int errors;
  int mismatches;
  string first_message;
  real first_time;
  logic [63:0] random_state;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_message = message;
      first_time = $realtime;
    end
    if (errors <= 20)
      $display("ERROR %.3f ns result: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(int value);
    random_state = 64'h27D4_EB2F_1656_67C5 ^ (64'(value) * 64'h0000_0100_0000_01B3) ^ 64'h9696;
  endfunction

  // expect words from first on, up to total
  function automatic void start(int first, int total);
    next_word = first;
    total_words = total;
    received = 0;
    queries_done = 0;
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (score %0d doc %0d tag %0d rank %0d valid %0d failed %0d last %0d)", word, word[23:0],
                     word[37:24], word[47:40], word[52:48], word[53], word[54], word[55]);
  endfunction

  initial begin
    next_word = 0;
    total_words = 0;
    stall_pct = 0;
    checking = 0;
    received = 0;
    checked = 0;
    queries_done = 0;
    last_cycle = 0;
    stalled = 0;
    stalled_data = '0;
    valid_before = 0;
    valid_armed = 0;
    previous = '0;
    errors = 0;
    mismatches = 0;
    first_message = "";
    first_time = 0;
    res_ready = 0;
    seed(1);
  end

  // rules of one result word in its query
  function automatic void check_word(logic [63:0] word);
    int query;
    int rank;
    query = next_word / 32;
    rank = next_word % 32;
    if (word[52:48] != 5'(rank))
      fail($sformatf("query %0d: word %0d carries rank %0d", query, rank, word[52:48]));
    if (word[55] != (rank == 31))
      fail($sformatf("query %0d rank %0d: last is %0d", query, rank, word[55]));
    if (word[39:38] != 2'd0 || word[63:56] != 8'd0)
      fail($sformatf("query %0d rank %0d: reserved bits set in %016h", query, rank, word));
    if (word[47:40] != tag[query])
      fail($sformatf("query %0d rank %0d: tag %0d, the query's tag is %0d", query, rank, word[47:40], tag[query]));
    if (!word[53] && (word[23:0] != 0 || word[37:24] != 0))
      fail($sformatf("query %0d rank %0d: empty rank with score %0d doc %0d", query, rank, word[23:0], word[37:24]));
    if (word[53] && word[23:0] == 0)
      fail($sformatf("query %0d rank %0d: a ranked document with score 0", query, rank));
    if (rank > 0) begin
      if (word[53] && !previous[53])
        fail($sformatf("query %0d rank %0d: a document after an empty rank", query, rank));
      if (word[53] && previous[53] && (word[23:0] > previous[23:0]
                                       || (word[23:0] == previous[23:0] && word[37:24] <= previous[37:24])))
        fail($sformatf("query %0d rank %0d: out of rank order, score %0d doc %0d after score %0d doc %0d", query, rank,
                       word[23:0], word[37:24], previous[23:0], previous[37:24]));
      if (word[54] != previous[54])
        fail($sformatf("query %0d rank %0d: failed flag differs within the query", query, rank));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking && res_valid)
        fail("RES_VALID high during core reset");
      stalled = 0;
    end else begin
      if (checking && valid_armed && res_valid != valid_before)
        fail($sformatf("RES_VALID went from %0d to %0d between clock edges, after RES_READY changed", valid_before,
                       res_valid));
      if (checking && stalled && !res_valid)
        fail("RES_VALID fell while RES_READY was low");
      else if (checking && stalled && res_data != stalled_data)
        fail($sformatf("RES_DATA changed from %016h to %016h while RES_READY was low", stalled_data, res_data));
      if (checking && res_valid && res_ready) begin
        if (next_word >= total_words) begin
          fail($sformatf("result word %s with none expected", describe(res_data)));
        end else begin
          check_word(res_data);
          if (res_data != expected[next_word]) begin
            mismatches++;
            fail($sformatf("query %0d rank %0d: got %s, expected %s", next_word / 32, next_word % 32,
                           describe(res_data), describe(expected[next_word])));
          end
          previous = res_data;
          next_word++;
          received++;
          checked++;
          last_cycle = cycle;
          if (next_word % 32 == 0)
            queries_done++;
        end
      end
      stalled = res_valid && !res_ready;
      stalled_data = res_data;
    end
  end

  // res_valid must not follow res_ready within the cycle
  always @(negedge clk) begin
    valid_before = res_valid;
    valid_armed = rst_n;
    res_ready = stall_pct == 0 || (next_random() % 100) >= stall_pct;
  end

endmodule
