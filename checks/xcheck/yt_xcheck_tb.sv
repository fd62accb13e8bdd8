`timescale 1ns/1ps

module yt_xcheck_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real AHB_PERIOD = 2.0;
  localparam int RESET_CORE_CYCLES = 12;
  localparam int RESET_AHB_CYCLES = 5;
  localparam int RUN_CYCLES = 400;
  localparam int READY_CYCLES = 140;
  localparam real ASSERT_TIME = 0.1;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  logic qry_valid = 1'b0;
  logic qry_ready;
  logic [63:0] qry_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b1;
  logic [33:0] m_axi_araddr;
  logic [3:0] m_axi_arid;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [3:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  yt_engine dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // Both resets are held for the longer of 12 clk_core and 5 clk_ahb
  // cycles. The core reset is released between edges, the AHB reset just
  // after a clk_ahb edge, as the fabric releases it.
  real acted;
  initial begin
    acted = ASSERT_TIME + ((RESET_CORE_CYCLES * CORE_PERIOD > RESET_AHB_CYCLES * AHB_PERIOD) ?
        RESET_CORE_CYCLES * CORE_PERIOD : RESET_AHB_CYCLES * AHB_PERIOD);
    #(ASSERT_TIME);
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(acted - ASSERT_TIME);
    rst_core_n = 1'b1;
    @(posedge clk_ahb);
    rst_ahb_n <= 1'b1;
  end

  // every control output at every edge of its own clock
  int unknown = 0;
  int core_edges = 0;
  int ahb_edges = 0;
  int ready_edge = -1;

  task automatic sample(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) begin
        $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if ($realtime > acted) begin
      core_edges++;
      sample("qry_ready", qry_ready);
      sample("res_valid", res_valid);
      sample("m_axi_arvalid", m_axi_arvalid);
      sample("m_axi_rready", m_axi_rready);
    end
  end

  // qry_ready must be high just after rising edge 140 of clk_core, edge 1
  // being the first after rst_core_n rises
  initial begin
    @(posedge rst_core_n);
    for (int core_edge = 1; core_edge <= RUN_CYCLES; core_edge++) begin
      @(posedge clk_core);
      #(0.01);
      if (ready_edge < 0 && qry_ready === 1'b1) begin
        ready_edge = core_edge;
      end
    end
  end

  always @(posedge clk_ahb) begin
    if ($realtime > acted) begin
      ahb_edges++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  end

  // AHB reads
  // One read falls in the clear pass and one after qry_ready has risen, so
  // that the register port's wait states and response are sampled too.
  task automatic ahb_read(input logic [11:0] address);
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    do begin
      @(negedge clk_ahb);
    end while (ahb_hreadyout !== 1'b1);
    $display("xcheck: read of 0x%03h at %0.3f ns gave %h with hresp %b", address, $realtime, ahb_hrdata, ahb_hresp);
  endtask

  initial begin
    @(posedge rst_ahb_n);
    repeat (20) @(posedge clk_ahb);
    ahb_read(STATUS);
    wait (qry_ready === 1'b1);
    repeat (4) @(posedge clk_ahb);
    ahb_read(ID);
  end

  initial begin
    @(posedge rst_core_n);
    repeat (RUN_CYCLES) @(posedge clk_core);
    if (unknown > 0) begin
      $display("FAIL xcheck: %0d unknown control output samples in %0d clk_core and %0d clk_ahb edges",
          unknown, core_edges, ahb_edges);
    end else if (ready_edge < 0) begin
      $display("FAIL xcheck: qry_ready never rose in %0d clk_core edges, so the clear pass was not covered",
          core_edges);
    end else if (ready_edge > READY_CYCLES) begin
      $display("FAIL xcheck: qry_ready rose at clk_core edge %0d after the core reset, later than edge %0d",
          ready_edge, READY_CYCLES);
    end else begin
      $display("PASS xcheck: control outputs known at %0d clk_core and %0d clk_ahb edges after reset, qry_ready rose at edge %0d of at most %0d",
          core_edges, ahb_edges, ready_edge, READY_CYCLES);
    end
    $finish;
  end

endmodule
