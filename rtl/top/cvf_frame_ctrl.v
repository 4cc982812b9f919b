// Frame and commit control

module cvf_frame_ctrl (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         commit_req,
  input  wire         cur_accept,
  input  wire         pos_last_of_frame,
  input  wire         band_valid,
  input  wire [4:0]   shadow_stripes_m1,
  input  wire [11:0]  shadow_rows_m1,
  input  wire         shadow_hist_en,
  input  wire [191:0] shadow_rot,
  input  wire [31:0]  shadow_trans,
  input  wire [255:0] shadow_shift,
  input  wire [319:0] shadow_gate,
  output reg          commit_ack,
  output reg          commit_busy,
  output reg  [15:0]  commit_frame_number,
  output reg  [4:0]   stripes_m1,
  output reg  [11:0]  rows_m1,
  output reg          hist_en,
  output reg  [191:0] rot,
  output reg  [31:0]  trans,
  output reg  [255:0] shift,
  output reg          frame_start,
  output reg          frame_active,
  output wire         gt_we_next,
  output wire [5:0]   gt_addr_next,
  output wire [4:0]   gt_data_next
);

  // Synchronize the commit request
  wire req_seen;

  cvf_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (req_seen)
  );

  // Count cycles since the last accepted pixel. band_valid follows the
  // acceptance by one edge, so the count restarts one edge late: drained is
  // low while band_valid is high, so that the frame's last pixel, accepted
  // after a pause, is still counted as in the pipeline.
  reg  [3:0] drain_count;
  wire       drained = (drain_count == 4'd15) & ~band_valid;

  always @(posedge clk) begin
    if (rst) begin
      drain_count <= 4'd15;
    end else if (band_valid) begin
      drain_count <= 4'd0;
    end else if (~drained) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // Take a commit between frames. A request must be seen low once after a
  // fusion reset, so that a request left over from before the reset, which
  // the ring node is about to cancel, is never taken.
  reg  armed;
  reg  [5:0] gate_index;
  wire last_entry = gate_index == 6'd63;
  wire take = armed & req_seen & ~commit_ack & ~commit_busy & ~frame_active & drained;
  wire frame_end = cur_accept & pos_last_of_frame;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (~req_seen) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  // Sequence the apply. A request that falls during the apply was withdrawn
  // by a ring reset: its commit is applied in full but not acknowledged, so
  // that its acknowledge never answers a later request.
  reg [15:0] next_frame;
  reg        withdrawn;

  always @(posedge clk) begin
    if (rst) begin
      commit_busy  <= 1'b0;
      commit_ack   <= 1'b0;
      frame_start  <= 1'b0;
      frame_active <= 1'b0;
      gate_index   <= 6'd0;
      next_frame   <= 16'd0;
      withdrawn    <= 1'b0;
    end else begin
      frame_start <= take;
      if (take) begin
        commit_busy <= 1'b1;
        gate_index  <= 6'd0;
        next_frame  <= next_frame + 16'd1;
        withdrawn   <= 1'b0;
      end else if (commit_busy) begin
        gate_index <= gate_index + 6'd1;
        if (~req_seen) begin
          withdrawn <= 1'b1;
        end
        if (last_entry) begin
          commit_busy  <= 1'b0;
          commit_ack   <= req_seen & ~withdrawn;
          frame_active <= 1'b1;
        end
      end
      if (commit_ack & ~req_seen) begin
        commit_ack <= 1'b0;
      end
      if (frame_end) begin
        frame_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      commit_frame_number <= next_frame;
    end
  end

  // Copy the shadows into the active registers
  wire active_clk;

  cvf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always @(posedge active_clk) begin
    stripes_m1 <= shadow_stripes_m1;
    rows_m1    <= shadow_rows_m1;
    rot        <= shadow_rot;
    trans      <= shadow_trans;
    shift      <= shadow_shift;
  end

  always @(posedge clk) begin
    if (rst) begin
      hist_en <= 1'b0;
    end else if (take) begin
      hist_en <= shadow_hist_en;
    end
  end

  // Stream the gate table to the slices
  assign gt_we_next   = commit_busy;
  assign gt_addr_next = gate_index;
  assign gt_data_next = shadow_gate[5*gate_index +: 5];

endmodule
