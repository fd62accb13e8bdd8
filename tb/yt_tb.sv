`timescale 1ns/1ps

module yt_tb;

  localparam int SLICES = 8;
  localparam int MAX_QUERIES = 256;
  localparam int MAX_WORDS = 8192;
  localparam int IMAGE_BEATS = 1 << 16;
  localparam int MAX_CASES = 12;
  localparam int STALL_LIMIT = 20000;
  localparam real BLOCK_INTERVAL_LIMIT = 5.0;

  // engine registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] ERR_ADDR = 12'h00C;
  localparam logic [11:0] SLICE_WMASK = 12'h010;
  localparam logic [11:0] SLICE_RSEL = 12'h014;
  localparam logic [11:0] QUERIES = 12'h018;
  localparam logic [11:0] POST_BEATS = 12'h01C;
  localparam logic [11:0] DESC_BEATS = 12'h020;

  // slice registers
  localparam logic [11:0] SCTRL = 12'h100;
  localparam logic [11:0] SSTATUS = 12'h104;
  localparam logic [11:0] SERR_ADDR = 12'h108;
  localparam logic [11:0] BLOCKS_SCORED = 12'h10C;
  localparam logic [11:0] BLOCKS_SKIPPED = 12'h110;
  localparam logic [11:0] CAND_DROPPED = 12'h114;

  localparam logic [31:0] ID_VALUE = 32'h5954_0100;
  localparam int OKAY = 0;
  localparam int ERROR_RESPONSE = 1;
  localparam int ABORTED = 2;
  localparam int CORE = 1;
  localparam int AHB = 2;
  localparam int BOTH = 3;

  // clocks and resets
  logic clk_core;
  logic clk_ahb;
  logic rst_core_n;
  logic rst_ahb_n;
  real core_period;
  real ahb_period;
  real ahb_phase;
  longint core_cycle;
  longint ahb_cycle;
  longint release_cycle;
  event core_released;

  // engine ports
  logic qry_valid;
  logic qry_ready;
  logic [63:0] qry_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [33:0] m_axi_araddr;
  logic [3:0] m_axi_arid;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [3:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  yt_engine dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_data(qry_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  yt_tb_axi #(
    .IMAGE_BEATS(IMAGE_BEATS)
  ) u_axi (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cycle(core_cycle),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arid(m_axi_arid),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp)
  );

  yt_tb_ahb u_ahb (
    .clk(clk_ahb),
    .rst_n(rst_ahb_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  yt_tb_query #(
    .WORDS(MAX_WORDS)
  ) u_query (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cycle(core_cycle),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_data(qry_data)
  );

  yt_tb_result #(
    .QUERIES(MAX_QUERIES)
  ) u_result (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cycle(core_cycle),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // run settings
  string test;
  string case_dir;
  string case_names [MAX_CASES];
  int case_count;
  int seed;
  int timeout_us;
  int knob_latency;
  int knob_jitter;
  int knob_ar_stall;
  int knob_r_gap;
  int knob_reorder;
  int knob_grouped;
  int knob_qry_gap;
  int knob_res_stall;
  int knob_decerr;
  int knob_late_latency;

  // case in use
  string case_name;
  logic [63:0] meta [19];
  int query_count;
  int word_count;
  int query_start [MAX_QUERIES + 1];
  int query_blocks [MAX_QUERIES][SLICES];
  int query_desc_beats [MAX_QUERIES];
  int case_blocks;
  int case_eligible;
  int case_skipped;
  int slice_skipped [SLICES];
  int case_latency;
  logic [27:0] case_late_beat;
  int case_late_beats;
  int case_late_latency;
  bit case_failed;
  bit case_skip_disable;

  // progress and counts since the last core reset
  longint last_progress;
  int queries_since_reset;
  int errors;
  string first_message;
  real first_time;
  logic [63:0] random_state;
  logic [63:0] scan_state;
  logic [7:0] wmask_shadow;
  int power_up_extra;
  longint requested_before [9];
  longint errors_before [9];
  logic [11:0] unmapped [6];
  int reset_order [3];

  // beats that each query reads, and the queries now offered
  logic [MAX_QUERIES-1:0] desc_queries [IMAGE_BEATS];
  logic [MAX_QUERIES-1:0] post_queries [IMAGE_BEATS];
  int range_first;
  int range_stop;
  int result_query;
  int errors_attributed;
  bit query_error [MAX_QUERIES];
  bit query_shared_error [MAX_QUERIES];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_message = message;
      first_time = $realtime;
    end
    if (errors <= 20)
      $display("ERROR %.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic int total_errors();
    return errors + u_axi.errors + u_ahb.errors + u_query.errors + u_result.errors;
  endfunction

  task automatic finish_run();
    string reason;
    real earliest;
    int total;
    total = total_errors();
    reason = "";
    earliest = 1.0e30;
    pick_reason(errors, first_time, first_message, earliest, reason);
    pick_reason(u_axi.errors, u_axi.first_time, {"axi: ", u_axi.first_message}, earliest, reason);
    pick_reason(u_ahb.errors, u_ahb.first_time, {"ahb: ", u_ahb.first_message}, earliest, reason);
    pick_reason(u_query.errors, u_query.first_time, {"query: ", u_query.first_message}, earliest, reason);
    pick_reason(u_result.errors, u_result.first_time, {"result: ", u_result.first_message}, earliest, reason);
    $display("summary: test %s, %0d core cycles, %0d result words checked (%0d mismatches), %0d posting and %0d descriptor reads, %0d AHB transfers (longest %0d HCLK cycles)",
             test, core_cycle, u_result.checked, u_result.mismatches, sum_reads(u_axi.total_requested, 0, 8), u_axi.total_requested[8],
             u_ahb.transfers, u_ahb.longest_wait);
    if (total > 0)
      $display("BENCH FAIL %0d checks failed, first: %s", total, reason);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic void pick_reason(int count, real when, string message, inout real earliest, inout string reason);
    if (count > 0 && when < earliest) begin
      earliest = when;
      reason = message;
    end
  endfunction

  function automatic longint sum_reads(longint counts [9], int first, int stop);
    longint total;
    total = 0;
    for (int id = first; id < stop; id++)
      total += counts[id];
    return total;
  endfunction

  // clocks from absolute edge times
  initial begin
    clk_core = 0;
    core_cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    #(core_period / 2.0);
    for (longint edge_index = 1; ; edge_index++) begin
      clk_core = ~clk_core;
      #(real'(edge_index + 1) * core_period / 2.0 - $realtime);
    end
  end

  initial begin
    clk_ahb = 0;
    ahb_cycle = 0;
    ahb_period = 2.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ahb_phase = 0.137 + 0.05 * real'(seed % 29);
    #(ahb_phase);
    for (longint edge_index = 1; ; edge_index++) begin
      clk_ahb = ~clk_ahb;
      #(ahb_phase + real'(edge_index) * ahb_period / 2.0 - $realtime);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

  // random scan_in in functional mode
  always @(negedge clk_core) begin
    scan_state ^= scan_state << 13;
    scan_state ^= scan_state >> 7;
    scan_state ^= scan_state << 17;
    scan_in = scan_state[18:0];
  end

  // any handshake counts as progress
  always @(posedge clk_core) begin
    if ((qry_valid && qry_ready) || (res_valid && res_ready) || (m_axi_arvalid && m_axi_arready)
        || (m_axi_rvalid && m_axi_rready))
      last_progress <= core_cycle;
    if (!rst_core_n)
      queries_since_reset <= 0;
    else if (res_valid && res_ready && res_data[55])
      queries_since_reset <= queries_since_reset + 1;
  end

  // overall watchdog
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 400;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, timeout_us));
    finish_run();
  end

  // early stop
  always @(negedge clk_core)
    if (total_errors() >= 20) begin
      $display("stopping after %0d failed checks", total_errors());
      finish_run();
    end

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic wait_ahb(int cycles);
    repeat (cycles)
      @(negedge clk_ahb);
  endtask

  // hang detection
  task automatic check_progress(string what);
    if (core_cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("%s: no transfer on any port for %0d cycles, result word %0d of %0d next", what, STALL_LIMIT,
                     u_result.next_word, u_result.total_words));
      finish_run();
    end
  endtask

  // register access

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int result;
    u_ahb.access(addr, 0, 3'd2, 32'd0, data, result);
    if (result != OKAY)
      fail($sformatf("read of register %03h ended with %s", addr, result == ABORTED ? string'("a reset") : string'("ERROR")));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int result;
    logic [31:0] unused;
    u_ahb.access(addr, 1, 3'd2, data, unused, result);
    if (result != OKAY)
      fail($sformatf("write of register %03h ended with %s", addr, result == ABORTED ? string'("a reset") : string'("ERROR")));
    if (result == OKAY && addr == SLICE_WMASK)
      wmask_shadow = data[7:0];
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  task automatic slice_read(input int slice, input logic [11:0] offset, output logic [31:0] data);
    reg_write(SLICE_RSEL, 32'(slice));
    reg_read(offset, data);
  endtask

  task automatic slice_write(input logic [7:0] mask, input logic [11:0] offset, input logic [31:0] data);
    if (wmask_shadow != mask)
      reg_write(SLICE_WMASK, {24'd0, mask});
    reg_write(offset, data);
  endtask

  // resets

  // the four outputs must fall without a clock edge
  task automatic core_reset_on();
    rst_core_n = 0;
    #0.001;
    if (m_axi_arvalid || m_axi_rready || qry_ready || res_valid)
      fail($sformatf("core reset: ARVALID %0d RREADY %0d QRY_READY %0d RES_VALID %0d not low at once",
                     m_axi_arvalid, m_axi_rready, qry_ready, res_valid));
  endtask

  // minimum length plus extra core cycles
  task automatic hold_reset(int extra);
    real length;
    length = 12.0 * core_period > 5.0 * ahb_period ? 12.0 * core_period : 5.0 * ahb_period;
    #(length + real'(extra) * core_period);
  endtask

  // rst_ahb_n rises just after a rising edge of clk_ahb, as the fabric drives it
  task automatic ahb_reset_off();
    @(posedge clk_ahb);
    #0.05;
    rst_ahb_n = 1;
  endtask

  task automatic reset_pulse(int kind, int extra);
    if (kind == CORE || kind == BOTH)
      core_reset_on();
    if (kind == AHB || kind == BOTH)
      rst_ahb_n = 0;
    hold_reset(extra);
    if (kind == CORE || kind == BOTH)
      release_core();
    if (kind == AHB || kind == BOTH)
      ahb_reset_off();
  endtask

  // A process that waits on a reset signal while another drives it can hide the edge from the
  // design's flops in this simulator, so the bench waits on this event instead.
  task automatic release_core();
    rst_core_n = 1;
    release_cycle = core_cycle;
    -> core_released;
  endtask

  // qry_ready within 140 core cycles
  task automatic wait_ready();
    while (!qry_ready && core_cycle - release_cycle <= 400) begin
      @(posedge clk_core);
      #0.01;
    end
    if (core_cycle - release_cycle > 140)
      fail($sformatf("QRY_READY rose %0d core cycles after the core reset ended, the limit is 140", core_cycle - release_cycle));
    if (qry_ready && !m_axi_rready)
      fail("RREADY still low when QRY_READY rose after the core reset");
  endtask

  task automatic power_up();
    rst_core_n = 1;
    rst_ahb_n = 1;
    #0.01;
    rst_core_n = 0;
    rst_ahb_n = 0;
    hold_reset(power_up_extra);
    u_axi.checking = 1;
    u_ahb.checking = 1;
    u_query.checking = 1;
    u_result.checking = 1;
    wmask_shadow = 8'hFF;
    release_core();
    ahb_reset_off();
    wait_ready();
  endtask

  // cases

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name);
    string dir;
    int blocks;
    logic [63:0] word;
    int terms;
    logic [27:0] region;
    int region_beats;
    logic [63:0] descriptor;
    int open_until;
    logic [27:0] beat;
    case_name = name;
    dir = {case_dir, "/", name};
    foreach (meta[i])
      meta[i] = '1;
    if (!file_exists({dir, "/meta.hex"}) || !file_exists({dir, "/image.hex"}) || !file_exists({dir, "/queries.hex"})
        || !file_exists({dir, "/expect.hex"})) begin
      fail($sformatf("case %s: a file of %s is missing", name, dir));
      finish_run();
    end
    $readmemh({dir, "/meta.hex"}, meta);
    query_count = int'(meta[0]);
    word_count = int'(meta[1]);
    u_axi.base = meta[2][27:0];
    u_axi.beats = int'(meta[3]);
    case_latency = int'(meta[5]);
    case_late_beat = meta[16][27:0];
    case_late_beats = meta[16] == '1 ? 0 : int'(meta[17]);
    case_late_latency = int'(meta[18]);
    case_blocks = int'(meta[6]);
    case_failed = meta[7][0];
    case_skip_disable = meta[7][1];
    case_eligible = int'(meta[8]);
    if (meta[8] == '1)
      fail($sformatf("case %s: meta.hex holds no skip-eligible count", name));
    if (query_count > MAX_QUERIES || word_count > MAX_WORDS || u_axi.beats > IMAGE_BEATS) begin
      fail($sformatf("case %s: %0d queries, %0d words, %0d beats exceed the bench's sizes", name, query_count, word_count,
                     u_axi.beats));
      finish_run();
    end

    // error responses
    u_axi.error_beats = 0;
    for (int i = 4; i < 16; i = (i == 4) ? 9 : i + 1)
      if (meta[i] != '1 && u_axi.error_beats < 8) begin
        u_axi.error_beat[u_axi.error_beats] = meta[i][27:0];
        u_axi.error_beats++;
      end

    $readmemh({dir, "/image.hex"}, u_axi.image);
    $readmemh({dir, "/queries.hex"}, u_query.words);
    $readmemh({dir, "/expect.hex"}, u_result.expected);
    for (int i = 0; i < u_axi.beats; i++) begin
      u_axi.owner[i] = '0;
      desc_queries[i] = '0;
      post_queries[i] = '0;
    end

    // walk the queries and their descriptor lists
    query_start[0] = 0;
    blocks = 0;
    for (int q = 0; q < query_count; q++) begin
      word = u_query.words[query_start[q]];
      terms = int'(word[4:0]) + 1;
      u_result.tag[q] = word[15:8];
      query_start[q + 1] = query_start[q] + 1 + terms;
      query_desc_beats[q] = 0;
      for (int s = 0; s < SLICES; s++)
        query_blocks[q][s] = 0;
      for (int t = 0; t < terms; t++) begin
        word = u_query.words[query_start[q] + 1 + t];
        region = word[43:16];
        region_beats = int'(word[48:44]) + 1;
        open_until = 0;
        for (int i = 0; i < region_beats; i++) begin
          beat = region + 28'(i);
          if (!in_image(beat)) begin
            fail($sformatf("case %s: descriptor beat %h outside the image", name, beat));
            continue;
          end
          u_axi.owner[u_axi.index_of(beat)][8] = 1;
          desc_queries[u_axi.index_of(beat)][q] = 1;
        end
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < region_beats; i++) begin
            beat = region + 28'(i);

            // an error response ends every list still open
            if (!in_image(beat) || is_error_beat(beat)) begin
              if (i + 1 > open_until)
                open_until = i + 1;
              break;
            end
            descriptor = u_axi.image[u_axi.index_of(beat)][64*s +: 64];
            if (descriptor[47:37] >= descriptor[36:26]) begin
              query_blocks[q][s]++;
              blocks++;
              for (int k = 0; k < 4; k++) begin
                beat = {descriptor[25:0], 2'(k)};
                if (in_image(beat)) begin
                  u_axi.owner[u_axi.index_of(beat)][s] = 1;
                  post_queries[u_axi.index_of(beat)][q] = 1;
                end else
                  fail($sformatf("case %s: posting beat %h outside the image", name, beat));
              end
            end
            if (descriptor[63] || i == region_beats - 1) begin
              if (i + 1 > open_until)
                open_until = i + 1;
              break;
            end
          end
        end
        query_desc_beats[q] += open_until;
      end
    end
    if (query_start[query_count] != word_count || blocks != case_blocks) begin
      fail($sformatf("case %s: meta.hex gives %0d words and %0d blocks, the files hold %0d and %0d", name, word_count,
                     case_blocks, query_start[query_count], blocks));
    end
    $display("case %s: %0d queries, %0d query words, %0d image beats, %0d blocks, latency %0d, %0d error beats, skip %s",
             name, query_count, word_count, u_axi.beats, blocks, case_latency, u_axi.error_beats,
             case_skip_disable ? string'("disabled") : string'("enabled"));
    if (case_late_beats > 0)
      $display("case %s: beats %h to %h answered after %0d cycles", name, case_late_beat,
               case_late_beat + 28'(case_late_beats - 1), knob_late_latency >= 0 ? knob_late_latency : case_late_latency);
  endtask

  function automatic bit is_error_beat(logic [27:0] beat);
    for (int i = 0; i < u_axi.error_beats; i++)
      if (u_axi.error_beat[i] == beat)
        return 1;
    return 0;
  endfunction

  function automatic bit in_image(logic [27:0] beat);
    return beat >= u_axi.base && beat < u_axi.base + 28'(u_axi.beats);
  endfunction

  // stream and controller behaviour for the case
  task automatic configure(string name);
    bit sustained;
    bit back_to_back;
    sustained = test == "workload" || name == "conflictfree" || name == "phantom";
    u_axi.latency = knob_latency >= 0 ? knob_latency : case_latency;
    u_axi.late_beat = case_late_beat;
    u_axi.late_beats = case_late_beats;
    u_axi.late_latency = knob_late_latency >= 0 ? knob_late_latency : case_late_latency;
    u_axi.jitter = knob_jitter >= 0 ? knob_jitter : sustained ? 0 : 8;
    u_axi.ar_stall_pct = knob_ar_stall >= 0 ? knob_ar_stall : sustained ? 0 : 10;
    u_axi.r_gap_pct = knob_r_gap >= 0 ? knob_r_gap : sustained ? 0 : 10;
    u_axi.reorder = knob_reorder >= 0 ? knob_reorder != 0 : !sustained;
    u_axi.grouped = knob_grouped >= 0 ? knob_grouped != 0 : test == "workload";
    back_to_back = sustained || name == "overlap" || name == "prefetch" || name == "lateerror";
    u_query.gap_pct = knob_qry_gap >= 0 ? knob_qry_gap : back_to_back ? 0 : 25;
    u_result.stall_pct = knob_res_stall >= 0 ? knob_res_stall : back_to_back ? 0 : 30;
  endtask

  // offer queries [first, stop) and take their results
  task automatic start_queries(int first, int stop);
    range_first = first;
    range_stop = stop;
    result_query = first;
    for (int q = first; q < stop; q++) begin
      query_error[q] = 0;
      query_shared_error[q] = 0;
    end
    u_result.start(32 * first, 32 * stop);
    u_query.start(query_start[first], query_start[stop]);
  endtask

  // error responses by query
  function automatic bit header_taken(int q);
    return q >= range_first && q < range_stop && u_query.accepted > query_start[q] - query_start[range_first];
  endfunction

  function automatic bit reads(int q, logic [27:0] beat, int id);
    if (!in_image(beat))
      return 0;
    return id == 8 ? desc_queries[u_axi.index_of(beat)][q] : post_queries[u_axi.index_of(beat)][q];
  endfunction

  function automatic void attribute_error(logic [27:0] beat, int id);
    int owners;
    int owner;
    owners = 0;
    owner = -1;
    for (int q = result_query; q < range_stop; q++)
      if (header_taken(q) && reads(q, beat, id)) begin
        owners++;
        owner = q;
      end
    if (owners == 0)
      fail($sformatf("error response on beat %h (ARID %0d) after the first result word of every query that reads it",
                     beat, id));
    else if (owners == 1)
      query_error[owner] = 1;
    else
      for (int q = result_query; q < range_stop; q++)
        if (header_taken(q) && reads(q, beat, id))
          query_shared_error[q] = 1;
  endfunction

  function automatic void check_first_word(int q);
    logic [27:0] beat;
    bit later;
    bit reported;
    reported = 0;
    for (int id = 0; id < 9 && !reported; id++)
      for (int k = 0; k < u_axi.outstanding(id) && !reported; k++) begin
        beat = u_axi.pending_beat(id, k);
        later = 0;
        for (int next = q + 1; next < range_stop; next++)
          later |= header_taken(next) && reads(next, beat, id);
        if (!later) begin
          fail($sformatf("query %0d: first result word offered while beat %h (ARID %0d) of this or an earlier query is outstanding",
                         q, beat, id));
          reported = 1;
        end
      end
    if (query_error[q] && !res_data[54])
      fail($sformatf("query %0d: failed clear, but a beat of the query had an error response", q));
    if (!query_error[q] && !query_shared_error[q] && res_data[54])
      fail($sformatf("query %0d: failed set, but no beat of the query had an error response", q));
  endfunction

  // a query's first result word waits for its own reads
  always @(negedge clk_core) begin
    if (rst_core_n && range_stop > range_first) begin
      while (errors_attributed < u_axi.error_log_count) begin
        attribute_error(u_axi.logged_error_beat(errors_attributed), u_axi.logged_error_id(errors_attributed));
        errors_attributed++;
      end
      if (res_valid && result_query < range_stop && u_result.next_word == 32 * result_query) begin
        check_first_word(result_query);
        result_query++;
      end
    end else begin
      errors_attributed = u_axi.error_log_count;
    end
  end

  task automatic wait_results(string what);
    while (u_result.next_word < u_result.total_words) begin
      @(negedge clk_core);
      check_progress(what);
    end
    u_query.enable = 0;
  endtask

  task automatic run_queries(int first, int stop);
    start_queries(first, stop);
    wait_results($sformatf("case %s", case_name));
  endtask

  // idle after the last result word
  task automatic settle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      wait_core(20);
      check_progress("waiting for idle");
      reg_read(STATUS, status);
      tries++;
    end while ((status[1] || u_axi.outstanding_total() != 0) && tries < 50);
    if (status[1] || u_axi.outstanding_total() != 0)
      fail($sformatf("engine not idle after its last result: STATUS %08h, %0d reads outstanding", status,
                     u_axi.outstanding_total()));
  endtask

  // engine counters since the core reset
  task automatic check_engine_counters();
    int posting;
    posting = u_axi.requested[0] + u_axi.requested[1] + u_axi.requested[2] + u_axi.requested[3]
            + u_axi.requested[4] + u_axi.requested[5] + u_axi.requested[6] + u_axi.requested[7];
    expect_reg(QUERIES, '1, 32'(queries_since_reset), "QUERIES");
    expect_reg(POST_BEATS, '1, 32'(posting), "POST_BEATS");
    expect_reg(DESC_BEATS, '1, 32'(u_axi.requested[8]), "DESC_BEATS");
    for (int s = 0; s < SLICES; s++)
      if (u_axi.requested[s] % 4 != 0)
        fail($sformatf("slice %0d: %0d posting beats requested, not whole blocks", s, u_axi.requested[s]));
  endtask

  function automatic int posting_requested();
    return u_axi.requested[0] + u_axi.requested[1] + u_axi.requested[2] + u_axi.requested[3] + u_axi.requested[4]
         + u_axi.requested[5] + u_axi.requested[6] + u_axi.requested[7];
  endfunction

  // counters read during traffic
  // The beat counters count at the grant and may lead the AR handshakes by two reads.
  task automatic read_live_counters();
    logic [31:0] data;
    int low;
    low = queries_since_reset;
    reg_read(QUERIES, data);
    expect_between("QUERIES", data, low, queries_since_reset);
    low = posting_requested();
    reg_read(POST_BEATS, data);
    expect_between("POST_BEATS", data, low, posting_requested() + 2);
    low = u_axi.requested[8];
    reg_read(DESC_BEATS, data);
    expect_between("DESC_BEATS", data, low, u_axi.requested[8] + 2);
  endtask

  function automatic void expect_between(string name, logic [31:0] data, int low, int high);
    if (data < 32'(low) || data > 32'(high))
      fail($sformatf("%s reads %0d during traffic, outside %0d to %0d", name, data, low, high));
  endfunction

  // slice counters of queries [first, stop)
  task automatic check_slice_counters(int first, int stop, bit only [SLICES]);
    logic [31:0] scored;
    logic [31:0] skipped;
    int fetched;
    int listed;
    int desc_beats;
    case_skipped = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (!only[s])
        continue;
      fetched = int'(u_axi.total_requested[s] - requested_before[s]) / 4 - int'(u_axi.total_error_returns[s] - errors_before[s]);
      listed = 0;
      for (int q = first; q < stop; q++)
        listed += query_blocks[q][s];
      slice_read(s, BLOCKS_SCORED, scored);
      slice_read(s, BLOCKS_SKIPPED, skipped);
      if (scored != 32'(fetched))
        fail($sformatf("slice %0d: BLOCKS_SCORED %0d, but %0d blocks were fetched without error", s, scored, fetched));
      if (!case_failed && scored + skipped != 32'(listed))
        fail($sformatf("slice %0d: BLOCKS_SCORED %0d + BLOCKS_SKIPPED %0d, but its lists hold %0d blocks", s, scored,
                       skipped, listed));
      case_skipped += int'(skipped);
      slice_skipped[s] = int'(skipped);
    end

    // no correct engine skips a block outside the model's skip-eligible set
    if (case_skip_disable && case_skipped != 0)
      fail($sformatf("case %s: %0d blocks skipped with SKIP_DISABLE set", case_name, case_skipped));
    if (first == 0 && stop == query_count && case_skipped > case_eligible)
      fail($sformatf("case %s: %0d blocks skipped, but only %0d are skip-eligible", case_name, case_skipped,
                     case_eligible));
    desc_beats = 0;
    for (int q = first; q < stop; q++)
      desc_beats += query_desc_beats[q];
    if (!case_failed && u_axi.total_requested[8] - requested_before[8] < longint'(desc_beats))
      fail($sformatf("%0d descriptor beats fetched, but the lists span %0d", u_axi.total_requested[8] - requested_before[8],
                     desc_beats));
  endtask

  task automatic clear_slice_counters(logic [7:0] mask);
    slice_write(mask, BLOCKS_SCORED, 32'd0);
    slice_write(mask, BLOCKS_SKIPPED, 32'd0);
    slice_write(mask, CAND_DROPPED, 32'd0);
    requested_before = u_axi.total_requested;
    errors_before = u_axi.total_error_returns;
  endtask

  // idle state of the engine and its slices
  task automatic check_idle_status();
    logic [31:0] data;
    expect_reg(STATUS, 32'h3, 32'h1, "STATUS (READY, not BUSY)");
    for (int s = 0; s < SLICES; s++) begin
      slice_read(s, SSTATUS, data);
      if (data[2:1] != 2'b11 || data[31:3] != 0)
        fail($sformatf("slice %0d: SSTATUS %08h, CLEAR_DONE and IDLE expected", s, data));
    end
  endtask

  // one case and its idle checks
  task automatic run_case(string name);
    bit all [SLICES];
    load_case(name);
    configure(name);
    if (case_skip_disable)
      slice_write(8'hFF, SCTRL, 32'd1);
    clear_slice_counters(8'hFF);
    for (int s = 0; s < SLICES; s++) begin
      all[s] = 1;
      u_axi.return_count[s] = 0;
    end
    u_axi.clear_error_record();
    run_queries(0, query_count);
    settle();
    check_engine_counters();
    check_slice_counters(0, query_count, all);
    $display("case %s: %0d blocks skipped of %0d skip-eligible", name, case_skipped, case_eligible);
    $display("case %s: blocks skipped by slice %p", name, slice_skipped);
    for (int s = 0; s < SLICES; s++)
      if (!case_skip_disable && slice_skipped[s] < skip_floor(name, s))
        fail($sformatf("case %s: slice %0d skipped %0d blocks, fewer than the floor of %0d", name, s, slice_skipped[s],
                       skip_floor(name, s)));
    if (case_failed)
      check_error_registers();
    if (name == "conflictfree" || name == "phantom")
      measure_block_cycles(name);
    if (case_skip_disable)
      slice_write(8'hFF, SCTRL, 32'd0);
    $display("case %s: %0d queries checked at %.3f ns", name, query_count, $realtime);
  endtask

  // half of what each slice skips in the case
  function automatic int skip_floor(string name, int s);
    if (name == "rangeround")
      return s == 3 ? 1 : 0;
    if (name != "rangemax")
      return 0;
    return s == 0 ? 10 : 4;
  endfunction

  // Blocks of the busiest slice are timed from the first quarter on, once its posting ring has filled.
  task automatic measure_block_cycles(string name);
    int slice;
    int blocks;
    int first;
    int last;
    real cycles;
    slice = 0;
    for (int s = 1; s < SLICES; s++)
      if (u_axi.return_count[s] > u_axi.return_count[slice])
        slice = s;
    blocks = u_axi.return_count[slice] / 4;
    if (blocks < 12) begin
      fail($sformatf("%s: only %0d blocks in slice %0d, too few to measure", name, blocks, slice));
      return;
    end
    first = blocks / 4;
    last = blocks - 1;
    cycles = real'(u_axi.return_cycle[slice][4 * last] - u_axi.return_cycle[slice][4 * first]) / real'(last - first);
    $display("%s: slice %0d, blocks %0d to %0d, %.2f cycles a block", name, slice, first, last, cycles);
    $display("FIGURE %s_block_cycles %.2f", name, cycles);
    if (cycles > real'((128 + yt_pkg::LANES - 1) / yt_pkg::LANES) + 0.5)
      fail($sformatf("%s: %.2f cycles a block, more than the %0d of %0d lanes", name, cycles,
                     (128 + yt_pkg::LANES - 1) / yt_pkg::LANES, yt_pkg::LANES));
  endtask

  // error registers after a case with error responses
  task automatic check_error_registers();
    logic [31:0] data;
    logic [31:0] expected;
    int hit;
    if (!u_axi.first_error_seen) begin
      fail($sformatf("case %s: no error response was given, so the case tests nothing", case_name));
      return;
    end
    expected = {24'd0, u_axi.first_error_id, 2'b00, u_axi.first_error_id == 4'd8, 1'b1};
    hit = -1;
    $display("case %s: first error response on ARID %0d, on a descriptor beat %0d, on posting beats of slices %b", case_name,
             u_axi.first_error_id, u_axi.desc_error_seen, {u_axi.post_error_seen[7], u_axi.post_error_seen[6],
             u_axi.post_error_seen[5], u_axi.post_error_seen[4], u_axi.post_error_seen[3], u_axi.post_error_seen[2],
             u_axi.post_error_seen[1], u_axi.post_error_seen[0]});
    expect_reg(ERROR, '1, expected, "ERROR");
    expect_reg(ERR_ADDR, '1, {4'd0, u_axi.err_addr_model}, "ERR_ADDR");
    expect_reg(STATUS, 32'h4, 32'h4, "STATUS.ERROR");
    for (int s = 0; s < SLICES; s++) begin
      if (u_axi.post_error_seen[s]) begin
        slice_read(s, SSTATUS, data);
        if (!data[0])
          fail($sformatf("slice %0d: SSTATUS.ERROR clear after an error on its posting beat", s));
        slice_read(s, SERR_ADDR, data);
        if (data != {4'd0, u_axi.post_error_addr[s]})
          fail($sformatf("slice %0d: SERR_ADDR %08h, the failing beat was %07h", s, data, u_axi.post_error_addr[s]));
        hit = s;
      end else if (!u_axi.desc_error_seen) begin
        slice_read(s, SSTATUS, data);
        if (data[0])
          fail($sformatf("slice %0d: SSTATUS.ERROR set with no error on its data", s));
      end
    end

    // clear the other slices through the mask, then the hit slice, then the engine's flag
    if (hit >= 0) begin
      slice_write(~8'(1 << hit), SSTATUS, 32'd1);
      for (int s = 0; s < SLICES; s++) begin
        slice_read(s, SSTATUS, data);
        if (data[0] != (s == hit))
          fail($sformatf("slice %0d: SSTATUS.ERROR %0d after a write of one with mask %02h", s, data[0], ~8'(1 << hit)));
      end
      slice_write(8'(1 << hit), SSTATUS, 32'd1);
      slice_read(hit, SSTATUS, data);
      if (data[0])
        fail($sformatf("slice %0d: SSTATUS.ERROR still set after its write of one", hit));
    end else begin
      slice_write(8'hFF, SSTATUS, 32'd1);
    end
    expect_reg(STATUS, 32'h4, 32'h4, "STATUS.ERROR with ERROR.AXI still set");
    reg_write(ERROR, 32'h1);
    expect_reg(ERROR, '1, 32'h0, "ERROR after its write of one");
    expect_reg(STATUS, 32'h4, 32'h0, "STATUS.ERROR after every flag is clear");

    // the addresses stay through the clears
    expect_reg(ERR_ADDR, '1, {4'd0, u_axi.err_addr_model}, "ERR_ADDR after ERROR is cleared");
    for (int s = 0; s < SLICES; s++)
      if (u_axi.post_error_seen[s]) begin
        slice_read(s, SERR_ADDR, data);
        if (data != {4'd0, u_axi.post_error_addr[s]})
          fail($sformatf("slice %0d: SERR_ADDR %08h after SSTATUS.ERROR is cleared, %07h expected", s, data,
                         u_axi.post_error_addr[s]));
      end
  endtask

  // tests

  task automatic test_cases();
    power_up();
    for (int i = 0; i < case_count; i++) begin
      run_case(case_names[i]);
      check_idle_status();
    end
  endtask

  // the workload with whole blocks back to back, then with single beats, both in request order
  task automatic test_workload();
    power_up();
    load_case(case_names[0]);
    configure(case_names[0]);
    if (case_skip_disable)
      slice_write(8'hFF, SCTRL, 32'd1);
    if (knob_grouped < 0) begin
      measure_workload(1, "workload");
      measure_workload(0, "workload_single");
    end else begin
      measure_workload(knob_grouped != 0, "workload");
    end
    check_engine_counters();
    check_idle_status();
  endtask

  task automatic measure_workload(bit grouped, string figure);
    longint cycles;
    longint blocks;
    real interval;
    bit all [SLICES];
    u_axi.grouped = grouped;
    clear_slice_counters(8'hFF);
    run_queries(0, query_count);
    cycles = u_result.last_cycle - u_query.first_cycle;
    blocks = (sum_reads(u_axi.total_requested, 0, 8) - sum_reads(requested_before, 0, 8)) / 4;
    interval = blocks > 0 ? real'(cycles) / real'(blocks) : 0.0;
    $display("%s: %s returns, %0d cycles, %0d blocks fetched of %0d listed, %.3f cycles a block", figure,
             grouped ? string'("grouped") : string'("single"), cycles, blocks, case_blocks, interval);
    $display("FIGURE %s_cycles %0d", figure, cycles);
    $display("FIGURE %s_blocks %0d", figure, blocks);
    if (blocks == 0 || interval > BLOCK_INTERVAL_LIMIT)
      fail($sformatf("%s: %.3f cycles a block fetched, above the specification's %.1f", figure, interval,
                     BLOCK_INTERVAL_LIMIT));
    settle();
    for (int s = 0; s < SLICES; s++)
      all[s] = 1;
    check_slice_counters(0, query_count, all);
  endtask

  task automatic test_errors();
    power_up();
    for (int i = 0; i < case_count; i++) begin
      run_case(case_names[i]);
      if (!case_failed)
        fail($sformatf("case %s has no failed query to test", case_names[i]));
    end

    // the same errors again, from cleared flags
    run_case(case_names[0]);

    // After a core reset the later queries run first. Their posting errors reach ERROR before the first query's
    // descriptor error, and ERR_ADDR must keep its reset value.
    reset_pulse(CORE, 4);
    wait_ready();
    wmask_shadow = 8'hFF;
    slice_write(8'hFF, SCTRL, 32'd1);
    u_axi.clear_error_record();
    run_queries(1, query_count);
    run_queries(0, 1);
    settle();
    if (u_axi.first_error_id == 4'd8 || u_axi.err_addr_model != 0)
      fail($sformatf("case %s: the first error after the reordering is on ARID %0d, a posting beat was expected",
                     case_name, u_axi.first_error_id));
    check_error_registers();
    slice_write(8'hFF, SCTRL, 32'd0);
  endtask

  // register port, masks and counters
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] counts [SLICES][3];
    logic [7:0] mask;
    logic [7:0] sctrl;
    int wresult;
    int rresult;
    bit cleared [SLICES];
    bit done;
    int pending;
    bit header_in;
    int rounds;
    int busy_checks;
    power_up();

    // reset values
    expect_reg(ID, '1, ID_VALUE, "ID");
    expect_reg(STATUS, '1, 32'h1, "STATUS after the clear pass");
    expect_reg(ERROR, '1, 32'h0, "ERROR");
    expect_reg(ERR_ADDR, '1, 32'h0, "ERR_ADDR");
    expect_reg(SLICE_WMASK, 32'hFF, 32'hFF, "SLICE_WMASK");
    expect_reg(SLICE_RSEL, 32'h7, 32'h0, "SLICE_RSEL");
    expect_reg(QUERIES, '1, 32'h0, "QUERIES");
    expect_reg(POST_BEATS, '1, 32'h0, "POST_BEATS");
    expect_reg(DESC_BEATS, '1, 32'h0, "DESC_BEATS");
    for (int s = 0; s < SLICES; s++) begin
      slice_read(s, SCTRL, data);
      if (data[0] != 0)
        fail($sformatf("slice %0d: SCTRL %08h after reset", s, data));
      slice_read(s, SSTATUS, data);
      if (data[2:0] != 3'b110)
        fail($sformatf("slice %0d: SSTATUS %08h after reset, CLEAR_DONE and IDLE expected", s, data));
      for (int r = 0; r < 4; r++) begin
        slice_read(s, SERR_ADDR + 12'(4 * r), data);
        if (data != 0)
          fail($sformatf("slice %0d: register %03h reads %08h after reset", s, SERR_ADDR + 12'(4 * r), data));
      end
    end

    // refused transfers
    reg_write(SLICE_WMASK, 32'hA5);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.access(SLICE_WMASK, 1, 3'(size), 32'h5A, data, wresult);
      if (wresult != ERROR_RESPONSE)
        fail($sformatf("write of size %0d: response %0d, ERROR expected", size, wresult));
      u_ahb.access(SLICE_WMASK, 0, 3'(size), 32'h0, data, rresult);
      if (rresult != ERROR_RESPONSE)
        fail($sformatf("read of size %0d: response %0d, ERROR expected", size, rresult));
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.access(SLICE_WMASK + 12'(offset), 1, 3'd2, 32'h5A, data, wresult);
      if (wresult != ERROR_RESPONSE)
        fail($sformatf("write to %03h: response %0d, ERROR expected", SLICE_WMASK + 12'(offset), wresult));
    end
    expect_reg(SLICE_WMASK, 32'hFF, 32'hA5, "SLICE_WMASK after refused writes");

    // unmapped and read-only words
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], '1, 32'h0, $sformatf("unmapped word %03h", unmapped[i]));
    end
    reg_write(ID, 32'h0);
    reg_write(QUERIES, 32'h1234);
    reg_write(ERR_ADDR, 32'h1234);
    expect_reg(ID, '1, ID_VALUE, "ID after a write");
    expect_reg(QUERIES, '1, 32'h0, "QUERIES after a write");
    expect_reg(ERR_ADDR, '1, 32'h0, "ERR_ADDR after a write");
    expect_reg(SLICE_WMASK, 32'hFF, 32'hA5, "SLICE_WMASK after writes elsewhere");

    // pipelined, waited and idle transfers
    u_ahb.write_then_read(SLICE_RSEL, 32'h5, SLICE_RSEL, wresult, data, rresult);
    if (wresult != OKAY || rresult != OKAY || data[2:0] != 3'd5)
      fail($sformatf("write then read of SLICE_RSEL: responses %0d %0d, read %08h", wresult, rresult, data));
    u_ahb.behind_other(3, SLICE_RSEL, 1, 32'h2, data, wresult);
    u_ahb.behind_other(5, SLICE_RSEL, 0, 32'h0, data, rresult);
    if (wresult != OKAY || rresult != OKAY || data[2:0] != 3'd2)
      fail($sformatf("SLICE_RSEL behind another slave: responses %0d %0d, read %08h", wresult, rresult, data));
    u_ahb.idle_transfer(SLICE_WMASK);
    expect_reg(SLICE_WMASK, 32'hFF, 32'hA5, "SLICE_WMASK after an idle transfer");
    wmask_shadow = 8'hA5;

    // bits outside the named fields
    reg_write(SLICE_RSEL, 32'hFFFF_FFFF);
    expect_reg(SLICE_RSEL, '1, 32'h7, "SLICE_RSEL after a write of all ones");
    reg_write(SLICE_WMASK, 32'hFFFF_FFFF);
    expect_reg(SLICE_WMASK, '1, 32'hFF, "SLICE_WMASK after a write of all ones");
    reg_write(SCTRL, 32'hFFFF_FFFE);
    for (int s = 0; s < SLICES; s++) begin
      slice_read(s, SCTRL, data);
      if (data != 32'h0)
        fail($sformatf("slice %0d: SCTRL %08h after a write of all ones but bit 0", s, data));
    end
    reg_write(SLICE_RSEL, 32'h0);
    reg_write(SLICE_WMASK, 32'hA5);

    // masked control writes while queries run
    load_case(case_names[0]);
    configure(case_names[0]);
    clear_slice_counters(8'hFF);
    for (int s = 0; s < SLICES; s++)
      cleared[s] = 0;
    sctrl = 8'h00;
    rounds = 0;
    busy_checks = 0;
    start_queries(0, query_count);
    done = 0;
    fork
      begin
        wait_results("regs traffic");
        done = 1;
      end
      begin
        while (!done) begin
          mask = 8'(next_random());
          if (random_below(8) == 0)
            mask = 8'h00;
          slice_write(mask, SCTRL, 32'hFFFF_FFFF);
          sctrl |= mask;
          check_sctrl(sctrl);
          mask = 8'(next_random());
          slice_write(mask, SCTRL, 32'h0);
          sctrl &= ~mask;
          check_sctrl(sctrl);
          if (!done && random_below(3) == 0) begin
            mask = 8'(next_random()) & 8'(next_random());
            slice_write(mask, BLOCKS_SCORED, 32'd0);
            for (int s = 0; s < SLICES; s++)
              cleared[s] |= mask[s];
          end
          // busy from a query's header to its last result word
          pending = u_result.next_word / 32;
          header_in = pending < query_count && u_query.next_word > query_start[pending];
          reg_read(STATUS, data);
          if (data[31:3] != 0)
            fail($sformatf("STATUS %08h: reserved bits set", data));
          if (header_in && u_result.next_word / 32 == pending) begin
            busy_checks++;
            if (!data[1])
              fail($sformatf("STATUS %08h: BUSY clear while query %0d is in the engine", data, pending));
          end
          read_live_counters();
          rounds++;
        end
      end
    join
    $display("regs: %0d rounds of masked SCTRL writes during traffic, BUSY checked %0d times", rounds, busy_checks);
    slice_write(8'hFF, SCTRL, 32'd0);
    settle();
    check_engine_counters();
    for (int s = 0; s < SLICES; s++)
      cleared[s] = !cleared[s];
    check_slice_counters(0, query_count, cleared);

    // writes to read-only words once the counters hold counts
    reg_write(ID, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(ERR_ADDR, 32'hFFFF_FFFF);
    reg_write(QUERIES, 32'hFFFF_FFFF);
    reg_write(POST_BEATS, 32'hFFFF_FFFF);
    reg_write(DESC_BEATS, 32'hFFFF_FFFF);
    slice_write(8'hFF, SERR_ADDR, 32'hFFFF_FFFF);
    expect_reg(ID, '1, ID_VALUE, "ID after a write of all ones");
    expect_reg(STATUS, '1, 32'h1, "STATUS after a write of all ones");
    expect_reg(ERR_ADDR, '1, 32'h0, "ERR_ADDR after a write of all ones");
    check_engine_counters();
    for (int s = 0; s < SLICES; s++) begin
      slice_read(s, SERR_ADDR, data);
      if (data != 32'h0)
        fail($sformatf("slice %0d: SERR_ADDR %08h after a write of all ones", s, data));
    end

    // counter clears with masks at idle
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < 3; r++)
        slice_read(s, BLOCKS_SCORED + 12'(4 * r), counts[s][r]);
    for (int r = 0; r < 3; r++) begin
      mask = r == 2 ? 8'h00 : 8'(next_random());
      slice_write(mask, BLOCKS_SCORED + 12'(4 * r), 32'hFFFF_FFFF);
      for (int s = 0; s < SLICES; s++) begin
        if (mask[s])
          counts[s][r] = 0;
        for (int c = 0; c < 3; c++) begin
          slice_read(s, BLOCKS_SCORED + 12'(4 * c), data);
          if (data != counts[s][c])
            fail($sformatf("slice %0d: counter %03h reads %0d after a clear with mask %02h, expected %0d", s,
                           BLOCKS_SCORED + 12'(4 * c), data, mask, counts[s][c]));
        end
      end
    end
    check_idle_status();
  endtask

  task automatic check_sctrl(logic [7:0] expected);
    logic [31:0] data;
    int slice;
    for (int i = 0; i < 3; i++) begin
      slice = random_below(SLICES);
      slice_read(slice, SCTRL, data);
      if (data[0] != expected[slice])
        fail($sformatf("slice %0d: SCTRL %0d, expected %0d after masked writes", slice, data[0], expected[slice]));
    end
  endtask

  // core reset mid-query, then the same queries again
  task automatic core_reset_mid_query(string where);
    int beats;
    int target;
    logic [31:0] data;
    int result;
    target = 0;
    for (int s = 0; s < SLICES; s++)
      target += query_blocks[0][s];
    target = target < 2 ? 1 : 2 + random_below(2 * target);
    start_queries(0, query_count);
    if (where == "scoring") begin
      while (u_axi.returned[0] + u_axi.returned[1] + u_axi.returned[2] + u_axi.returned[3] + u_axi.returned[4]
             + u_axi.returned[5] + u_axi.returned[6] + u_axi.returned[7] < target) begin
        @(negedge clk_core);
        check_progress("waiting for posting beats");
      end
      wait_core(20 + random_below(40));
    end else if (where == "stalled AR") begin
      u_axi.hold_ar = 1;
      beats = 0;
      while (beats < 4) begin
        @(negedge clk_core);
        beats = m_axi_arvalid ? beats + 1 : 0;
        check_progress("waiting for a stalled AR");
      end
    end else if (where == "results") begin
      while (!(res_valid && u_result.next_word % 32 > 3)) begin
        @(negedge clk_core);
        check_progress("waiting for result words");
      end
    end else begin
      while (!(m_axi_rready && u_axi.outstanding_total() > 0)) begin
        @(negedge clk_core);
        check_progress("waiting for RREADY");
      end
    end
    #(real'(random_below(400)) * core_period / 1000.0);
    $display("core reset during %s at %.3f ns: ARVALID %0d RREADY %0d RES_VALID %0d, %0d result words taken", where,
             $realtime, m_axi_arvalid, m_axi_rready, res_valid, u_result.received);
    core_reset_on();
    u_query.enable = 0;
    u_axi.hold_ar = 0;

    // write during core reset
    fork
      hold_reset(random_below(10));
      begin
        u_ahb.access(SLICE_WMASK, 1, 3'd2, 32'h3C, data, result);
        if (result != ERROR_RESPONSE)
          fail($sformatf("write during core reset: response %0d, ERROR expected", result));
      end
    join

    // accesses in the first cycle after the release
    fork
      begin
        #(0.01 + real'(random_below(800)) * core_period / 1000.0);
        release_core();
        start_queries(0, query_count);
        wait_ready();
      end
      begin
        @(core_released);
        u_ahb.access(ID, 0, 3'd2, 32'd0, data, result);
        if (!(result == ERROR_RESPONSE || (result == OKAY && data == ID_VALUE)))
          fail($sformatf("read of ID in the first cycle after the core reset: response %0d data %08h", result, data));
      end
    join
    wmask_shadow = 8'hFF;
    wait_core(40);
    expect_reg(SLICE_WMASK, 32'hFF, 32'hFF, "SLICE_WMASK after a write during core reset");
    wait_results($sformatf("case %s after a core reset during %s", case_name, where));
  endtask

  task automatic test_reset_core();
    power_up();
    load_case(case_names[0]);
    configure(case_names[0]);
    core_reset_mid_query("scoring");
    core_reset_mid_query("stalled AR");
    core_reset_mid_query("results");
    core_reset_mid_query("read data");
    settle();
    check_engine_counters();
    check_idle_status();
  endtask

  // reset swept over a register write
  task automatic sweep_write(int kind, real offset);
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] reset_value;
    logic [31:0] data;
    logic [31:0] rsel;
    logic [2:0] first_rsel;
    int result;
    int first_result;
    int took_effect;
    int refused;
    real start;
    real length;
    int steps;
    real finished;
    real reset_at;
    start = $realtime;
    reg_write(SLICE_WMASK, 32'h0F);
    length = $realtime - start;
    // The handshake returns to idle within about 9 ns of the AHB response, so the sweep runs 12 ns past it.
    steps = int'((length + 6.0 * ahb_period) / core_period) + 1;
    took_effect = 0;
    refused = 0;
    for (int k = 0; k < steps; k++) begin
      old_value = (k % 2 == 0) ? 8'h0F : 8'h33;
      new_value = ~old_value;
      reset_value = kind == AHB ? old_value : 8'hFF;
      first_rsel = 3'(k % 7 + 1);
      reg_write(SLICE_WMASK, {24'd0, old_value});
      reg_write(SLICE_RSEL, 32'h0);
      finished = 0;
      fork
        begin
          u_ahb.access(SLICE_WMASK, 1, 3'd2, {24'd0, new_value}, data, result);
          finished = $realtime;
        end
        begin
          #((real'(k) + offset) * core_period + 0.011);
          reset_at = $realtime;
          reset_pulse(kind, 0);
        end
      join

      // first cycle after the AHB reset
      first_result = OKAY;
      if (kind != CORE)
        u_ahb.access(SLICE_RSEL, 1, 3'd2, {29'd0, first_rsel}, data, first_result);
      if (kind == AHB && first_result != OKAY)
        fail($sformatf("step %0d: write in the first cycle after the AHB reset ended with %0d", k, first_result));
      if (kind != AHB)
        wait_core(40);
      wmask_shadow = 8'hFF;
      reg_read(SLICE_WMASK, data);
      reg_read(SLICE_RSEL, rsel);
      if (data[7:0] != reset_value && data[7:0] != new_value)
        fail($sformatf("step %0d: SLICE_WMASK %02h after a %s reset %.3f ns into a write of %02h over %02h", k, data[7:0],
                       kind_name(kind), reset_at - start, new_value, old_value));
      if (result == ERROR_RESPONSE && data[7:0] != reset_value)
        fail($sformatf("step %0d: SLICE_WMASK %02h, but the write of %02h ended with ERROR", k, data[7:0], new_value));
      if (result == ERROR_RESPONSE)
        refused++;
      if (kind == AHB && result == OKAY && finished < reset_at && data[7:0] != new_value)
        fail($sformatf("step %0d: SLICE_WMASK %02h, the write of %02h had ended before the reset", k, data[7:0], new_value));
      if (kind != CORE && first_result == OKAY && rsel[2:0] != first_rsel)
        fail($sformatf("step %0d: SLICE_RSEL %0d, the write after the reset gave %0d", k, rsel[2:0], first_rsel));
      if (kind == CORE && rsel[2:0] != 3'd0)
        fail($sformatf("step %0d: SLICE_RSEL %0d after a write to SLICE_WMASK and a core reset", k, rsel[2:0]));
      if (data[7:0] == new_value)
        took_effect++;
      wmask_shadow = data[7:0];
      start = $realtime;
    end
    $display("sweep of a %s reset over a %.3f ns register write from %.1f core cycles: %0d steps of one core cycle, %0d writes took effect, %0d ended with ERROR",
             kind_name(kind), length, offset, steps, took_effect, refused);
  endtask

  function automatic string kind_name(int kind);
    if (kind == CORE)
      return "core";
    if (kind == AHB)
      return "AHB";
    return "core and AHB";
  endfunction

  // AHB resets in traffic
  task automatic test_reset_ahb();
    logic [31:0] data;
    int result;
    power_up();
    load_case(case_names[0]);
    configure(case_names[0]);
    slice_write(8'h5A, SCTRL, 32'h1);
    slice_write(8'hA5, SCTRL, 32'h0);
    start_queries(0, query_count);
    fork
      wait_results("queries during AHB resets");
      begin
        for (int i = 0; i < 6; i++) begin
          fork
            begin
              u_ahb.access(SLICE_RSEL, 0, 3'd2, 32'h0, data, result);
            end
            begin
              wait_ahb(random_below(8));
              #(real'(random_below(1000)) * ahb_period / 1000.0);
              reset_pulse(AHB, random_below(20));
            end
          join
          u_ahb.access(SLICE_RSEL, 1, 3'd2, 32'(i), data, result);
          if (result != OKAY)
            fail($sformatf("write in the first cycle after an AHB reset ended with %0d", result));
          expect_reg(SLICE_RSEL, 32'h7, 32'(i % 8), "SLICE_RSEL written in the first cycle after the AHB reset");
          expect_reg(SLICE_WMASK, 32'hFF, 32'hA5, "SLICE_WMASK across an AHB reset");
          wmask_shadow = 8'hA5;
          for (int s = 0; s < 2; s++) begin
            slice_read(s, SCTRL, data);
            if (data[0] != (s == 1))
              fail($sformatf("slice %0d: SCTRL %0d changed by an AHB reset", s, data[0]));
          end
        end
        sweep_write(AHB, 0.0);
        sweep_write(AHB, 0.5);
      end
    join
    settle();
    check_engine_counters();
    slice_write(8'hFF, SCTRL, 32'h0);
  endtask

  // minimum resets from a random start
  task automatic test_reset_min();
    power_up();
    load_case(case_names[0]);
    configure(case_names[0]);
    run_queries(0, query_count);
    foreach (reset_order[i]) begin
      start_queries(0, query_count);
      wait_core(100 + random_below(300));
      $display("minimum %s reset in traffic at %.3f ns", kind_name(reset_order[i]), $realtime);
      if (reset_order[i] == AHB) begin
        reset_pulse(AHB, 0);
        expect_reg(SLICE_WMASK, 32'hFF, {24'd0, wmask_shadow}, "SLICE_WMASK after an AHB reset");
        wait_results("queries across an AHB reset");
      end else begin
        u_query.enable = 0;
        fork
          reset_pulse(reset_order[i], 0);
          begin
            @(core_released);
            start_queries(0, query_count);
            wait_ready();
          end
        join
        wmask_shadow = 8'hFF;
        wait_results($sformatf("queries after a %s reset", kind_name(reset_order[i])));
      end
    end
    sweep_write(CORE, 0.0);
    sweep_write(BOTH, 0.0);
    settle();
    run_queries(0, query_count);
    settle();
    check_engine_counters();
    check_idle_status();
  endtask

  // settings and dispatch
  initial begin
    string list;
    int from;
    errors = 0;
    first_message = "";
    first_time = 0;
    unmapped = '{12'h024, 12'h0FC, 12'h118, 12'h11C, 12'h120, 12'hFFC};
    reset_order = '{CORE, AHB, BOTH};
    range_first = 0;
    range_stop = 0;
    result_query = 0;
    errors_attributed = 0;
    last_progress = 0;
    release_cycle = 0;
    queries_since_reset = 0;
    wmask_shadow = 8'hFF;
    rst_core_n = 0;
    rst_ahb_n = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "cases";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", list))
      list = test == "workload" ? string'("workload") : test == "errors" ? string'("errors") : string'("basic");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    scan_state = 64'h8CB9_2BA7_2F3D_8DD7 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    u_axi.seed(seed);
    u_ahb.seed(seed);
    u_query.seed(seed);
    u_result.seed(seed);
    knob_latency = plusarg_or("latency", -1);
    knob_jitter = plusarg_or("jitter", -1);
    knob_ar_stall = plusarg_or("ar_stall", -1);
    knob_r_gap = plusarg_or("r_gap", -1);
    knob_reorder = plusarg_or("reorder", -1);
    knob_grouped = plusarg_or("grouped", -1);
    knob_qry_gap = plusarg_or("qry_gap", -1);
    knob_res_stall = plusarg_or("res_stall", -1);
    knob_decerr = plusarg_or("decerr", 0);
    knob_late_latency = plusarg_or("late_latency", -1);
    u_axi.decerr = knob_decerr != 0;
    power_up_extra = test == "reset_min" ? 0 : 4;
    case_count = 0;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if ((i == list.len() || list[i] == ",") && case_count < MAX_CASES) begin
        if (i > from) begin
          case_names[case_count] = list.substr(from, i - 1);
          case_count++;
        end
        from = i + 1;
      end
    $display("test %s, cases %s, seed %0d", test, list, seed);
    if (test == "workload")
      test_workload();
    else if (test == "cases")
      test_cases();
    else if (test == "errors")
      test_errors();
    else if (test == "regs")
      test_regs();
    else if (test == "reset_core")
      test_reset_core();
    else if (test == "reset_ahb")
      test_reset_ahb();
    else if (test == "reset_min")
      test_reset_min();
    else
      fail($sformatf("unknown test %s", test));
    finish_run();
  end

  function automatic int plusarg_or(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

endmodule
