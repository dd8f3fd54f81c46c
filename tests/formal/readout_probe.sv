// ============================================================================
// readout_probe.sv    Readout unit with its queue state brought out
// ============================================================================

module readout_probe
  import crowfoot_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic [2:0]         slice_id,

  input  logic               rd_valid,
  input  logic [TAG_W-1:0]   rd_tag,
  input  logic [4:0]         rd_addr,
  input  logic [3:0]         rd_len,
  input  logic               rp_valid,
  input  logic [2:0]         rp_chan,
  input  logic [7:0]         rp_ptr,
  input  logic [1:0]         rp_count,

  input  logic               completion_busy,
  output logic               readout_read,
  output logic [7:0]         readout_address,
  input  logic [127:0]       completion_read_data,

  output logic               replay_enable,
  output logic               replay_write,
  output logic [7:0]         replay_address,
  output logic [127:0]       replay_write_data,
  input  logic [127:0]       replay_read_data,

  output logic               sp_ret_valid,
  output logic [127:0]       sp_ret_data,

  output logic [2:0]         queue_head,
  output logic [2:0]         queue_tail,
  output logic [3:0]         queue_count,
  output logic [1:0]         word_offset,
  output logic               fetch_valid,
  output logic [7:0]         entry_replay,
  output logic [15:0]        entry_last
);

  sl_readout u_readout (.*);

  // Hierarchical reads only, the unit itself is unchanged
  assign queue_head  = u_readout.queue_head;
  assign queue_tail  = u_readout.queue_tail;
  assign queue_count = u_readout.queue_count;
  assign word_offset = u_readout.word_offset;
  assign fetch_valid = u_readout.fetch_valid;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry_replay[e]        = u_readout.entry_replay[e];
    assign entry_last[2*e +: 2]   = u_readout.entry_last[e];
  end

endmodule
