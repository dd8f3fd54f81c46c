// ============================================================================
// crowfoot.sv    Crowfoot-RSP top level
// ============================================================================

module crowfoot
  import crowfoot_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_ring,
  input  logic          rst_ring_n,

  input  logic          fab_req_valid,
  output logic          fab_req_ready,
  input  logic [255:0]  fab_req_data,
  input  logic          fab_req_last,
  output logic          fab_rsp_valid,
  input  logic          fab_rsp_ready,
  output logic [255:0]  fab_rsp_data,
  output logic          fab_rsp_last,
  input  logic          fab_ack_valid,
  input  logic [7:0]    fab_ack_seq,
  input  logic          fab_replay_valid,
  output logic          mc0_cmd_valid,
  input  logic          mc0_cmd_ready,
  output logic          mc0_cmd_write,
  output logic [35:0]   mc0_cmd_addr,
  output logic [1:0]    mc0_cmd_len,
  output logic [5:0]    mc0_cmd_tag,
  output logic          mc0_wdata_valid,
  input  logic          mc0_wdata_ready,
  output logic [63:0]   mc0_wdata,
  input  logic          mc0_rdata_valid,
  input  logic [63:0]   mc0_rdata,
  input  logic [5:0]    mc0_rdata_tag,
  input  logic          mc0_rdata_error,
  output logic          mc1_cmd_valid,
  input  logic          mc1_cmd_ready,
  output logic          mc1_cmd_write,
  output logic [35:0]   mc1_cmd_addr,
  output logic [1:0]    mc1_cmd_len,
  output logic [5:0]    mc1_cmd_tag,
  output logic          mc1_wdata_valid,
  input  logic          mc1_wdata_ready,
  output logic [63:0]   mc1_wdata,
  input  logic          mc1_rdata_valid,
  input  logic [63:0]   mc1_rdata,
  input  logic [5:0]    mc1_rdata_tag,
  input  logic          mc1_rdata_error,
  output logic          mc2_cmd_valid,
  input  logic          mc2_cmd_ready,
  output logic          mc2_cmd_write,
  output logic [35:0]   mc2_cmd_addr,
  output logic [1:0]    mc2_cmd_len,
  output logic [5:0]    mc2_cmd_tag,
  output logic          mc2_wdata_valid,
  input  logic          mc2_wdata_ready,
  output logic [63:0]   mc2_wdata,
  input  logic          mc2_rdata_valid,
  input  logic [63:0]   mc2_rdata,
  input  logic [5:0]    mc2_rdata_tag,
  input  logic          mc2_rdata_error,
  output logic          mc3_cmd_valid,
  input  logic          mc3_cmd_ready,
  output logic          mc3_cmd_write,
  output logic [35:0]   mc3_cmd_addr,
  output logic [1:0]    mc3_cmd_len,
  output logic [5:0]    mc3_cmd_tag,
  output logic          mc3_wdata_valid,
  input  logic          mc3_wdata_ready,
  output logic [63:0]   mc3_wdata,
  input  logic          mc3_rdata_valid,
  input  logic [63:0]   mc3_rdata,
  input  logic [5:0]    mc3_rdata_tag,
  input  logic          mc3_rdata_error,
  output logic          mc4_cmd_valid,
  input  logic          mc4_cmd_ready,
  output logic          mc4_cmd_write,
  output logic [35:0]   mc4_cmd_addr,
  output logic [1:0]    mc4_cmd_len,
  output logic [5:0]    mc4_cmd_tag,
  output logic          mc4_wdata_valid,
  input  logic          mc4_wdata_ready,
  output logic [63:0]   mc4_wdata,
  input  logic          mc4_rdata_valid,
  input  logic [63:0]   mc4_rdata,
  input  logic [5:0]    mc4_rdata_tag,
  input  logic          mc4_rdata_error,
  output logic          mc5_cmd_valid,
  input  logic          mc5_cmd_ready,
  output logic          mc5_cmd_write,
  output logic [35:0]   mc5_cmd_addr,
  output logic [1:0]    mc5_cmd_len,
  output logic [5:0]    mc5_cmd_tag,
  output logic          mc5_wdata_valid,
  input  logic          mc5_wdata_ready,
  output logic [63:0]   mc5_wdata,
  input  logic          mc5_rdata_valid,
  input  logic [63:0]   mc5_rdata,
  input  logic [5:0]    mc5_rdata_tag,
  input  logic          mc5_rdata_error,
  output logic          mc6_cmd_valid,
  input  logic          mc6_cmd_ready,
  output logic          mc6_cmd_write,
  output logic [35:0]   mc6_cmd_addr,
  output logic [1:0]    mc6_cmd_len,
  output logic [5:0]    mc6_cmd_tag,
  output logic          mc6_wdata_valid,
  input  logic          mc6_wdata_ready,
  output logic [63:0]   mc6_wdata,
  input  logic          mc6_rdata_valid,
  input  logic [63:0]   mc6_rdata,
  input  logic [5:0]    mc6_rdata_tag,
  input  logic          mc6_rdata_error,
  output logic          mc7_cmd_valid,
  input  logic          mc7_cmd_ready,
  output logic          mc7_cmd_write,
  output logic [35:0]   mc7_cmd_addr,
  output logic [1:0]    mc7_cmd_len,
  output logic [5:0]    mc7_cmd_tag,
  output logic          mc7_wdata_valid,
  input  logic          mc7_wdata_ready,
  output logic [63:0]   mc7_wdata,
  input  logic          mc7_rdata_valid,
  input  logic [63:0]   mc7_rdata,
  input  logic [5:0]    mc7_rdata_tag,
  input  logic          mc7_rdata_error,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic ring_sync_n;
  logic core_in_ring_n;
  logic ring_in_core_n;

  cf_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_n)
  );

  cf_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_sync_n)
  );

  cf_reset_sync u_core_in_ring_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_in_ring_n)
  );

  cf_reset_sync u_ring_in_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_in_core_n)
  );

  // Two registered stages after the synchronizer. The last stage is kept
  // once per unit and once per slice to split the fanout, and each slice
  // copy is placed next to its slice.
  logic                  core_stage_q;
  (* keep *) logic       ingress_rst_n_q;
  (* keep *) logic       egress_rst_n_q;
  (* keep *) logic       regs_rst_n_q;
  (* keep *) logic [7:0] slice_rst_n_q;

  always_ff @(posedge clk_core) begin
    core_stage_q    <= core_sync_n;
    ingress_rst_n_q <= core_stage_q;
    egress_rst_n_q  <= core_stage_q;
    regs_rst_n_q    <= core_stage_q;
    slice_rst_n_q   <= {8{core_stage_q}};
  end

  // The other domain's reset falls at any time against the clock that reads
  // it, so it passes one register of the reading clock before the ring node
  // and the crossing, where several flops use it at one edge.
  logic core_in_ring_q;
  logic ring_in_core_q;

  always_ff @(posedge clk_ring) begin
    core_in_ring_q <= core_in_ring_n;
  end

  always_ff @(posedge clk_core) begin
    ring_in_core_q <= ring_in_core_n;
  end

  // ==========================================================================
  // Hub, request side
  // ==========================================================================

  logic             sp_req_valid;
  logic [1:0]       sp_req_kind;
  logic [TAG_W-1:0] sp_req_tag;
  logic [35:0]      sp_req_addr;
  logic [3:0]       sp_req_len;
  logic [1:0]       sp_wd_valid;
  logic [255:0]     sp_wd_data;
  logic [5:0]       sp_wd_chan;
  logic [3:0]       sp_wd_index;
  logic [TAG_W-1:0] sp_wd_tag;

  logic             alloc_valid;
  logic [TAG_W-1:0] alloc_tag;
  logic [7:0]       alloc_expected;
  logic             alloc_pending;
  logic [2:0]       alloc_status;
  logic [7:0]       alloc_opcode;
  logic [11:0]      alloc_rtag;
  logic [3:0]       alloc_len;
  logic [4:0]       alloc_addr;
  logic             verdict_valid;
  logic [TAG_W-1:0] verdict_tag;
  logic             verdict_ok;
  logic [2:0]       verdict_status;
  logic             free_valid;
  logic [TAG_W-1:0] free_tag;

  logic             key_write_valid;
  logic [3:0]       key_write_index;
  logic [31:0]      key_write_data;
  logic             valid_write_valid;
  logic [15:0]      valid_write_data;
  logic [15:0]      key_valid;
  logic [15:0]      error_ecrc_count;
  logic [15:0]      error_key_count;
  logic [6:0]       tags_in_use;

  logic [7:0]       hub_credit;
  logic [7:0]       hub_done_valid;
  logic [47:0]      hub_done_tag;
  logic [7:0]       hub_done_error;
  logic [7:0]       hub_ret_valid;
  logic [1023:0]    hub_ret_data;

  cf_hub_ingress u_hub_ingress (
    .clk_core          (clk_core),
    .rst_n             (ingress_rst_n_q),
    .ready_rst_n       (core_sync_n),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_data      (fab_req_data),
    .fab_req_last      (fab_req_last),
    .sp_req_valid      (sp_req_valid),
    .sp_req_kind       (sp_req_kind),
    .sp_req_tag        (sp_req_tag),
    .sp_req_addr       (sp_req_addr),
    .sp_req_len        (sp_req_len),
    .sp_wd_valid       (sp_wd_valid),
    .sp_wd_data        (sp_wd_data),
    .sp_wd_chan        (sp_wd_chan),
    .sp_wd_index       (sp_wd_index),
    .sp_wd_tag         (sp_wd_tag),
    .credit_valid      (hub_credit),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_expected    (alloc_expected),
    .alloc_pending     (alloc_pending),
    .alloc_status      (alloc_status),
    .alloc_opcode      (alloc_opcode),
    .alloc_rtag        (alloc_rtag),
    .alloc_len         (alloc_len),
    .alloc_addr        (alloc_addr),
    .verdict_valid     (verdict_valid),
    .verdict_tag       (verdict_tag),
    .verdict_ok        (verdict_ok),
    .verdict_status    (verdict_status),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .key_write_valid   (key_write_valid),
    .key_write_index   (key_write_index),
    .key_write_data    (key_write_data),
    .valid_write_valid (valid_write_valid),
    .valid_write_data  (valid_write_data),
    .key_valid         (key_valid),
    .error_ecrc_count  (error_ecrc_count),
    .error_key_count   (error_key_count),
    .tags_in_use       (tags_in_use)
  );

  // ==========================================================================
  // Hub, response side
  // ==========================================================================

  logic             rd_valid;
  logic [TAG_W-1:0] rd_tag;
  logic [4:0]       rd_addr;
  logic [3:0]       rd_len;
  logic             rp_valid;
  logic [2:0]       rp_chan;
  logic [7:0]       rp_ptr;
  logic [1:0]       rp_count;
  logic [6:0]       held_count;
  logic             replay_active;

  cf_hub_egress u_hub_egress (
    .clk_core         (clk_core),
    .rst_n            (egress_rst_n_q),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_expected   (alloc_expected),
    .alloc_pending    (alloc_pending),
    .alloc_status     (alloc_status),
    .alloc_opcode     (alloc_opcode),
    .alloc_rtag       (alloc_rtag),
    .alloc_len        (alloc_len),
    .alloc_addr       (alloc_addr),
    .verdict_valid    (verdict_valid),
    .verdict_tag      (verdict_tag),
    .verdict_ok       (verdict_ok),
    .verdict_status   (verdict_status),
    .done_valid       (hub_done_valid),
    .done_tag         (hub_done_tag),
    .done_error       (hub_done_error),
    .ret_valid        (hub_ret_valid),
    .ret_data         (hub_ret_data),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_addr          (rd_addr),
    .rd_len           (rd_len),
    .rp_valid         (rp_valid),
    .rp_chan          (rp_chan),
    .rp_ptr           (rp_ptr),
    .rp_count         (rp_count),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_data     (fab_rsp_data),
    .fab_rsp_last     (fab_rsp_last),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_seq      (fab_ack_seq),
    .fab_replay_valid (fab_replay_valid),
    .held_count       (held_count),
    .replay_active    (replay_active)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic        ring_req_valid;
  logic        ring_req_write;
  logic [6:0]  ring_req_addr;
  logic [31:0] ring_req_data;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_data;
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [31:0] access_data;
  logic        access_done_valid;
  logic [31:0] access_done_data;

  cf_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_n          (ring_sync_n),
    .core_rst_n     (core_in_ring_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_data       (ring_req_data),
    .rsp_valid      (ring_rsp_valid),
    .rsp_data       (ring_rsp_data)
  );

  cf_ring_cdc u_ring_cdc (
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_sync_n),
    .core_rst_ring_n (core_in_ring_q),
    .clk_core        (clk_core),
    .core_rst_n      (core_sync_n),
    .ring_rst_core_n (ring_in_core_q),
    .req_valid       (ring_req_valid),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_data        (ring_req_data),
    .rsp_valid       (ring_rsp_valid),
    .rsp_data        (ring_rsp_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_data     (access_data),
    .done_valid      (access_done_valid),
    .done_data       (access_done_data)
  );

  cf_regs u_regs (
    .clk_core          (clk_core),
    .rst_n             (regs_rst_n_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_data       (access_data),
    .done_valid        (access_done_valid),
    .done_data         (access_done_data),
    .key_write_valid   (key_write_valid),
    .key_write_index   (key_write_index),
    .key_write_data    (key_write_data),
    .valid_write_valid (valid_write_valid),
    .valid_write_data  (valid_write_data),
    .key_valid         (key_valid),
    .tags_in_use       (tags_in_use),
    .held_count        (held_count),
    .replay_active     (replay_active),
    .error_ecrc_count  (error_ecrc_count),
    .error_key_count   (error_key_count)
  );

  // ==========================================================================
  // Spine stages
  // ==========================================================================

  logic             sp_rd_valid;
  logic [TAG_W-1:0] sp_rd_tag;
  logic [4:0]       sp_rd_addr;
  logic [3:0]       sp_rd_len;
  logic             sp_rp_valid;
  logic [2:0]       sp_rp_chan;
  logic [7:0]       sp_rp_ptr;
  logic [1:0]       sp_rp_count;

  // Request and write-data broadcast, one stage per half of the spine
  logic             west_req_valid;
  logic [1:0]       west_req_kind;
  logic [TAG_W-1:0] west_req_tag;
  logic [35:0]      west_req_addr;
  logic [3:0]       west_req_len;
  logic [1:0]       west_wd_valid;
  logic [255:0]     west_wd_data;
  logic [5:0]       west_wd_chan;
  logic [3:0]       west_wd_index;
  logic [TAG_W-1:0] west_wd_tag;
  logic             east_req_valid;
  logic [1:0]       east_req_kind;
  logic [TAG_W-1:0] east_req_tag;
  logic [35:0]      east_req_addr;
  logic [3:0]       east_req_len;
  logic [1:0]       east_wd_valid;
  logic [255:0]     east_wd_data;
  logic [5:0]       east_wd_chan;
  logic [3:0]       east_wd_index;
  logic [TAG_W-1:0] east_wd_tag;

  cf_spine_stage #(
    .WIDTH (323)
  ) u_request_stage_west (
    .clk (clk_core),
    .d   ({sp_req_valid, sp_req_kind, sp_req_tag, sp_req_addr, sp_req_len,
           sp_wd_valid, sp_wd_data, sp_wd_chan, sp_wd_index, sp_wd_tag}),
    .q   ({west_req_valid, west_req_kind, west_req_tag, west_req_addr, west_req_len,
           west_wd_valid, west_wd_data, west_wd_chan, west_wd_index, west_wd_tag})
  );

  cf_spine_stage #(
    .WIDTH (323)
  ) u_request_stage_east (
    .clk (clk_core),
    .d   ({sp_req_valid, sp_req_kind, sp_req_tag, sp_req_addr, sp_req_len,
           sp_wd_valid, sp_wd_data, sp_wd_chan, sp_wd_index, sp_wd_tag}),
    .q   ({east_req_valid, east_req_kind, east_req_tag, east_req_addr, east_req_len,
           east_wd_valid, east_wd_data, east_wd_chan, east_wd_index, east_wd_tag})
  );

  // Readout and replay broadcast
  cf_spine_stage #(
    .WIDTH (30)
  ) u_readout_stage (
    .clk (clk_core),
    .d   ({rd_valid, rd_tag, rd_addr, rd_len, rp_valid, rp_chan, rp_ptr, rp_count}),
    .q   ({sp_rd_valid, sp_rd_tag, sp_rd_addr, sp_rd_len, sp_rp_valid, sp_rp_chan, sp_rp_ptr, sp_rp_count})
  );

  // Slice outputs
  logic [7:0]       slice_credit;
  logic [7:0]       slice_done_valid;
  logic [TAG_W-1:0] slice_done_tag  [8];
  logic [7:0]       slice_done_error;
  logic [7:0]       slice_ret_valid;
  logic [127:0]     slice_ret_data  [8];

  // Hub input registers, one group per slice
  for (genvar k = 0; k < 8; k++) begin : gen_return
    cf_spine_stage #(
      .WIDTH (138)
    ) u_return_stage (
      .clk (clk_core),
      .d   ({slice_credit[k], slice_done_valid[k], slice_done_tag[k], slice_done_error[k],
             slice_ret_valid[k], slice_ret_data[k]}),
      .q   ({hub_credit[k], hub_done_valid[k], hub_done_tag[6*k+5:6*k], hub_done_error[k],
             hub_ret_valid[k], hub_ret_data[128*k+127:128*k]})
    );
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  crowfoot_slice u_slice0 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[0]),
    .slice_id       (3'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .mc_cmd_valid   (mc0_cmd_valid),
    .mc_cmd_ready   (mc0_cmd_ready),
    .mc_cmd_write   (mc0_cmd_write),
    .mc_cmd_addr    (mc0_cmd_addr),
    .mc_cmd_len     (mc0_cmd_len),
    .mc_cmd_tag     (mc0_cmd_tag),
    .mc_wdata_valid (mc0_wdata_valid),
    .mc_wdata_ready (mc0_wdata_ready),
    .mc_wdata       (mc0_wdata),
    .mc_rdata_valid (mc0_rdata_valid),
    .mc_rdata       (mc0_rdata),
    .mc_rdata_tag   (mc0_rdata_tag),
    .mc_rdata_error (mc0_rdata_error),
    .sp_req_valid   (west_req_valid),
    .sp_req_kind    (west_req_kind),
    .sp_req_tag     (west_req_tag),
    .sp_req_addr    (west_req_addr),
    .sp_req_len     (west_req_len),
    .sp_wd_valid    (west_wd_valid),
    .sp_wd_data     (west_wd_data),
    .sp_wd_chan     (west_wd_chan),
    .sp_wd_index    (west_wd_index),
    .sp_wd_tag      (west_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[0]),
    .sp_done_valid  (slice_done_valid[0]),
    .sp_done_tag    (slice_done_tag[0]),
    .sp_done_error  (slice_done_error[0]),
    .sp_ret_valid   (slice_ret_valid[0]),
    .sp_ret_data    (slice_ret_data[0])
  );

  crowfoot_slice u_slice1 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[1]),
    .slice_id       (3'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .mc_cmd_valid   (mc1_cmd_valid),
    .mc_cmd_ready   (mc1_cmd_ready),
    .mc_cmd_write   (mc1_cmd_write),
    .mc_cmd_addr    (mc1_cmd_addr),
    .mc_cmd_len     (mc1_cmd_len),
    .mc_cmd_tag     (mc1_cmd_tag),
    .mc_wdata_valid (mc1_wdata_valid),
    .mc_wdata_ready (mc1_wdata_ready),
    .mc_wdata       (mc1_wdata),
    .mc_rdata_valid (mc1_rdata_valid),
    .mc_rdata       (mc1_rdata),
    .mc_rdata_tag   (mc1_rdata_tag),
    .mc_rdata_error (mc1_rdata_error),
    .sp_req_valid   (west_req_valid),
    .sp_req_kind    (west_req_kind),
    .sp_req_tag     (west_req_tag),
    .sp_req_addr    (west_req_addr),
    .sp_req_len     (west_req_len),
    .sp_wd_valid    (west_wd_valid),
    .sp_wd_data     (west_wd_data),
    .sp_wd_chan     (west_wd_chan),
    .sp_wd_index    (west_wd_index),
    .sp_wd_tag      (west_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[1]),
    .sp_done_valid  (slice_done_valid[1]),
    .sp_done_tag    (slice_done_tag[1]),
    .sp_done_error  (slice_done_error[1]),
    .sp_ret_valid   (slice_ret_valid[1]),
    .sp_ret_data    (slice_ret_data[1])
  );

  crowfoot_slice u_slice2 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[2]),
    .slice_id       (3'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .mc_cmd_valid   (mc2_cmd_valid),
    .mc_cmd_ready   (mc2_cmd_ready),
    .mc_cmd_write   (mc2_cmd_write),
    .mc_cmd_addr    (mc2_cmd_addr),
    .mc_cmd_len     (mc2_cmd_len),
    .mc_cmd_tag     (mc2_cmd_tag),
    .mc_wdata_valid (mc2_wdata_valid),
    .mc_wdata_ready (mc2_wdata_ready),
    .mc_wdata       (mc2_wdata),
    .mc_rdata_valid (mc2_rdata_valid),
    .mc_rdata       (mc2_rdata),
    .mc_rdata_tag   (mc2_rdata_tag),
    .mc_rdata_error (mc2_rdata_error),
    .sp_req_valid   (east_req_valid),
    .sp_req_kind    (east_req_kind),
    .sp_req_tag     (east_req_tag),
    .sp_req_addr    (east_req_addr),
    .sp_req_len     (east_req_len),
    .sp_wd_valid    (east_wd_valid),
    .sp_wd_data     (east_wd_data),
    .sp_wd_chan     (east_wd_chan),
    .sp_wd_index    (east_wd_index),
    .sp_wd_tag      (east_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[2]),
    .sp_done_valid  (slice_done_valid[2]),
    .sp_done_tag    (slice_done_tag[2]),
    .sp_done_error  (slice_done_error[2]),
    .sp_ret_valid   (slice_ret_valid[2]),
    .sp_ret_data    (slice_ret_data[2])
  );

  crowfoot_slice u_slice3 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[3]),
    .slice_id       (3'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .mc_cmd_valid   (mc3_cmd_valid),
    .mc_cmd_ready   (mc3_cmd_ready),
    .mc_cmd_write   (mc3_cmd_write),
    .mc_cmd_addr    (mc3_cmd_addr),
    .mc_cmd_len     (mc3_cmd_len),
    .mc_cmd_tag     (mc3_cmd_tag),
    .mc_wdata_valid (mc3_wdata_valid),
    .mc_wdata_ready (mc3_wdata_ready),
    .mc_wdata       (mc3_wdata),
    .mc_rdata_valid (mc3_rdata_valid),
    .mc_rdata       (mc3_rdata),
    .mc_rdata_tag   (mc3_rdata_tag),
    .mc_rdata_error (mc3_rdata_error),
    .sp_req_valid   (east_req_valid),
    .sp_req_kind    (east_req_kind),
    .sp_req_tag     (east_req_tag),
    .sp_req_addr    (east_req_addr),
    .sp_req_len     (east_req_len),
    .sp_wd_valid    (east_wd_valid),
    .sp_wd_data     (east_wd_data),
    .sp_wd_chan     (east_wd_chan),
    .sp_wd_index    (east_wd_index),
    .sp_wd_tag      (east_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[3]),
    .sp_done_valid  (slice_done_valid[3]),
    .sp_done_tag    (slice_done_tag[3]),
    .sp_done_error  (slice_done_error[3]),
    .sp_ret_valid   (slice_ret_valid[3]),
    .sp_ret_data    (slice_ret_data[3])
  );

  crowfoot_slice u_slice4 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[4]),
    .slice_id       (3'd4),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .mc_cmd_valid   (mc4_cmd_valid),
    .mc_cmd_ready   (mc4_cmd_ready),
    .mc_cmd_write   (mc4_cmd_write),
    .mc_cmd_addr    (mc4_cmd_addr),
    .mc_cmd_len     (mc4_cmd_len),
    .mc_cmd_tag     (mc4_cmd_tag),
    .mc_wdata_valid (mc4_wdata_valid),
    .mc_wdata_ready (mc4_wdata_ready),
    .mc_wdata       (mc4_wdata),
    .mc_rdata_valid (mc4_rdata_valid),
    .mc_rdata       (mc4_rdata),
    .mc_rdata_tag   (mc4_rdata_tag),
    .mc_rdata_error (mc4_rdata_error),
    .sp_req_valid   (west_req_valid),
    .sp_req_kind    (west_req_kind),
    .sp_req_tag     (west_req_tag),
    .sp_req_addr    (west_req_addr),
    .sp_req_len     (west_req_len),
    .sp_wd_valid    (west_wd_valid),
    .sp_wd_data     (west_wd_data),
    .sp_wd_chan     (west_wd_chan),
    .sp_wd_index    (west_wd_index),
    .sp_wd_tag      (west_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[4]),
    .sp_done_valid  (slice_done_valid[4]),
    .sp_done_tag    (slice_done_tag[4]),
    .sp_done_error  (slice_done_error[4]),
    .sp_ret_valid   (slice_ret_valid[4]),
    .sp_ret_data    (slice_ret_data[4])
  );

  crowfoot_slice u_slice5 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[5]),
    .slice_id       (3'd5),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .mc_cmd_valid   (mc5_cmd_valid),
    .mc_cmd_ready   (mc5_cmd_ready),
    .mc_cmd_write   (mc5_cmd_write),
    .mc_cmd_addr    (mc5_cmd_addr),
    .mc_cmd_len     (mc5_cmd_len),
    .mc_cmd_tag     (mc5_cmd_tag),
    .mc_wdata_valid (mc5_wdata_valid),
    .mc_wdata_ready (mc5_wdata_ready),
    .mc_wdata       (mc5_wdata),
    .mc_rdata_valid (mc5_rdata_valid),
    .mc_rdata       (mc5_rdata),
    .mc_rdata_tag   (mc5_rdata_tag),
    .mc_rdata_error (mc5_rdata_error),
    .sp_req_valid   (west_req_valid),
    .sp_req_kind    (west_req_kind),
    .sp_req_tag     (west_req_tag),
    .sp_req_addr    (west_req_addr),
    .sp_req_len     (west_req_len),
    .sp_wd_valid    (west_wd_valid),
    .sp_wd_data     (west_wd_data),
    .sp_wd_chan     (west_wd_chan),
    .sp_wd_index    (west_wd_index),
    .sp_wd_tag      (west_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[5]),
    .sp_done_valid  (slice_done_valid[5]),
    .sp_done_tag    (slice_done_tag[5]),
    .sp_done_error  (slice_done_error[5]),
    .sp_ret_valid   (slice_ret_valid[5]),
    .sp_ret_data    (slice_ret_data[5])
  );

  crowfoot_slice u_slice6 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[6]),
    .slice_id       (3'd6),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .mc_cmd_valid   (mc6_cmd_valid),
    .mc_cmd_ready   (mc6_cmd_ready),
    .mc_cmd_write   (mc6_cmd_write),
    .mc_cmd_addr    (mc6_cmd_addr),
    .mc_cmd_len     (mc6_cmd_len),
    .mc_cmd_tag     (mc6_cmd_tag),
    .mc_wdata_valid (mc6_wdata_valid),
    .mc_wdata_ready (mc6_wdata_ready),
    .mc_wdata       (mc6_wdata),
    .mc_rdata_valid (mc6_rdata_valid),
    .mc_rdata       (mc6_rdata),
    .mc_rdata_tag   (mc6_rdata_tag),
    .mc_rdata_error (mc6_rdata_error),
    .sp_req_valid   (east_req_valid),
    .sp_req_kind    (east_req_kind),
    .sp_req_tag     (east_req_tag),
    .sp_req_addr    (east_req_addr),
    .sp_req_len     (east_req_len),
    .sp_wd_valid    (east_wd_valid),
    .sp_wd_data     (east_wd_data),
    .sp_wd_chan     (east_wd_chan),
    .sp_wd_index    (east_wd_index),
    .sp_wd_tag      (east_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[6]),
    .sp_done_valid  (slice_done_valid[6]),
    .sp_done_tag    (slice_done_tag[6]),
    .sp_done_error  (slice_done_error[6]),
    .sp_ret_valid   (slice_ret_valid[6]),
    .sp_ret_data    (slice_ret_data[6])
  );

  crowfoot_slice u_slice7 (
    .clk_core       (clk_core),
    .sp_rst_n       (slice_rst_n_q[7]),
    .slice_id       (3'd7),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .mc_cmd_valid   (mc7_cmd_valid),
    .mc_cmd_ready   (mc7_cmd_ready),
    .mc_cmd_write   (mc7_cmd_write),
    .mc_cmd_addr    (mc7_cmd_addr),
    .mc_cmd_len     (mc7_cmd_len),
    .mc_cmd_tag     (mc7_cmd_tag),
    .mc_wdata_valid (mc7_wdata_valid),
    .mc_wdata_ready (mc7_wdata_ready),
    .mc_wdata       (mc7_wdata),
    .mc_rdata_valid (mc7_rdata_valid),
    .mc_rdata       (mc7_rdata),
    .mc_rdata_tag   (mc7_rdata_tag),
    .mc_rdata_error (mc7_rdata_error),
    .sp_req_valid   (east_req_valid),
    .sp_req_kind    (east_req_kind),
    .sp_req_tag     (east_req_tag),
    .sp_req_addr    (east_req_addr),
    .sp_req_len     (east_req_len),
    .sp_wd_valid    (east_wd_valid),
    .sp_wd_data     (east_wd_data),
    .sp_wd_chan     (east_wd_chan),
    .sp_wd_index    (east_wd_index),
    .sp_wd_tag      (east_wd_tag),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_tag      (sp_rd_tag),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_len      (sp_rd_len),
    .sp_rp_valid    (sp_rp_valid),
    .sp_rp_chan     (sp_rp_chan),
    .sp_rp_ptr      (sp_rp_ptr),
    .sp_rp_count    (sp_rp_count),
    .sp_wd_credit   (slice_credit[7]),
    .sp_done_valid  (slice_done_valid[7]),
    .sp_done_tag    (slice_done_tag[7]),
    .sp_done_error  (slice_done_error[7]),
    .sp_ret_valid   (slice_ret_valid[7]),
    .sp_ret_data    (slice_ret_data[7])
  );

  // Top chains are stitched at insertion
  assign scan_out[20:16] = 5'd0;

endmodule
