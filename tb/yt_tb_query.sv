`timescale 1ns/1ps

module yt_tb_query #(
  parameter int WORDS = 8192
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        qry_valid,
  input  logic        qry_ready,
  output logic [63:0] qry_data
);

  logic [63:0] words [WORDS];

  // next word to offer and the end of the range
  int next_word;
  int stop_word;
  int gap_pct;
  bit enable;
  bit checking;

  bit taken;
  bit ready_before;
  bit ready_armed;
  int accepted;
  bit first_seen;
  longint first_cycle;
  longint last_cycle;

  int errors;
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
      $display("ERROR %.3f ns query: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(int value);
    random_state = 64'h1656_67B1_9E37_79F9 ^ (64'(value) * 64'h0000_0100_0000_01B3) ^ 64'h3C3C;
  endfunction

  // offer words from first up to, not including, stop
  function automatic void start(int first, int stop);
    next_word = first;
    stop_word = stop;
    accepted = 0;
    first_seen = 0;
    enable = 1;
  endfunction

  initial begin
    next_word = 0;
    stop_word = 0;
    gap_pct = 0;
    enable = 0;
    checking = 0;
    taken = 0;
    ready_before = 0;
    ready_armed = 0;
    accepted = 0;
    first_seen = 0;
    first_cycle = 0;
    last_cycle = 0;
    errors = 0;
    first_message = "";
    first_time = 0;
    qry_valid = 0;
    qry_data = '0;
    seed(1);
  end

  always @(posedge clk) begin
    taken = qry_valid && qry_ready;
    if (checking && !rst_n && qry_ready)
      fail("QRY_READY high during core reset");
    if (checking && rst_n && ready_armed && qry_ready != ready_before)
      fail($sformatf("QRY_READY went from %0d to %0d between clock edges, after QRY_VALID changed", ready_before,
                     qry_ready));
    if (taken) begin
      if (!first_seen)
        first_cycle = cycle;
      first_seen = 1;
      last_cycle = cycle;
      accepted++;
    end
  end

  // a word once offered stays until taken, and qry_ready must not follow it within the cycle
  always @(negedge clk) begin
    ready_before = qry_ready;
    ready_armed = rst_n;
    if (taken)
      next_word++;
    if (!enable || next_word >= stop_word) begin
      qry_valid = 0;
    end else if (!(qry_valid && !taken)) begin
      if (gap_pct > 0 && (next_random() % 100) < gap_pct) begin
        qry_valid = 0;
      end else begin
        qry_valid = 1;
        qry_data = words[next_word];
      end
    end
    taken = 0;
  end

endmodule
