// ============================================================================
// write_stage_miter.sv    Write stage against its mutant, same inputs
// ============================================================================

module write_stage_miter (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [1:0]   wd_valid,
  input  logic [255:0] wd_data,
  input  logic [5:0]   wd_chan,
  input  logic [3:0]   wd_index,
  input  logic [5:0]   wd_tag,
  input  logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  input  logic         mc_cmd_write,
  input  logic [1:0]   mc_cmd_first,
  input  logic [1:0]   mc_cmd_len,
  input  logic [5:0]   mc_cmd_tag,
  input  logic [127:0] staging_read_data,
  input  logic         mc_wdata_ready
);

  // Reset rule
  // The slice reset follows the core reset, at least 512 cycles, and the
  // first one starts with the run.
  reg [9:0] reset_cycles = 10'd1;

  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= 10'd0;
    end else if (reset_cycles != 10'd512) begin
      reset_cycles <= reset_cycles + 10'd1;
    end
  end

  always @* begin
    if (reset_cycles != 10'd0 && reset_cycles != 10'd512) begin
      assume (!rst_n);
    end
  end

  // Both copies
  wire         gold_credit, gate_credit;
  wire         gold_staging_enable, gate_staging_enable;
  wire         gold_staging_write, gate_staging_write;
  wire [7:0]   gold_staging_address, gate_staging_address;
  wire [127:0] gold_staging_data, gate_staging_data;
  wire         gold_wdata_valid, gate_wdata_valid;
  wire [63:0]  gold_wdata, gate_wdata;
  wire         gold_done, gate_done;
  wire [5:0]   gold_done_tag, gate_done_tag;

  sl_write_stage gold (
    .clk_core (clk_core), .rst_n (rst_n), .slice_id (slice_id),
    .wd_valid (wd_valid), .wd_data (wd_data), .wd_chan (wd_chan), .wd_index (wd_index), .wd_tag (wd_tag),
    .sp_wd_credit (gold_credit),
    .mc_cmd_valid (mc_cmd_valid), .mc_cmd_ready (mc_cmd_ready), .mc_cmd_write (mc_cmd_write),
    .mc_cmd_first (mc_cmd_first), .mc_cmd_len (mc_cmd_len), .mc_cmd_tag (mc_cmd_tag),
    .staging_enable (gold_staging_enable), .staging_write (gold_staging_write),
    .staging_address (gold_staging_address), .staging_write_data (gold_staging_data),
    .staging_read_data (staging_read_data),
    .mc_wdata_valid (gold_wdata_valid), .mc_wdata_ready (mc_wdata_ready), .mc_wdata (gold_wdata),
    .write_done (gold_done), .write_done_tag (gold_done_tag)
  );

  sl_write_stage_mutant gate (
    .clk_core (clk_core), .rst_n (rst_n), .slice_id (slice_id),
    .wd_valid (wd_valid), .wd_data (wd_data), .wd_chan (wd_chan), .wd_index (wd_index), .wd_tag (wd_tag),
    .sp_wd_credit (gate_credit),
    .mc_cmd_valid (mc_cmd_valid), .mc_cmd_ready (mc_cmd_ready), .mc_cmd_write (mc_cmd_write),
    .mc_cmd_first (mc_cmd_first), .mc_cmd_len (mc_cmd_len), .mc_cmd_tag (mc_cmd_tag),
    .staging_enable (gate_staging_enable), .staging_write (gate_staging_write),
    .staging_address (gate_staging_address), .staging_write_data (gate_staging_data),
    .staging_read_data (staging_read_data),
    .mc_wdata_valid (gate_wdata_valid), .mc_wdata_ready (mc_wdata_ready), .mc_wdata (gate_wdata),
    .write_done (gate_done), .write_done_tag (gate_done_tag)
  );

  // Outputs
  // Flops come up random, so checks start once the first reset has acted.
  // Controls are compared in every cycle, data and addresses while their
  // valid or enable is high.
  reg checking = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @* if (checking) begin
    assert (gold_credit == gate_credit);
    assert (gold_staging_enable == gate_staging_enable);
    assert (gold_wdata_valid == gate_wdata_valid);
    assert (gold_done == gate_done);
    if (gold_staging_enable) begin
      assert (gold_staging_write == gate_staging_write);
      assert (gold_staging_address == gate_staging_address);
      if (gold_staging_write) begin
        assert (gold_staging_data == gate_staging_data);
      end
    end
    if (gold_wdata_valid) begin
      assert (gold_wdata == gate_wdata);
    end
    if (gold_done) begin
      assert (gold_done_tag == gate_done_tag);
    end
  end

endmodule
