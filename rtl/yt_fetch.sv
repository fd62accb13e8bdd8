module yt_fetch
  import yt_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               rst_sync_n,
  input  logic                               scan_en,

  output logic                               m_axi_arvalid,
  input  logic                               m_axi_arready,
  output logic [33:0]                        m_axi_araddr,
  output logic [3:0]                         m_axi_arid,
  input  logic                               m_axi_rvalid,
  output logic                               m_axi_rready,
  input  logic [511:0]                       m_axi_rdata,
  input  logic [3:0]                         m_axi_rid,
  input  logic [1:0]                         m_axi_rresp,

  input  logic [SLICES-1:0]                  req_valid,
  input  logic [SLICES-1:0][BEAT_ADDR_W-1:0] req_addr,
  output logic [SLICES-1:0]                  req_grant,
  input  logic [SLICES-1:0]                  land_release,
  input  logic [SLICES-1:0]                  desc_release,

  output logic [SLICES-1:0]                  beat_post,
  output logic                               beat_desc,
  output logic                               beat_first,
  output logic                               beat_final,
  output logic                               beat_error,
  output logic [511:0]                       beat_data,

  input  logic                               desc_push,
  input  logic [BEAT_ADDR_W-1:0]             desc_base,
  input  logic [4:0]                         desc_beats,
  input  logic                               desc_parity,
  output logic                               desc_space,

  output logic                               err_valid,
  output logic                               err_desc,
  output logic [3:0]                         err_id,
  output logic [BEAT_ADDR_W-1:0]             err_addr,
  output logic                               desc_failed,
  output logic                               desc_failed_parity,
  output logic [1:0]                         desc_busy,
  output logic                               post_issued,
  output logic                               desc_issued
);

  localparam int QUEUE = 8;
  localparam int DESC_OUTSTANDING = 32;
  localparam int SOURCES = SLICES + 1;

  // descriptor queue
  // an entry is held from the term broadcast until the last beat of its
  // region has returned, so it also gives the address of a failing beat
  logic [QUEUE-1:0]                  queue_write;
  logic [QUEUE-1:0]                  queue_clk;
  logic [QUEUE-1:0][BEAT_ADDR_W-1:0] queue_base;
  logic [QUEUE-1:0][4:0]             queue_beats;
  logic [QUEUE-1:0]                  queue_parity;
  logic [2:0]                        push_index;
  logic [2:0]                        issue_index;
  logic [2:0]                        return_index;
  logic [3:0]                        queue_count;
  logic [3:0]                        queue_waiting;

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic [BEAT_ADDR_W-1:0] base;
    logic [4:0]             beats;
    logic                   parity;

    assign queue_write[i] = desc_push && push_index == i;

    yt_clock_gate u_gate (
      .clk     (clk_core),
      .en      (queue_write[i]),
      .test_en (scan_en),
      .gclk    (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      base <= desc_base;
      beats <= desc_beats;
      parity <= desc_parity;
    end

    assign queue_base[i] = base;
    assign queue_beats[i] = beats;
    assign queue_parity[i] = parity;
  end

  assign desc_space = queue_count != 4'(QUEUE);

  // entry reads for the issue and return sides
  logic [BEAT_ADDR_W-1:0]            issue_base;
  logic [4:0]                        issue_beats;
  logic [BEAT_ADDR_W-1:0]            return_base;
  logic [4:0]                        return_beats;
  logic                              return_parity;

  always_comb begin
    issue_base = '0;
    issue_beats = '0;
    return_base = '0;
    return_beats = '0;
    return_parity = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (issue_index == 3'(i)) begin
        issue_base = issue_base | queue_base[i];
        issue_beats = issue_beats | queue_beats[i];
      end
      if (return_index == 3'(i)) begin
        return_base = return_base | queue_base[i];
        return_beats = return_beats | queue_beats[i];
        return_parity = return_parity | queue_parity[i];
      end
    end
  end

  // descriptor issue
  logic                            issue_start;
  logic                            issue_active;
  logic [BEAT_ADDR_W-1:0]          issue_addr;
  logic [4:0]                      issue_left;
  logic [5:0]                      desc_outstanding;
  logic [SLICES-1:0][8:0]          desc_credit;
  logic [SLICES-1:0]               desc_open;
  logic                            desc_request;
  logic                            desc_grant;
  logic                            desc_return;

  assign issue_start = !issue_active && queue_waiting != 4'd0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      desc_open[s] = desc_credit[s] != 9'd0;
    end
  end

  assign desc_request = issue_active && &desc_open && desc_outstanding < 6'(DESC_OUTSTANDING);

  // fetch arbiter
  // a slice's next request reaches the arbiter 4 cycles after its grant at
  // the earliest, so a slice is not granted again within 3 cycles
  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0]              masked;
  logic [SOURCES-1:0]              pick;
  logic [SOURCES-1:0]              winner;
  logic [SOURCES-1:0]              round_mask;
  logic [SLICES-1:0]               granted_1;
  logic [SLICES-1:0]               granted_2;
  logic [SLICES-1:0]               granted_3;
  logic                            fire;
  logic                            ar_valid;
  logic [BEAT_ADDR_W-1:0]          ar_addr;
  logic [3:0]                      ar_id;
  logic                            ar_take;
  logic                            spare_valid;
  logic [BEAT_ADDR_W-1:0]          spare_addr;
  logic [3:0]                      spare_id;
  logic [BEAT_ADDR_W-1:0]          win_addr;
  logic [3:0]                      win_id;

  logic [SOURCES-1:0]              mid_block;
  logic [SOURCES-1:0]              eligible;

  for (genvar s = 0; s < SLICES; s++) begin : g_mid_block
    assign mid_block[s] = req_addr[s][1:0] != 2'd0;
  end
  assign mid_block[SLICES] = 1'b0;

  assign request = {desc_request, req_valid & ~(granted_1 | granted_2 | granted_3)};

  // A slice in the middle of a block goes first, so that a block's four
  // requests follow each other closely and its ring slot is held less long.
  assign eligible = (request & mid_block) != '0 ? request & mid_block : request;
  assign masked = eligible & round_mask;
  assign pick = masked != '0 ? masked : eligible;
  assign winner = pick & (~pick + SOURCES'(1));
  // A spare entry behind the AR register lets the arbiter grant on its own
  // registered state, so m_axi_arready only steers the two AR entries.
  assign ar_take = !ar_valid || m_axi_arready;
  assign fire = request != '0 && !spare_valid;
  assign req_grant = fire ? winner[SLICES-1:0] : '0;
  assign desc_grant = fire && winner[SLICES];

  always_comb begin
    win_addr = winner[SLICES] ? issue_addr : '0;
    win_id = winner[SLICES] ? DESC_ID : 4'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner[s]) begin
        win_addr = win_addr | req_addr[s];
        win_id = win_id | 4'(s);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (ar_take && spare_valid) begin
      ar_addr <= spare_addr;
      ar_id <= spare_id;
    end else if (ar_take && fire) begin
      ar_addr <= win_addr;
      ar_id <= win_id;
    end
    if (fire && !ar_take) begin
      spare_addr <= win_addr;
      spare_id <= win_id;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      spare_valid <= 1'b0;
      round_mask <= '0;
      granted_1 <= '0;
      granted_2 <= '0;
      granted_3 <= '0;
    end else begin
      if (ar_take) begin
        ar_valid <= spare_valid || fire;
      end
      if (ar_take) begin
        spare_valid <= 1'b0;
      end else if (fire) begin
        spare_valid <= 1'b1;
      end
      if (fire) begin
        round_mask <= ~(winner | (winner - SOURCES'(1)));
      end
      granted_1 <= req_grant;
      granted_2 <= granted_1;
      granted_3 <= granted_2;
    end
  end

  assign m_axi_arvalid = ar_valid && rst_sync_n;
  assign m_axi_araddr = {ar_addr, 6'd0};
  assign m_axi_arid = ar_id;

  // issue counts, registered for the long way to the register block
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      post_issued <= 1'b0;
      desc_issued <= 1'b0;
    end else begin
      post_issued <= fire && !winner[SLICES];
      desc_issued <= desc_grant;
    end
  end

  // read data port register
  logic                            rready_q;
  logic                            receive;
  logic                            port_valid;
  logic [511:0]                    port_data;
  logic [3:0]                      port_id;
  logic                            port_error;

  assign m_axi_rready = rready_q && rst_sync_n;
  assign receive = m_axi_rvalid && m_axi_rready;

  // The register loads in every cycle that RREADY is registered high, so
  // m_axi_rvalid drives no enable. A beat is held here past its cycle only
  // while the skid buffer is full, and RREADY is low then.
  always_ff @(posedge clk_core) begin
    if (rready_q) begin
      port_data <= m_axi_rdata;
      port_id <= m_axi_rid;
      port_error <= m_axi_rresp != 2'b00;
    end
  end

  // skid buffer
  // the port register passes its beat on directly when the buffer is empty.
  // RREADY is registered, so it is only high while the port register and
  // the buffer hold at most two beats between them.
  logic [1:0]                      skid_write;
  logic [1:0]                      skid_clk;
  logic [1:0][511:0]               skid_data;
  logic [1:0][3:0]                 skid_id;
  logic [1:0]                      skid_error;
  logic                            skid_push;
  logic                            skid_pop;
  logic                            skid_write_index;
  logic                            skid_read_index;
  logic [1:0]                      skid_count;
  logic [1:0]                      skid_count_next;
  logic                            port_valid_next;
  logic                            from_skid;
  logic                            head_valid;
  logic [3:0]                      head_id;
  logic                            head_desc;
  logic                            pop;
  logic                            bypass;
  logic [SLICES-1:0][2:0]          land_credit;
  logic [SLICES-1:0]               land_open;

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic [511:0] data;
    logic [3:0]   id;
    logic         error;

    // The free entry takes every beat of the port register, bypassed or
    // not, so that its gate's enable comes from registers alone and not
    // from the pop.
    assign skid_write[k] = port_valid && skid_count != 2'd2 && skid_write_index == k;

    yt_clock_gate u_gate (
      .clk     (clk_core),
      .en      (skid_write[k]),
      .test_en (scan_en),
      .gclk    (skid_clk[k])
    );

    always_ff @(posedge skid_clk[k]) begin
      data <= port_data;
      id <= port_id;
      error <= port_error;
    end

    assign skid_data[k] = data;
    assign skid_id[k] = id;
    assign skid_error[k] = error;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      land_open[s] = land_credit[s] != 3'd0;
    end
  end

  assign from_skid = skid_count != 2'd0;
  assign head_valid = from_skid || port_valid;
  assign head_id = from_skid ? skid_id[skid_read_index] : port_id;
  assign head_desc = head_id[3];
  assign pop = head_valid && (head_desc || land_open[head_id[2:0]]);
  assign bypass = pop && !from_skid;
  assign skid_push = port_valid && !bypass && skid_count != 2'd2;
  assign skid_pop = pop && from_skid;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign port_valid_next = receive || (port_valid && !bypass && !skid_push);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      rready_q <= 1'b0;
      skid_count <= '0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      rready_q <= !(skid_count_next == 2'd2 && port_valid_next);
      skid_count <= skid_count_next;
      skid_write_index <= skid_write_index ^ skid_push;
      skid_read_index <= skid_read_index ^ skid_pop;
    end
  end

  // read data broadcast
  logic [4:0]                      return_beat;
  logic                            return_final;
  logic [2:0]                      head_select;

  assign return_final = return_beat == return_beats;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      beat_post[s] = pop && !head_desc && head_id[2:0] == 3'(s);
    end
  end

  assign beat_desc = pop && head_desc;
  assign beat_first = return_beat == 5'd0;
  assign beat_final = return_final;
  assign desc_return = beat_desc;

  // one-hot head select, a single AND-OR level on the 512-bit path
  assign head_select = {from_skid && skid_read_index, from_skid && !skid_read_index, !from_skid};
  assign beat_error = |(head_select & {skid_error[1], skid_error[0], port_error});
  assign beat_data = ({512{head_select[2]}} & skid_data[1])
                   | ({512{head_select[1]}} & skid_data[0])
                   | ({512{head_select[0]}} & port_data);

  // credits and bookkeeping
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      land_credit <= {SLICES{3'(LAND_DEPTH)}};
      desc_credit <= {SLICES{9'(DESC_DEPTH)}};
      desc_outstanding <= '0;
      push_index <= '0;
      issue_index <= '0;
      return_index <= '0;
      queue_count <= '0;
      queue_waiting <= '0;
      issue_active <= 1'b0;
      return_beat <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        land_credit[s] <= land_credit[s] - {2'd0, beat_post[s]} + {2'd0, land_release[s]};
        desc_credit[s] <= desc_credit[s] - {8'd0, desc_grant} + {8'd0, desc_release[s]};
      end
      desc_outstanding <= desc_outstanding + {5'd0, desc_grant} - {5'd0, desc_return};
      push_index <= push_index + {2'd0, desc_push};
      issue_index <= issue_index + {2'd0, issue_start};
      queue_count <= queue_count + {3'd0, desc_push} - {3'd0, desc_return && return_final};
      queue_waiting <= queue_waiting + {3'd0, desc_push} - {3'd0, issue_start};
      if (issue_start) begin
        issue_active <= 1'b1;
      end else if (desc_grant && issue_left == 5'd0) begin
        issue_active <= 1'b0;
      end
      if (desc_return) begin
        return_beat <= return_final ? 5'd0 : return_beat + 5'd1;
        return_index <= return_index + {2'd0, return_final};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_start) begin
      issue_addr <= issue_base;
      issue_left <= issue_beats;
    end else if (desc_grant) begin
      issue_addr <= issue_addr + BEAT_ADDR_W'(1);
      issue_left <= issue_left - 5'd1;
    end
  end

  // error capture
  // two stages, so that the address sum stays off the return path
  logic                            err_pending;
  logic                            pending_desc;
  logic [3:0]                      pending_id;
  logic                            pending_parity;
  logic [BEAT_ADDR_W-1:0]          pending_base;
  logic [4:0]                      pending_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      err_pending <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      err_pending <= pop && beat_error;
      err_valid <= err_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    pending_desc <= head_desc;
    pending_id <= head_id;
    pending_parity <= return_parity;
    pending_base <= return_base;
    pending_beat <= return_beat;
    err_desc <= pending_desc;
    err_id <= pending_id;
    desc_failed_parity <= pending_parity;
    err_addr <= pending_base + {{(BEAT_ADDR_W - 5){1'b0}}, pending_beat};
  end

  assign desc_failed = err_valid && err_desc;

  // regions of each query parity still in the queue
  // busy also covers the error capture stages, so that a query's result
  // starts only after the failed flag has seen its last descriptor beat
  logic [1:0][3:0]                 region_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      region_count <= '0;
      desc_busy <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        region_count[p] <= region_count[p]
                         + {3'd0, desc_push && desc_parity == 1'(p)}
                         - {3'd0, desc_return && return_final && return_parity == 1'(p)};
        desc_busy[p] <= region_count[p] != 4'd0
                     || (err_pending && pending_desc && pending_parity == 1'(p))
                     || (desc_failed && desc_failed_parity == 1'(p));
      end
    end
  end

endmodule
