`timescale 1ns/1ps

module yt_tb_axi #(
  parameter int IMAGE_BEATS = 1 << 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         arvalid,
  output logic         arready,
  input  logic [33:0]  araddr,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp
);

  localparam int IDS = 9;
  localparam int LIMIT = 32;
  localparam int SLOTS = 64;
  localparam int LOG_BEATS = 8192;
  localparam int ERROR_LOG = 256;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // index image and the ids allowed to read each beat
  logic [511:0] image [IMAGE_BEATS];
  logic [IDS-1:0] owner [IMAGE_BEATS];
  logic [27:0] base;
  int beats;
  logic [27:0] error_beat [8];
  int error_beats;
  bit decerr;

  // controller behaviour
  int latency;
  int jitter;
  logic [27:0] late_beat;
  int late_beats;
  int late_latency;
  int ar_stall_pct;
  int r_gap_pct;
  bit reorder;
  bit grouped;
  bit hold_ar;
  bit checking;

  // reads in flight, one ring per id
  logic [27:0] ring_addr [IDS][SLOTS];
  longint ring_due [IDS][SLOTS];
  longint ring_order [IDS][SLOTS];
  int ring_head [IDS];
  int ring_count [IDS];
  longint order;

  // beat being offered
  int offer_id;
  int group_id;
  int last_group_id;
  int group_left;
  bit offer_taken;
  bit rready_before;
  bit rready_armed;

  // address channel hold check
  bit ar_waiting;
  logic [33:0] ar_held_addr;
  logic [3:0] ar_held_id;

  // counts since the last core reset
  int requested [IDS];
  int returned [IDS];
  int error_returns [IDS];

  // counts over the run
  longint total_requested [IDS];
  longint total_error_returns [IDS];
  int max_outstanding [IDS];
  int fallbacks;
  longint return_cycle [8][LOG_BEATS];
  int return_count [8];

  // first error responses since the last clear
  bit first_error_seen;
  logic [3:0] first_error_id;
  bit desc_error_seen;
  logic [27:0] desc_error_addr;
  bit post_error_seen [8];
  logic [27:0] post_error_addr [8];

  // ERR_ADDR takes the address only when the first error since the clear is a descriptor beat
  logic [27:0] err_addr_model;

  // every error response of the run, for the bench to attribute to its query
  logic [27:0] error_log_beat [ERROR_LOG];
  logic [3:0] error_log_id [ERROR_LOG];
  int error_log_count;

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
      $display("ERROR %.3f ns axi: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit chance(int pct);
    return (next_random() % 100) < pct;
  endfunction

  function automatic void seed(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3) ^ 64'hA5A5;
  endfunction

  function automatic void clear_counts();
    for (int id = 0; id < IDS; id++) begin
      requested[id] = 0;
      returned[id] = 0;
      error_returns[id] = 0;
    end
  endfunction

  function automatic void clear_error_record();
    first_error_seen = 0;
    first_error_id = 0;
    desc_error_seen = 0;
    desc_error_addr = 0;
    for (int s = 0; s < 8; s++) begin
      post_error_seen[s] = 0;
      post_error_addr[s] = 0;
    end
  endfunction

  function automatic void clear_log();
    for (int s = 0; s < 8; s++)
      return_count[s] = 0;
  endfunction

  function automatic void flush();
    for (int id = 0; id < IDS; id++) begin
      ring_head[id] = 0;
      ring_count[id] = 0;
    end
    group_id = -1;
    last_group_id = -1;
    group_left = 0;
    offer_id = -1;
    offer_taken = 0;
    ar_waiting = 0;
  endfunction

  function automatic int outstanding(int id);
    return ring_count[id];
  endfunction

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int id = 0; id < IDS; id++)
      total += ring_count[id];
    return total;
  endfunction

  function automatic logic [27:0] logged_error_beat(int index);
    return error_log_beat[index % ERROR_LOG];
  endfunction

  function automatic int logged_error_id(int index);
    return int'(error_log_id[index % ERROR_LOG]);
  endfunction

  function automatic logic [27:0] pending_beat(int id, int position);
    return ring_addr[id][(ring_head[id] + position) % SLOTS];
  endfunction

  function automatic int index_of(logic [27:0] beat);
    return int'(beat) - int'(base);
  endfunction

  // with decerr, a posting read of an error beat answers DECERR and a descriptor read SLVERR
  function automatic logic [1:0] response_of(logic [27:0] beat, int id);
    if (beat < base || beat >= base + 28'(beats))
      return DECERR;
    for (int i = 0; i < error_beats; i++)
      if (error_beat[i] == beat)
        return (decerr && id < 8) ? DECERR : SLVERR;
    return OKAY;
  endfunction

  // start of day
  initial begin
    base = 0;
    beats = 0;
    error_beats = 0;
    decerr = 0;
    latency = 20;
    jitter = 0;
    late_beat = '0;
    late_beats = 0;
    late_latency = 0;
    error_log_count = 0;
    ar_stall_pct = 0;
    r_gap_pct = 0;
    reorder = 0;
    grouped = 0;
    hold_ar = 0;
    checking = 0;
    order = 0;
    errors = 0;
    first_message = "";
    first_time = 0;
    fallbacks = 0;
    rready_before = 0;
    rready_armed = 0;
    err_addr_model = '0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    seed(1);
    flush();
    clear_counts();
    clear_error_record();
    clear_log();
    for (int id = 0; id < IDS; id++) begin
      total_requested[id] = 0;
      total_error_returns[id] = 0;
      max_outstanding[id] = 0;
    end
  end

  // address and data handshakes at the clock edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking && (arvalid || rready))
        fail($sformatf("ARVALID %0d RREADY %0d during core reset", arvalid, rready));
      flush();
      clear_counts();
      err_addr_model = '0;
    end else begin
      if (checking && rready_armed && rready != rready_before)
        fail($sformatf("RREADY went from %0d to %0d between clock edges, after RVALID changed", rready_before, rready));
      if (checking && ar_waiting && !(arvalid && araddr == ar_held_addr && arid == ar_held_id))
        fail($sformatf("ARVALID, ARADDR or ARID changed before ARREADY (held %h id %0d, now valid %0d %h id %0d)",
                       ar_held_addr, ar_held_id, arvalid, araddr, arid));
      if (arvalid && arready)
        accept_address();
      ar_waiting = arvalid && !arready;
      ar_held_addr = araddr;
      ar_held_id = arid;
      offer_taken = rvalid && rready;
      if (offer_taken)
        retire_beat();
    end
  end

  task automatic accept_address();
    logic [27:0] beat;
    int id;
    int slot;
    int due;
    beat = araddr[33:6];
    id = int'(arid);
    if (araddr[5:0] != 6'd0)
      fail($sformatf("ARADDR %h is not 64-byte aligned", araddr));
    if (id >= IDS) begin
      fail($sformatf("ARID %0d is not an id of the interface", id));
      return;
    end
    if (beat < base || beat >= base + 28'(beats))
      fail($sformatf("read of beat %h (ARID %0d) outside the image %h to %h", beat, id, base, base + 28'(beats) - 1));
    else if (!owner[index_of(beat)][id])
      fail($sformatf("read of beat %h with ARID %0d, which is no %s of the case (owners %b)", beat, id,
                     id == 8 ? string'("descriptor beat") : $sformatf("posting beat of slice %0d", id), owner[index_of(beat)]));
    if (ring_count[id] >= LIMIT)
      fail($sformatf("ARID %0d has more than %0d reads outstanding", id, LIMIT));
    if (ring_count[id] >= SLOTS)
      return;
    slot = (ring_head[id] + ring_count[id]) % SLOTS;
    due = latency + (jitter > 0 ? int'(next_random() % (jitter + 1)) : 0);
    if (late_beats > 0 && beat >= late_beat && beat < late_beat + 28'(late_beats))
      due = late_latency;
    ring_addr[id][slot] = beat;
    ring_due[id][slot] = cycle + longint'(due);
    ring_order[id][slot] = order;
    order++;
    ring_count[id]++;
    if (ring_count[id] > max_outstanding[id])
      max_outstanding[id] = ring_count[id];
    requested[id]++;
    total_requested[id]++;
  endtask

  task automatic retire_beat();
    logic [27:0] beat;
    int id;
    id = offer_id;
    if (id < 0 || ring_count[id] == 0) begin
      fail("R handshake with no beat offered");
      return;
    end
    beat = ring_addr[id][ring_head[id]];
    ring_head[id] = (ring_head[id] + 1) % SLOTS;
    ring_count[id]--;
    returned[id]++;
    if (rresp != OKAY) begin
      error_returns[id]++;
      total_error_returns[id]++;
      error_log_beat[error_log_count % ERROR_LOG] = beat;
      error_log_id[error_log_count % ERROR_LOG] = 4'(id);
      error_log_count++;
      if (!first_error_seen) begin
        first_error_seen = 1;
        first_error_id = 4'(id);
        if (id == 8)
          err_addr_model = beat;
      end
      if (id == 8 && !desc_error_seen) begin
        desc_error_seen = 1;
        desc_error_addr = beat;
      end
      if (id < 8 && !post_error_seen[id]) begin
        post_error_seen[id] = 1;
        post_error_addr[id] = beat;
      end
    end
    if (id < 8 && return_count[id] < LOG_BEATS) begin
      return_cycle[id][return_count[id]] = cycle;
      return_count[id]++;
    end
    if (group_id == id) begin
      group_left--;
      if (group_left == 0) begin
        group_id = -1;
        last_group_id = id;
      end
    end
  endtask

  // 0 waits, 1 may go alone, 2 goes with the rest of its block
  function automatic int eligible(int id);
    int need;
    int slot;
    if (ring_count[id] == 0)
      return 0;
    if (ring_due[id][ring_head[id]] > cycle)
      return 0;
    if (!grouped || id == 8)
      return 1;
    need = 4 - int'(ring_addr[id][ring_head[id]][1:0]);
    if (ring_count[id] >= need) begin
      slot = (ring_head[id] + need - 1) % SLOTS;
      if (ring_due[id][slot] <= cycle && ring_addr[id][slot] == ring_addr[id][ring_head[id]] + 28'(need - 1))
        return 2;
    end
    // the rest of the block may never be asked for, so wait only so long
    if (cycle - ring_due[id][ring_head[id]] > 256)
      return 1;
    return 0;
  endfunction

  // with grouping, no id gets two blocks back to back while another id has a beat due
  function automatic bit may_go(int id, bit others);
    return eligible(id) != 0 && !(grouped && others && id == last_group_id);
  endfunction

  function automatic int pick();
    int chosen;
    int candidates;
    int skip;
    bit others;
    others = 0;
    for (int id = 0; id < IDS; id++)
      if (id != last_group_id && eligible(id) != 0)
        others = 1;
    candidates = 0;
    chosen = -1;
    for (int id = 0; id < IDS; id++)
      if (may_go(id, others))
        candidates++;
    if (candidates == 0)
      return -1;
    if (reorder) begin
      skip = int'(next_random() % candidates);
      for (int id = 0; id < IDS; id++)
        if (may_go(id, others)) begin
          if (skip == 0)
            return id;
          skip--;
        end
    end
    for (int id = 0; id < IDS; id++)
      if (may_go(id, others) && (chosen < 0 || ring_order[id][ring_head[id]] < ring_order[chosen][ring_head[chosen]]))
        chosen = id;
    return chosen;
  endfunction

  // drive the channels for the next edge
  // rready must not follow rvalid within the cycle
  always @(negedge clk) begin
    int id;
    logic [27:0] beat;
    rready_before = rready;
    rready_armed = rst_n;
    if (!rst_n) begin
      arready = 0;
      rvalid = 0;
    end else begin
      arready = !hold_ar && !chance(ar_stall_pct);
      if (!(rvalid && !offer_taken)) begin
        rvalid = 0;
        offer_id = -1;
        if (group_id >= 0)
          id = group_id;
        else if (chance(r_gap_pct))
          id = -1;
        else
          id = pick();
        if (id >= 0 && ring_count[id] > 0) begin
          beat = ring_addr[id][ring_head[id]];
          offer_id = id;
          rvalid = 1;
          rid = 4'(id);
          rresp = response_of(beat, id);
          rdata = rresp == DECERR ? '0 : image[index_of(beat)];
          if (grouped && group_id < 0 && id < 8) begin
            if (eligible(id) == 2 && beat[1:0] != 2'd3) begin
              group_id = id;
              group_left = 4 - int'(beat[1:0]);
            end else if (eligible(id) == 1) begin
              fallbacks++;
            end
          end
        end
      end
      offer_taken = 0;
    end
  end

endmodule
