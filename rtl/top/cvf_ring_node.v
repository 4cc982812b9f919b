// Register ring node

module cvf_ring_node (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         ring_in_valid,
  input  wire         ring_in_write,
  input  wire         ring_in_resp,
  input  wire         ring_in_err,
  input  wire [3:0]   ring_in_node,
  input  wire [7:0]   ring_in_addr,
  input  wire [31:0]  ring_in_data,
  output reg          ring_out_valid,
  output reg          ring_out_write,
  output reg          ring_out_resp,
  output reg          ring_out_err,
  output reg  [3:0]   ring_out_node,
  output reg  [7:0]   ring_out_addr,
  output reg  [31:0]  ring_out_data,
  input  wire         pll_lock,
  input  wire         fuse_reset,
  input  wire         commit_ack,
  input  wire         commit_busy,
  input  wire [15:0]  commit_frame_number,
  output reg          commit_req,
  output reg          fuse_hold,
  output reg  [6:0]   pll_fb_div,
  output reg  [1:0]   pll_post_div,
  output reg  [4:0]   shadow_stripes_m1,
  output reg  [11:0]  shadow_rows_m1,
  output reg          shadow_hist_en,
  output wire [191:0] shadow_rot,
  output reg  [31:0]  shadow_trans,
  output wire [255:0] shadow_shift,
  output wire [319:0] shadow_gate
);

  localparam [3:0]  NODE_NUMBER = 4'hC;
  localparam [31:0] ID_VALUE    = 32'h43564631;

  // Synchronize fusion-side levels
  wire lock_seen;
  wire fuse_reset_seen;
  wire ack_seen;
  wire busy_seen;

  cvf_sync #(
    .WIDTH (4)
  ) u_fuse_sync (
    .clk (clk),
    .d   ({pll_lock, fuse_reset, commit_ack, commit_busy}),
    .q   ({lock_seen, fuse_reset_seen, ack_seen, busy_seen})
  );

  // Decode the request
  wire hit   = ~rst & ring_in_valid & ~ring_in_resp & (ring_in_node == NODE_NUMBER);
  wire write = hit & ring_in_write;

  wire sel_id     = ring_in_addr == 8'h00;
  wire sel_ctrl   = ring_in_addr == 8'h01;
  wire sel_status = ring_in_addr == 8'h02;
  wire sel_pll    = ring_in_addr == 8'h03;
  wire sel_geom   = ring_in_addr == 8'h04;
  wire sel_hist   = ring_in_addr == 8'h05;
  wire sel_rot    = (ring_in_addr[7:3] == 5'b00001) & (ring_in_addr[2:0] <= 3'd5);
  wire sel_trans  = ring_in_addr == 8'h0E;
  wire sel_shift  = ring_in_addr[7:5] == 3'b001;
  wire sel_gate   = ring_in_addr[7:6] == 2'b01;

  wire sel_shadow = sel_geom | sel_hist | sel_rot | sel_trans | sel_shift | sel_gate;
  wire mapped     = sel_id | sel_ctrl | sel_status | sel_pll | sel_shadow;

  // Fusion reset as the ring domain knows it
  reg  expect_reset;
  reg  pending;
  wire fuse_reset_view = fuse_reset_seen | fuse_hold | ~lock_seen | expect_reset;

  // Refuse writes that must not land
  wire commit_bit   = ring_in_data[0];
  wire shadow_stop  = sel_shadow & (pending | busy_seen);
  wire gate_range   = sel_gate & (ring_in_data[4:0] > 5'd16);
  wire commit_stop  = sel_ctrl & commit_bit & (pending | fuse_reset_view);
  wire pll_stop     = sel_pll & ~fuse_hold;
  wire refused      = sel_id | sel_status | shadow_stop | gate_range | commit_stop | pll_stop;
  wire request_err  = ~mapped | (ring_in_write & refused);
  wire write_ok     = write & mapped & ~refused;

  // Control and PLL registers
  wire commit_write = write_ok & sel_ctrl & commit_bit;
  wire cancel_clear = write_ok & sel_ctrl & ring_in_data[2];
  wire ack_taken    = commit_req & ack_seen;
  wire cancel_event = pending & fuse_reset_view & ~ack_taken;

  always @(posedge clk) begin
    if (rst) begin
      fuse_hold    <= 1'b0;
      pll_fb_div   <= 7'd17;
      pll_post_div <= 2'd0;
    end else begin
      if (write_ok & sel_ctrl) begin
        fuse_hold <= ring_in_data[1];
      end
      if (write_ok & sel_pll) begin
        pll_fb_div   <= ring_in_data[6:0];
        pll_post_div <= ring_in_data[9:8];
      end
    end
  end

  // Wait for the fusion reset to show after the ring asked for it. The
  // synchronized level lags FUSE_HOLD and LOCK, so a commit must not slip in
  // before the fusion domain has gone through its reset. The fusion reset
  // ends a few fusion cycles after its last cause, so its fall can reach
  // this domain at the same edge as LOCK's return: a reset seen while a
  // cause still holds counts as well.
  reg reset_observed;

  always @(posedge clk) begin
    if (rst) begin
      expect_reset   <= 1'b0;
      reset_observed <= 1'b0;
    end else if (fuse_hold | ~lock_seen) begin
      expect_reset   <= 1'b1;
      reset_observed <= reset_observed | fuse_reset_seen;
    end else if (fuse_reset_seen | reset_observed) begin
      expect_reset   <= 1'b0;
      reset_observed <= 1'b0;
    end
  end

  // Run the commit handshake. A new request waits until the previous
  // acknowledge has fallen, which also covers a ring reset in mid-handshake,
  // and until the fusion domain is seen idle at two successive edges, so
  // that a commit which a ring reset orphaned while the fusion domain was
  // applying it is over before the request rises. The second edge covers
  // an acknowledge that the synchronizer passes one edge after the busy
  // level's fall.
  reg        cancelled;
  reg [15:0] commit_frame;
  reg        busy_seen_last;

  always @(posedge clk) begin
    busy_seen_last <= busy_seen;
  end

  always @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      commit_req   <= 1'b0;
      cancelled    <= 1'b0;
      commit_frame <= 16'd0;
    end else begin
      if (ack_taken) begin
        pending      <= 1'b0;
        commit_req   <= 1'b0;
        commit_frame <= commit_frame_number;
      end else if (cancel_event) begin
        pending    <= 1'b0;
        commit_req <= 1'b0;
      end else if (pending & ~commit_req & ~ack_seen & ~busy_seen & ~busy_seen_last) begin
        commit_req <= 1'b1;
      end
      if (commit_write) begin
        pending <= 1'b1;
      end
      if (cancel_event) begin
        cancelled <= 1'b1;
      end else if (cancel_clear) begin
        cancelled <= 1'b0;
      end
    end
  end

  // Store single shadows
  wire geom_clk;
  wire trans_clk;

  cvf_clock_gate u_geom_gate (
    .clk       (clk),
    .enable    (write_ok & sel_geom),
    .scan_en   (scan_en),
    .gated_clk (geom_clk)
  );

  always @(posedge geom_clk) begin
    shadow_stripes_m1 <= ring_in_data[4:0];
    shadow_rows_m1    <= ring_in_data[27:16];
  end

  cvf_clock_gate u_trans_gate (
    .clk       (clk),
    .enable    (write_ok & sel_trans),
    .scan_en   (scan_en),
    .gated_clk (trans_clk)
  );

  always @(posedge trans_clk) begin
    shadow_trans <= ring_in_data;
  end

  always @(posedge clk) begin
    if (write_ok & sel_hist) begin
      shadow_hist_en <= ring_in_data[0];
    end
  end

  // Store rotation terms
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : gen_rot
      wire word_clk;

      cvf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_ok & sel_rot & (ring_in_addr[2:0] == i)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      reg [31:0] word;

      always @(posedge word_clk) begin
        word <= ring_in_data;
      end

      assign shadow_rot[32*i+31:32*i] = word;
    end
  endgenerate

  // Store stripe shifts
  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_shift
      wire word_clk;

      cvf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_ok & sel_shift & (ring_in_addr[4:0] == i)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      reg [7:0] word;

      always @(posedge word_clk) begin
        word <= ring_in_data[7:0];
      end

      assign shadow_shift[8*i+7:8*i] = word;
    end
  endgenerate

  // Store gate table
  generate
    for (i = 0; i < 64; i = i + 1) begin : gen_gate
      wire word_clk;

      cvf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_ok & sel_gate & (ring_in_addr[5:0] == i)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      reg [4:0] word;

      always @(posedge word_clk) begin
        word <= ring_in_data[4:0];
      end

      assign shadow_gate[5*i+4:5*i] = word;
    end
  endgenerate

  // Select read data
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (sel_id) begin
      read_data = ID_VALUE;
    end
    if (sel_ctrl) begin
      read_data = {30'd0, fuse_hold, pending};
    end
    if (sel_status) begin
      read_data = {commit_frame, 12'd0, fuse_reset_view, lock_seen, cancelled, pending};
    end
    if (sel_pll) begin
      read_data = {22'd0, pll_post_div, 1'b0, pll_fb_div};
    end
    if (sel_geom) begin
      read_data = {4'd0, shadow_rows_m1, 11'd0, shadow_stripes_m1};
    end
    if (sel_hist) begin
      read_data = {31'd0, shadow_hist_en};
    end
    if (sel_rot) begin
      read_data = shadow_rot[32*ring_in_addr[2:0] +: 32];
    end
    if (sel_trans) begin
      read_data = shadow_trans;
    end
    if (sel_shift) begin
      read_data = {24'd0, shadow_shift[8*ring_in_addr[4:0] +: 8]};
    end
    if (sel_gate) begin
      read_data = {27'd0, shadow_gate[5*ring_in_addr[5:0] +: 5]};
    end
  end

  // Forward or answer the flit
  always @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node  <= ring_in_node;
    ring_out_addr  <= ring_in_addr;
    if (hit) begin
      ring_out_resp <= 1'b1;
      ring_out_err  <= request_err;
      ring_out_data <= ring_in_write ? ring_in_data : read_data;
    end else begin
      ring_out_resp <= ring_in_resp;
      ring_out_err  <= ring_in_err;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
