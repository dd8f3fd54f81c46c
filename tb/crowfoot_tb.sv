// ============================================================================
// crowfoot_tb.sv    Self-checking top-level testbench
// ============================================================================

module crowfoot_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cf_bench_pkg::*;
  import cf_bench_tests::*;
  import crowfoot_pkg::NUM_TAGS;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  logic         clk_core   = 0;
  logic         clk_ring   = 0;
  logic         rst_core_n;
  logic         rst_ring_n;

  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [255:0] fab_req_data;
  logic         fab_req_last;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_last;
  logic         fab_ack_valid;
  logic [7:0]   fab_ack_seq;
  logic         fab_replay_valid;

  logic         mc_cmd_valid   [8];
  logic         mc_cmd_ready   [8];
  logic         mc_cmd_write   [8];
  logic [35:0]  mc_cmd_addr    [8];
  logic [1:0]   mc_cmd_len     [8];
  logic [5:0]   mc_cmd_tag     [8];
  logic         mc_wdata_valid [8];
  logic         mc_wdata_ready [8];
  logic [63:0]  mc_wdata       [8];
  logic         mc_rdata_valid [8];
  logic [63:0]  mc_rdata       [8];
  logic [5:0]   mc_rdata_tag   [8];
  logic         mc_rdata_error [8];

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en  = 0;
  logic [20:0]  scan_in  = '0;
  logic [20:0]  scan_out;

  cf_test_runner runner;

  int           release_edges   = 0;
  bit           release_open    = 0;
  bit           release_on_edge = 0;

  assign rst_core_n = core_reset_pin;
  assign rst_ring_n = ring_reset_pin;

  // ==========================================================================
  // Design
  // ==========================================================================

  crowfoot dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_data     (fab_req_data),
    .fab_req_last     (fab_req_last),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_data     (fab_rsp_data),
    .fab_rsp_last     (fab_rsp_last),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_seq      (fab_ack_seq),
    .fab_replay_valid (fab_replay_valid),
    .mc0_cmd_valid    (mc_cmd_valid[0]),
    .mc0_cmd_ready    (mc_cmd_ready[0]),
    .mc0_cmd_write    (mc_cmd_write[0]),
    .mc0_cmd_addr     (mc_cmd_addr[0]),
    .mc0_cmd_len      (mc_cmd_len[0]),
    .mc0_cmd_tag      (mc_cmd_tag[0]),
    .mc0_wdata_valid  (mc_wdata_valid[0]),
    .mc0_wdata_ready  (mc_wdata_ready[0]),
    .mc0_wdata        (mc_wdata[0]),
    .mc0_rdata_valid  (mc_rdata_valid[0]),
    .mc0_rdata        (mc_rdata[0]),
    .mc0_rdata_tag    (mc_rdata_tag[0]),
    .mc0_rdata_error  (mc_rdata_error[0]),
    .mc1_cmd_valid    (mc_cmd_valid[1]),
    .mc1_cmd_ready    (mc_cmd_ready[1]),
    .mc1_cmd_write    (mc_cmd_write[1]),
    .mc1_cmd_addr     (mc_cmd_addr[1]),
    .mc1_cmd_len      (mc_cmd_len[1]),
    .mc1_cmd_tag      (mc_cmd_tag[1]),
    .mc1_wdata_valid  (mc_wdata_valid[1]),
    .mc1_wdata_ready  (mc_wdata_ready[1]),
    .mc1_wdata        (mc_wdata[1]),
    .mc1_rdata_valid  (mc_rdata_valid[1]),
    .mc1_rdata        (mc_rdata[1]),
    .mc1_rdata_tag    (mc_rdata_tag[1]),
    .mc1_rdata_error  (mc_rdata_error[1]),
    .mc2_cmd_valid    (mc_cmd_valid[2]),
    .mc2_cmd_ready    (mc_cmd_ready[2]),
    .mc2_cmd_write    (mc_cmd_write[2]),
    .mc2_cmd_addr     (mc_cmd_addr[2]),
    .mc2_cmd_len      (mc_cmd_len[2]),
    .mc2_cmd_tag      (mc_cmd_tag[2]),
    .mc2_wdata_valid  (mc_wdata_valid[2]),
    .mc2_wdata_ready  (mc_wdata_ready[2]),
    .mc2_wdata        (mc_wdata[2]),
    .mc2_rdata_valid  (mc_rdata_valid[2]),
    .mc2_rdata        (mc_rdata[2]),
    .mc2_rdata_tag    (mc_rdata_tag[2]),
    .mc2_rdata_error  (mc_rdata_error[2]),
    .mc3_cmd_valid    (mc_cmd_valid[3]),
    .mc3_cmd_ready    (mc_cmd_ready[3]),
    .mc3_cmd_write    (mc_cmd_write[3]),
    .mc3_cmd_addr     (mc_cmd_addr[3]),
    .mc3_cmd_len      (mc_cmd_len[3]),
    .mc3_cmd_tag      (mc_cmd_tag[3]),
    .mc3_wdata_valid  (mc_wdata_valid[3]),
    .mc3_wdata_ready  (mc_wdata_ready[3]),
    .mc3_wdata        (mc_wdata[3]),
    .mc3_rdata_valid  (mc_rdata_valid[3]),
    .mc3_rdata        (mc_rdata[3]),
    .mc3_rdata_tag    (mc_rdata_tag[3]),
    .mc3_rdata_error  (mc_rdata_error[3]),
    .mc4_cmd_valid    (mc_cmd_valid[4]),
    .mc4_cmd_ready    (mc_cmd_ready[4]),
    .mc4_cmd_write    (mc_cmd_write[4]),
    .mc4_cmd_addr     (mc_cmd_addr[4]),
    .mc4_cmd_len      (mc_cmd_len[4]),
    .mc4_cmd_tag      (mc_cmd_tag[4]),
    .mc4_wdata_valid  (mc_wdata_valid[4]),
    .mc4_wdata_ready  (mc_wdata_ready[4]),
    .mc4_wdata        (mc_wdata[4]),
    .mc4_rdata_valid  (mc_rdata_valid[4]),
    .mc4_rdata        (mc_rdata[4]),
    .mc4_rdata_tag    (mc_rdata_tag[4]),
    .mc4_rdata_error  (mc_rdata_error[4]),
    .mc5_cmd_valid    (mc_cmd_valid[5]),
    .mc5_cmd_ready    (mc_cmd_ready[5]),
    .mc5_cmd_write    (mc_cmd_write[5]),
    .mc5_cmd_addr     (mc_cmd_addr[5]),
    .mc5_cmd_len      (mc_cmd_len[5]),
    .mc5_cmd_tag      (mc_cmd_tag[5]),
    .mc5_wdata_valid  (mc_wdata_valid[5]),
    .mc5_wdata_ready  (mc_wdata_ready[5]),
    .mc5_wdata        (mc_wdata[5]),
    .mc5_rdata_valid  (mc_rdata_valid[5]),
    .mc5_rdata        (mc_rdata[5]),
    .mc5_rdata_tag    (mc_rdata_tag[5]),
    .mc5_rdata_error  (mc_rdata_error[5]),
    .mc6_cmd_valid    (mc_cmd_valid[6]),
    .mc6_cmd_ready    (mc_cmd_ready[6]),
    .mc6_cmd_write    (mc_cmd_write[6]),
    .mc6_cmd_addr     (mc_cmd_addr[6]),
    .mc6_cmd_len      (mc_cmd_len[6]),
    .mc6_cmd_tag      (mc_cmd_tag[6]),
    .mc6_wdata_valid  (mc_wdata_valid[6]),
    .mc6_wdata_ready  (mc_wdata_ready[6]),
    .mc6_wdata        (mc_wdata[6]),
    .mc6_rdata_valid  (mc_rdata_valid[6]),
    .mc6_rdata        (mc_rdata[6]),
    .mc6_rdata_tag    (mc_rdata_tag[6]),
    .mc6_rdata_error  (mc_rdata_error[6]),
    .mc7_cmd_valid    (mc_cmd_valid[7]),
    .mc7_cmd_ready    (mc_cmd_ready[7]),
    .mc7_cmd_write    (mc_cmd_write[7]),
    .mc7_cmd_addr     (mc_cmd_addr[7]),
    .mc7_cmd_len      (mc_cmd_len[7]),
    .mc7_cmd_tag      (mc_cmd_tag[7]),
    .mc7_wdata_valid  (mc_wdata_valid[7]),
    .mc7_wdata_ready  (mc_wdata_ready[7]),
    .mc7_wdata        (mc_wdata[7]),
    .mc7_rdata_valid  (mc_rdata_valid[7]),
    .mc7_rdata        (mc_rdata[7]),
    .mc7_rdata_tag    (mc_rdata_tag[7]),
    .mc7_rdata_error  (mc_rdata_error[7]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  cf_link_model u_link (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_data     (fab_req_data),
    .fab_req_last     (fab_req_last),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_data     (fab_rsp_data),
    .fab_rsp_last     (fab_rsp_last),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_seq      (fab_ack_seq),
    .fab_replay_valid (fab_replay_valid)
  );

  for (genvar k = 0; k < 8; k++) begin : g_media
    cf_media_model #(
      .CHANNEL (k)
    ) u_media (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .cmd_valid   (mc_cmd_valid[k]),
      .cmd_ready   (mc_cmd_ready[k]),
      .cmd_write   (mc_cmd_write[k]),
      .cmd_addr    (mc_cmd_addr[k]),
      .cmd_len     (mc_cmd_len[k]),
      .cmd_tag     (mc_cmd_tag[k]),
      .wdata_valid (mc_wdata_valid[k]),
      .wdata_ready (mc_wdata_ready[k]),
      .wdata       (mc_wdata[k]),
      .rdata_valid (mc_rdata_valid[k]),
      .rdata       (mc_rdata[k]),
      .rdata_tag   (mc_rdata_tag[k]),
      .rdata_error (mc_rdata_error[k])
    );
  end

  cf_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Clock generation and cycle counts
  // ==========================================================================

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0395;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns);
      clk_core = 1;
      #(period_ns - high_ns);
      clk_core = 0;
    end
  end

  // The ring starts at an odd phase so that its edges walk across the core's
  initial begin
    #(3.217);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    -> core_edge;
  end

  always @(negedge clk_core) begin
    -> core_fall;
  end

  always @(posedge clk_ring) begin
    -> ring_edge;
  end

  always @(negedge rst_core_n) begin
    core_in_reset      = 1;
    core_reset_edge_ns = $realtime;
    core_fall_ns       = $realtime;
    core_reset_count++;
    cf_ref::core_reset();
  end

  always @(posedge rst_core_n) begin
    core_in_reset      = 0;
    core_reset_edge_ns = $realtime;
    core_rise_ns       = $realtime;
    release_edges      = 0;
    release_open       = 1;
  end

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // A release that falls on a clock edge may be taken at that edge or the next,
  // so its count is allowed one edge either way.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_open = 0;
    end else if (release_open) begin
      release_edges++;
      if (release_edges == 1) begin
        release_on_edge = ($realtime - core_rise_ns) < 0.002 || ($realtime - core_rise_ns) > period_ns - 0.002;
      end
      if (fab_req_ready) begin
        release_open = 0;
        release_count++;
        if (release_edges != READY_RELEASE && !(release_on_edge && release_edges >= READY_RELEASE - 1 &&
                                                release_edges <= READY_RELEASE + 1)) begin
          cf_ref::fail($sformatf("fab_req_ready first high at clk_core edge %0d after the core reset ended, expected %0d",
                                 release_edges, READY_RELEASE));
        end
        if (release_count <= 2 || trace) begin
          cf_ref::note($sformatf("fab_req_ready first high at clk_core edge %0d after the core reset ended",
                                 release_edges));
        end
      end else if (release_edges > READY_LIMIT) begin
        release_open = 0;
        cf_ref::fail($sformatf("fab_req_ready still low %0d clk_core edges after the core reset ended", release_edges));
      end
    end
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  int     last_response_count = 0;
  longint last_progress_cycle = 0;

  always @(posedge clk_core) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped at the limit", error_count);
      $finish;
    end
    if ($realtime > deadline_ns) begin
      cf_ref::fail($sformatf("watchdog time-out at %0.0f ns: %0d requests in flight, %0d queued", deadline_ns,
                             inflight.num(), tx_queue.size()));
      $display("BENCH FAIL: watchdog time-out");
      $finish;
    end
    if (response_count + replayed_count != last_response_count || inflight.num() == 0) begin
      last_response_count = response_count + replayed_count;
      last_progress_cycle = longint'(cycle);
    end else if (longint'(cycle) - last_progress_cycle > 40000) begin
      cf_ref::fail($sformatf("time-out: no response for 40000 cycles with %0d requests in flight", inflight.num()));
      $display("BENCH FAIL: response time-out");
      $finish;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("write_wait_limit=%d", write_wait_limit) && write_wait_limit < 0) begin
      cf_ref::fail($sformatf("write_wait_limit %0d is negative", write_wait_limit));
    end
    cf_ref::rng_seed(longint'(seed) * 1000 + longint'(test_name.len()));
    cf_ref::model_clear();
    if (!cf_ref::crc_selftest()) begin
      cf_ref::fail("CRC-32 of \"123456789\" is not 0xCBF43926");
    end
    cf_ref::note($sformatf("test %s, seed %0d, clk_core period %0.4f ns, NUM_TAGS %0d", test_name, seed, period_ns, NUM_TAGS));
    runner = new();
    case (test_name)
      "basic":     runner.test_basic();
      "errors":    runner.test_errors();
      "replay":    runner.test_replay();
      "ring":      runner.test_ring();
      "resets":    runner.test_resets();
      "latency":   runner.test_latency();
      "workload":  runner.test_workload(0);
      "aligned64": runner.test_workload(1);
      "random":    runner.test_random();
      default: begin
        cf_ref::fail($sformatf("unknown test %s", test_name));
      end
    endcase
    runner.finish_run();
  end

endmodule
