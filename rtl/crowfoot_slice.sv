// ============================================================================
// crowfoot_slice.sv    Media channel slice
// ============================================================================

module crowfoot_slice
  import crowfoot_pkg::*;
(
  input  logic               clk_core,
  input  logic               sp_rst_n,
  input  logic [2:0]         slice_id,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out,

  // Media channel
  output logic               mc_cmd_valid,
  input  logic               mc_cmd_ready,
  output logic               mc_cmd_write,
  output logic [35:0]        mc_cmd_addr,
  output logic [1:0]         mc_cmd_len,
  output logic [TAG_W-1:0]   mc_cmd_tag,
  output logic               mc_wdata_valid,
  input  logic               mc_wdata_ready,
  output logic [63:0]        mc_wdata,
  input  logic               mc_rdata_valid,
  input  logic [63:0]        mc_rdata,
  input  logic [TAG_W-1:0]   mc_rdata_tag,
  input  logic               mc_rdata_error,

  // Spine from the hub
  input  logic               sp_req_valid,
  input  logic [1:0]         sp_req_kind,
  input  logic [TAG_W-1:0]   sp_req_tag,
  input  logic [35:0]        sp_req_addr,
  input  logic [3:0]         sp_req_len,
  input  logic [1:0]         sp_wd_valid,
  input  logic [255:0]       sp_wd_data,
  input  logic [5:0]         sp_wd_chan,
  input  logic [3:0]         sp_wd_index,
  input  logic [TAG_W-1:0]   sp_wd_tag,
  input  logic               sp_rd_valid,
  input  logic [TAG_W-1:0]   sp_rd_tag,
  input  logic [4:0]         sp_rd_addr,
  input  logic [3:0]         sp_rd_len,
  input  logic               sp_rp_valid,
  input  logic [2:0]         sp_rp_chan,
  input  logic [7:0]         sp_rp_ptr,
  input  logic [1:0]         sp_rp_count,

  // Spine to the hub
  output logic               sp_wd_credit,
  output logic               sp_done_valid,
  output logic [TAG_W-1:0]   sp_done_tag,
  output logic               sp_done_error,
  output logic               sp_ret_valid,
  output logic [127:0]       sp_ret_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= sp_rst_n;
  end

  // ==========================================================================
  // Channel number
  // ==========================================================================

  // The pins are tied at the top, but they are timed as spine inputs, so the
  // piece arithmetic starts from a register.
  logic [2:0] channel;

  always_ff @(posedge clk_core) begin
    channel <= slice_id;
  end

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ==========================================================================
  // Spine input registers
  // ==========================================================================

  logic               req_valid;
  logic [1:0]         req_kind;
  logic [TAG_W-1:0]   req_tag;
  logic [35:0]        req_addr;
  logic [3:0]         req_len;
  logic [1:0]         wd_valid;
  logic [255:0]       wd_data;
  logic [5:0]         wd_chan;
  logic [3:0]         wd_index;
  logic [TAG_W-1:0]   wd_tag;
  logic               rd_valid;
  logic [TAG_W-1:0]   rd_tag;
  logic [4:0]         rd_addr;
  logic [3:0]         rd_len;
  logic               rp_valid;
  logic [2:0]         rp_chan;
  logic [7:0]         rp_ptr;
  logic [1:0]         rp_count;

  sl_spine_in u_spine_in (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .sp_req_valid (sp_req_valid),
    .sp_req_kind  (sp_req_kind),
    .sp_req_tag   (sp_req_tag),
    .sp_req_addr  (sp_req_addr),
    .sp_req_len   (sp_req_len),
    .sp_wd_valid  (sp_wd_valid),
    .sp_wd_data   (sp_wd_data),
    .sp_wd_chan   (sp_wd_chan),
    .sp_wd_index  (sp_wd_index),
    .sp_wd_tag    (sp_wd_tag),
    .sp_rd_valid  (sp_rd_valid),
    .sp_rd_tag    (sp_rd_tag),
    .sp_rd_addr   (sp_rd_addr),
    .sp_rd_len    (sp_rd_len),
    .sp_rp_valid  (sp_rp_valid),
    .sp_rp_chan   (sp_rp_chan),
    .sp_rp_ptr    (sp_rp_ptr),
    .sp_rp_count  (sp_rp_count),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .req_len      (req_len),
    .wd_valid     (wd_valid),
    .wd_data      (wd_data),
    .wd_chan      (wd_chan),
    .wd_index     (wd_index),
    .wd_tag       (wd_tag),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_addr      (rd_addr),
    .rd_len       (rd_len),
    .rp_valid     (rp_valid),
    .rp_chan      (rp_chan),
    .rp_ptr       (rp_ptr),
    .rp_count     (rp_count)
  );

  // ==========================================================================
  // Requests and media commands
  // ==========================================================================

  logic               context_write;
  logic [TAG_W-1:0]   context_write_tag;
  logic [40:0]        context_write_data;
  logic               context_read;
  logic [TAG_W-1:0]   context_read_tag;
  logic [40:0]        context_read_data;
  logic               completion_fetch;
  logic [TAG_W-1:0]   completion_fetch_tag;

  sl_request u_request (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .slice_id             (channel),
    .req_valid            (req_valid),
    .req_kind             (req_kind),
    .req_tag              (req_tag),
    .req_addr             (req_addr),
    .req_len              (req_len),
    .context_write        (context_write),
    .context_write_tag    (context_write_tag),
    .context_write_data   (context_write_data),
    .completion_fetch     (completion_fetch),
    .completion_fetch_tag (completion_fetch_tag),
    .context_read         (context_read),
    .context_read_tag     (context_read_tag),
    .context_read_data    (context_read_data[40:2]),
    .mc_cmd_valid         (mc_cmd_valid),
    .mc_cmd_ready         (mc_cmd_ready),
    .mc_cmd_write         (mc_cmd_write),
    .mc_cmd_addr          (mc_cmd_addr),
    .mc_cmd_len           (mc_cmd_len),
    .mc_cmd_tag           (mc_cmd_tag)
  );

  // ==========================================================================
  // Write staging and media write data
  // ==========================================================================

  logic               staging_enable;
  logic               staging_write;
  logic [7:0]         staging_address;
  logic [127:0]       staging_write_data;
  logic [127:0]       staging_read_data;
  logic               write_done;
  logic [TAG_W-1:0]   write_done_tag;

  sl_write_stage u_write_stage (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .slice_id           (channel),
    .wd_valid           (wd_valid),
    .wd_data            (wd_data),
    .wd_chan            (wd_chan),
    .wd_index           (wd_index),
    .wd_tag             (wd_tag),
    .sp_wd_credit       (sp_wd_credit),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_cmd_write       (mc_cmd_write),
    .mc_cmd_first       (mc_cmd_addr[1:0]),
    .mc_cmd_len         (mc_cmd_len),
    .mc_cmd_tag         (mc_cmd_tag),
    .staging_enable     (staging_enable),
    .staging_write      (staging_write),
    .staging_address    (staging_address),
    .staging_write_data (staging_write_data),
    .staging_read_data  (staging_read_data),
    .mc_wdata_valid     (mc_wdata_valid),
    .mc_wdata_ready     (mc_wdata_ready),
    .mc_wdata           (mc_wdata),
    .write_done         (write_done),
    .write_done_tag     (write_done_tag)
  );

  // ==========================================================================
  // Media read data and done reports
  // ==========================================================================

  logic               readout_read;
  logic [7:0]         readout_address;
  logic               completion_busy;
  logic               completion_enable;
  logic               completion_write;
  logic [7:0]         completion_address;
  logic [127:0]       completion_write_data;
  logic [127:0]       completion_read_data;

  sl_completion u_completion_unit (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .mc_rdata_valid        (mc_rdata_valid),
    .mc_rdata              (mc_rdata),
    .mc_rdata_tag          (mc_rdata_tag),
    .mc_rdata_error        (mc_rdata_error),
    .context_clear         (context_write),
    .context_clear_tag     (context_write_tag),
    .context_read          (completion_fetch),
    .context_read_tag      (completion_fetch_tag),
    .context_data          (context_read_data[3:0]),
    .readout_read          (readout_read),
    .readout_address       (readout_address),
    .completion_busy       (completion_busy),
    .completion_enable     (completion_enable),
    .completion_write      (completion_write),
    .completion_address    (completion_address),
    .completion_write_data (completion_write_data),
    .write_done            (write_done),
    .write_done_tag        (write_done_tag),
    .sp_done_valid         (sp_done_valid),
    .sp_done_tag           (sp_done_tag),
    .sp_done_error         (sp_done_error)
  );

  // ==========================================================================
  // Readout and replay
  // ==========================================================================

  logic               replay_enable;
  logic               replay_write;
  logic [7:0]         replay_address;
  logic [127:0]       replay_write_data;
  logic [127:0]       replay_read_data;

  sl_readout u_readout (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .slice_id             (channel),
    .rd_valid             (rd_valid),
    .rd_tag               (rd_tag),
    .rd_addr              (rd_addr),
    .rd_len               (rd_len),
    .rp_valid             (rp_valid),
    .rp_chan              (rp_chan),
    .rp_ptr               (rp_ptr),
    .rp_count             (rp_count),
    .completion_busy      (completion_busy),
    .readout_read         (readout_read),
    .readout_address      (readout_address),
    .completion_read_data (completion_read_data),
    .replay_enable        (replay_enable),
    .replay_write         (replay_write),
    .replay_address       (replay_address),
    .replay_write_data    (replay_write_data),
    .replay_read_data     (replay_read_data),
    .sp_ret_valid         (sp_ret_valid),
    .sp_ret_data          (sp_ret_data)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Top bits of the context word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        context_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign context_read_data = context_word[40:0];

  cf_regfile_64x64 u_context (
    .clk           (clk_core),
    .write_enable  (context_write),
    .write_address (context_write_tag),
    .write_data    ({23'd0, context_write_data}),
    .read_enable   (context_read),
    .read_address  (context_read_tag),
    .read_data     (context_word)
  );

  cf_sram_256x128 u_staging (
    .clk        (clk_core),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (staging_write_data),
    .read_data  (staging_read_data)
  );

  cf_sram_256x128 u_completion (
    .clk        (clk_core),
    .enable     (completion_enable),
    .write      (completion_write),
    .address    (completion_address),
    .write_data (completion_write_data),
    .read_data  (completion_read_data)
  );

  cf_sram_256x128 u_replay (
    .clk        (clk_core),
    .enable     (replay_enable),
    .write      (replay_write),
    .address    (replay_address),
    .write_data (replay_write_data),
    .read_data  (replay_read_data)
  );

endmodule
