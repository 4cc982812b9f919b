// Jundiai-CVF top-level testbench

`timescale 1ns/1ps

module cvf_tb;

    import cvf_tb_pkg::*;

    // Ports of the design
    logic         pll_ref_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [17:0]  scan_in = '0;
    wire  [17:0]  scan_out;
    wire          clk_out_west;
    wire          clk_out_east;

    logic [511:0] cur_data = '0;
    logic [7:0]   cur_disp = '0;
    logic [7:0]   cur_conf = '0;
    logic         cur_sof = 1'b0;
    logic         cur_sol = 1'b0;
    logic         cur_valid = 1'b0;
    wire          cur_ready;

    logic [511:0] hist_data = '0;
    logic         hist_valid = 1'b0;
    wire          hist_ready;

    wire  [511:0] fused_data;
    wire  [7:0]   fused_disp;
    wire  [7:0]   fused_conf;
    wire          fused_sof;
    wire          fused_sol;
    wire          fused_valid;

    logic         ring_in_valid = 1'b0;
    logic         ring_in_write = 1'b0;
    logic         ring_in_resp = 1'b0;
    logic         ring_in_err = 1'b0;
    logic [3:0]   ring_in_node = '0;
    logic [7:0]   ring_in_addr = '0;
    logic [31:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire          ring_out_write;
    wire          ring_out_resp;
    wire          ring_out_err;
    wire  [3:0]   ring_out_node;
    wire  [7:0]   ring_out_addr;
    wire  [31:0]  ring_out_data;

    cvf_top dut (.*);

    // Run options
    string  test_name = "workload";
    string  fault = "none";
    int     seed = 1;
    real    ref_period_ns = 16.0;
    int     errors = 0;
    int     max_errors = 12;
    bit     finished = 1'b0;

    // Loop bounds are variables so that Verilator keeps these loops rolled
    // instead of copying them into every call site.
    int planes = 64;
    int gate_entries = 64;
    int shift_entries = 32;
    int random_words = 16;

    // Random source
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[47:16];
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic logic [511:0] rand512();
        logic [511:0] value;
        for (int i = 0; i < random_words; i++)
            value[32 * i +: 32] = rand32();
        return value;
    endfunction

    // Report and finish
    int cycle = 0;

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("RESULT %s errors %0d at %0.3f us", test_name, errors, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish(0);
    endfunction

    // Compare a measured clock period with the divider setting's. The PLL
    // model's half period is rounded to the simulator's precision.
    function automatic bit period_near(realtime measured, real want);
        return measured > 0.995 * want && measured < 1.005 * want;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR at %0.3f ns cycle %0d: %s", $realtime, cycle, message);
        if (errors >= max_errors)
            finish_run();
    endfunction

    // Clocks from ports
    initial begin
        // A period under 4 ns is the fusion clock's, given when the slice is
        // judged on its own clock; the reference then runs 17 times slower.
        if ($value$plusargs("period_ns=%f", ref_period_ns)) begin
            if (ref_period_ns < 4.0)
                ref_period_ns = ref_period_ns * 17.0;
            $display("pll_ref_clk period %0.3f ns", ref_period_ns);
        end
        forever #(ref_period_ns / 2.0) pll_ref_clk = ~pll_ref_clk;
    end

    initial begin
        #1.3;
        forever #2.5 ring_clk = ~ring_clk;
    end

    bit scan_clock_on = 1'b0;

    initial begin
        forever begin
            wait (scan_clock_on);
            #5.0 scan_clk = 1'b1;
            #5.0 scan_clk = 1'b0;
        end
    end

    // Forwarded fusion clocks
    // The neighbours on the data ports are clocked at each pin's edge plus
    // the lead D, which is zero in RTL. At that instant the testbench takes
    // the outputs as they stood just before it, and it drives the inputs
    // DRIVE_DELAY later. Both pins must edge together, once per cycle.
    localparam realtime DRIVE_DELAY = 0.2;

    int      lead_ps = 0;
    realtime lead_ns = 0.0;
    bit      ticking = 1'b1;
    int      west_edges = 0;
    int      east_edges = 0;
    realtime west_edge_at = -1.0;
    realtime east_edge_at = -1.0;
    realtime west_period = 0.0;
    logic    tb_clk = 1'b0;

    // Keep the value of each output group from before the current time step
    logic [1:0]   west_now = '0;
    logic [1:0]   west_before = '0;
    realtime      west_changed = -1.0;
    logic [530:0] east_now = '0;
    logic [530:0] east_before = '0;
    realtime      east_changed = -1.0;
    logic [1:0]   west_seen = '0;
    logic [530:0] east_seen = '0;
    int           east_seen_edge = 0;

    always @(cur_ready or hist_ready) begin
        if ($realtime != west_changed) begin
            west_before = west_now;
            west_changed = $realtime;
        end
        west_now = {cur_ready, hist_ready};
    end

    always @(fused_valid or fused_sof or fused_sol or fused_conf or fused_disp or fused_data) begin
        if ($realtime != east_changed) begin
            east_before = east_now;
            east_changed = $realtime;
        end
        east_now = {fused_valid, fused_sof, fused_sol, fused_conf, fused_disp, fused_data};
    end

    // Sample the east outputs at the neighbour's edge
    // An output may change only at its pin's edge, as in RTL the port
    // registers are clocked at the same instant.
    always @(posedge clk_out_east) begin
        if (ticking && east_edges > 0 && east_changed > east_edge_at && east_changed < $realtime)
            fail($sformatf("a fused output changed %0.3f ns after the clk_out_east edge", east_changed - east_edge_at));
        east_edge_at = $realtime;
        east_edges++;
        if (lead_ns > 0.0)
            #(lead_ns);
        east_seen = east_changed == $realtime ? east_before : east_now;
        east_seen_edge = east_edges;
    end

    // Sample the west outputs at the neighbour's edge, then drive
    always @(posedge clk_out_west) begin
        if (ticking && west_edges > 0 && west_changed > west_edge_at && west_changed < $realtime)
            fail($sformatf("cur_ready or hist_ready changed %0.3f ns after the clk_out_west edge",
                           west_changed - west_edge_at));
        if (west_edge_at >= 0.0)
            west_period = $realtime - west_edge_at;
        west_edge_at = $realtime;
        west_edges++;
        if (lead_ns > 0.0)
            #(lead_ns);
        west_seen = west_changed == $realtime ? west_before : west_now;
        fork
            begin
                #(DRIVE_DELAY);
                tb_clk = 1'b1;
                #(DRIVE_DELAY);
                tb_clk = 1'b0;
            end
        join_none
    end

    // Frame plan, commits and stream state
    cfg_t plan[$];
    cfg_t committed[$];
    int   epoch = 0;
    int   frames_since_reset = 0;
    int   frame_base = 0;

    int   cur_frame = 0;
    int   cur_index = 0;
    bit   cur_cached = 1'b0;
    pixel_t cur_pixel;
    int   hist_frame = 0;
    int   hist_index = 0;
    int   hist_buf_frame = -1;
    logic [511:0] hist_buf[];
    logic [511:0] fused_frame[];
    logic [511:0] prev_frame[];
    bit   prev_valid = 1'b0;
    int   prev_cols = 0;
    int   prev_rows = 0;

    bit   committer_abort = 1'b0;

    // stimulus policy
    int   cur_gap_pct = 0;
    int   hist_gap_pct = 0;
    int   gap_max = 8;
    int   cur_gap_left = 0;
    int   hist_gap_left = 0;
    bit   cur_hold = 1'b0;
    int   last_pause_frame = -1;
    int   last_pause_left = 0;
    localparam int REFILL_DEPTH = 1024 + 29;
    bit   hist_hold = 1'b0;
    bit   junk_valid = 1'b1;
    int   disp_low = 16;
    int   disp_high = 80;
    bit   drive_cur_junk = 1'b0;
    bit   drive_hist_junk = 1'b0;

    // statistics
    longint accepted_total = 0;
    longint nohist_total = 0;
    int   stripe_first [0:15][0:31];
    int   stripe_last  [0:15][0:31];
    int   stripe_count [0:15][0:31];

    // file vectors
    bit   from_file = 1'b0;
    localparam int FILE_PIXELS = 65536;
    logic [531:0] file_cur [0:FILE_PIXELS-1];
    logic [511:0] file_hist [0:FILE_PIXELS-1];
    logic [531:0] file_expected [0:FILE_PIXELS-1];
    int   file_cur_start [0:15];
    int   file_hist_start [0:15];
    int   file_out_index = 0;
    int   file_expected_count = 0;

    function automatic int frame_pixels(cfg_t cfg);
        return cfg.stripes * 128 * cfg.rows;
    endfunction

    function automatic cfg_t plan_cfg(int frame);
        if (plan.size() == 0)
            return committed[committed.size() - 1];
        return plan[frame < plan.size() ? frame : plan.size() - 1];
    endfunction

    task automatic start_epoch();
        epoch++;
        frame_base = frames_since_reset;
        cur_frame = 0;
        cur_index = 0;
        cur_cached = 1'b0;
        hist_frame = 0;
        hist_index = 0;
        hist_buf_frame = -1;
        committed.delete();
        expected.delete();
        committer_abort = 1'b0;
        refill_restart();
        file_out_index = 0;
        for (int f = 0; f < 16; f++)
            for (int k = 0; k < shift_entries; k++) begin
                stripe_first[f][k] = -1;
                stripe_last[f][k] = -1;
                stripe_count[f][k] = 0;
            end
    endtask

    // Current pixel of frame f, index i
    function automatic pixel_t make_cur_pixel(int frame, int index);
        pixel_t pixel;
        cfg_t cfg;
        int stripe;
        int x;
        int y;
        int col;
        int amplitude;
        int value;
        if (from_file) begin
            if (frame < 16 && file_cur_start[frame] >= 0 && file_cur_start[frame] + index < FILE_PIXELS)
                return pixel_t'(file_cur[file_cur_start[frame] + index][529:0]);
            return pixel_t'(530'({rand512(), rand32()}));
        end
        cfg = plan_cfg(frame);
        stripe = index / (128 * cfg.rows);
        y = (index % (128 * cfg.rows)) / 128;
        x = index % 128;
        col = 128 * stripe + x;
        pixel.sof = index == 0;
        pixel.sol = x == 0;
        pixel.disp = 8'(rand_range(disp_low, disp_high));
        pixel.conf = 8'(rand32());
        case (rand32() % 5)
            0: amplitude = 0;
            1: amplitude = 3;
            2: amplitude = 12;
            3: amplitude = 40;
            default: amplitude = 255;
        endcase
        for (int p = 0; p < planes; p++) begin
            if (prev_valid && col < prev_cols && y < prev_rows)
                value = int'(prev_frame[y * prev_cols + col][8 * p +: 8]);
            else
                value = int'(rand32() % 256);
            value = value + rand_range(-amplitude, amplitude);
            value = value < 0 ? 0 : (value > 255 ? 255 : value);
            pixel.data[8 * p +: 8] = 8'(value);
        end
        return pixel;
    endfunction

    // Build the history stream of frame f once its source frame is complete
    function automatic bit ensure_history(int frame);
        cfg_t cfg;
        int rows;
        int col;
        if (hist_buf_frame == frame)
            return 1'b1;
        if (committed.size() <= frame || !committed[frame].hist_en)
            return 1'b0;
        if (cur_frame < frame)
            return 1'b0;
        cfg = committed[frame];
        rows = cfg.rows;
        hist_buf = new[frame_pixels(cfg)];
        for (int k = 0; k < cfg.stripes; k++)
            for (int r = 0; r < rows; r++)
                for (int w = 0; w < 128; w++) begin
                    col = 128 * k + shift_of(cfg, k) + w;
                    if (from_file)
                        hist_buf[(k * rows + r) * 128 + w] = file_hist[file_hist_start[frame] + (k * rows + r) * 128 + w];
                    else if (prev_valid && col >= 0 && col < prev_cols && r < prev_rows)
                        hist_buf[(k * rows + r) * 128 + w] = prev_frame[r * prev_cols + col];
                    else
                        hist_buf[(k * rows + r) * 128 + w] = rand512();
                end
        hist_buf_frame = frame;
        return 1'b1;
    endfunction

    // Gate table entries that the reference has used
    bit gate_used [0:63];

    function automatic void note_gate_entry(int diff, logic [7:0] conf);
        int magnitude;
        magnitude = diff < 0 ? -diff : diff;
        gate_used[16 * int'(conf[7:6]) + ((magnitude >> 2) > 15 ? 15 : (magnitude >> 2))] = 1'b1;
    endfunction

    function automatic int gate_used_count();
        int count;
        count = 0;
        for (int i = 0; i < gate_entries; i++)
            count += int'(gate_used[i]);
        return count;
    endfunction

    // Reference result of one pixel
    function automatic pixel_t expect_pixel(cfg_t cfg, int stripe, int x, int y, pixel_t pixel, output bit fused_with_history);
        pixel_t result;
        footprint_t fp;
        int col;
        int weight_x [2];
        int weight_y [2];
        int window_col;
        int base;
        logic [511:0] word;
        int sum;
        int hist;
        int tap;
        col = 128 * stripe + x;
        fp = source_position(cfg, col, y, int'(pixel.disp));
        result = pixel;
        fused_with_history = has_history(cfg, stripe, y, fp);
        if (!fused_with_history)
            return result;
        weight_x[0] = (1 << WEIGHT_BITS) - fp.fx;
        weight_x[1] = fp.fx;
        weight_y[0] = (1 << WEIGHT_BITS) - fp.fy;
        weight_y[1] = fp.fy;
        window_col = int'(fp.xi) - 128 * stripe - shift_of(cfg, stripe);
        base = (stripe * cfg.rows + int'(fp.yi)) * 128 + window_col;
        for (int p = 0; p < planes; p++) begin
            sum = 0;
            for (int i = 0; i < 2; i++)
                for (int j = 0; j < 2; j++)
                    if (weight_x[j] != 0 && weight_y[i] != 0) begin
                        word = hist_buf[base + 128 * i + j];
                        tap = int'(word[8 * p +: 8]);
                        sum += tap * weight_x[j] * weight_y[i];
                    end
            hist = (sum + (1 << (2 * WEIGHT_BITS - 1))) >> (2 * WEIGHT_BITS);
            result.data[8 * p +: 8] = blend(cfg, int'(pixel.data[8 * p +: 8]), hist, pixel.conf);
            note_gate_entry(int'(pixel.data[8 * p +: 8]) - hist, pixel.conf);
        end
        return result;
    endfunction

    // Refill model
    // The refill schedule of the specification, run at_edge by at_edge from what
    // crosses the ports. A current pixel accepted at at_edge n is issued at the
    // broadcast at_edge n+6 with its SRAM reads. A history pixel accepted at
    // at_edge n enters the write buffer of its column parity and can commit
    // from at_edge n+2. The model then gives hist_ready after every at_edge.
    typedef struct {
        int       at_edge;
        int       frame;
        int       stripe;
        int       row;
        bit       last_of_stripe;
        bit [7:0] reads;
    } issue_t;

    issue_t refill_issues[$];
    int     refill_pushes[$];
    bit     refill_live = 1'b0;
    bit     refill_open = 1'b0;
    bit     refill_tracking = 1'b0;
    int     refill_frame = -1;
    int     refill_rows = 1;
    int     refill_pixels = 0;
    int     refill_accepted [2];
    int     refill_in_buffer [2];
    int     refill_committed [2];
    int     refill_committed_before [2];
    int     refill_read_stripe = 0;
    int     refill_last_row = -1;
    int     refill_checked = 0;
    longint refill_ready_cycles = 0;

    function automatic int sram_of(int row, int window_col);
        return 4 * ((window_col >> 6) & 1) + 2 * (row & 1) + (window_col & 1);
    endfunction

    function automatic void refill_restart();
        refill_live = 1'b1;
        refill_open = 1'b0;
        refill_tracking = 1'b0;
        refill_frame = -1;
        refill_issues.delete();
        refill_pushes.delete();
    endfunction

    // Issue of an accepted current pixel at the broadcast stage
    function automatic void refill_issue(int at_edge, cfg_t cfg, int frame, int stripe, int offset, bit with_history,
                                         footprint_t fp);
        issue_t issue;
        int base;
        issue.at_edge = at_edge;
        issue.frame = frame;
        issue.stripe = stripe;
        issue.row = offset / 128;
        issue.last_of_stripe = offset == 128 * cfg.rows - 1;
        issue.reads = '0;
        if (with_history) begin
            base = int'(fp.xi) - 128 * stripe - shift_of(cfg, stripe);
            issue.reads[sram_of(int'(fp.yi), base)] = 1'b1;
            if (fp.fx != 0)
                issue.reads[sram_of(int'(fp.yi), base + 1)] = 1'b1;
            if (fp.fy != 0)
                issue.reads[sram_of(int'(fp.yi) + 1, base)] = 1'b1;
            if (fp.fx != 0 && fp.fy != 0)
                issue.reads[sram_of(int'(fp.yi) + 1, base + 1)] = 1'b1;
        end
        refill_issues.push_back(issue);
    endfunction

    // hist_ready as it stood after at_edge E - 1, seen at at_edge E
    function automatic void refill_check(int at_edge, bit seen);
        bit want;
        if (!refill_live)
            return;
        if (!refill_open) begin
            if (seen !== 1'b1)
                return;
            if (!(hist_frame < committed.size() && committed[hist_frame].hist_en && hist_index == 0 &&
                  cur_frame >= hist_frame)) begin
                fail($sformatf("hist_ready rose with no frame with history due (frame %0d, commits %0d)", hist_frame,
                               committed.size()));
                return;
            end

            // The commit is applied once the previous frame's last pixel has
            // left, and hist_ready rises two edges after the apply at the
            // earliest, so the neighbour sees it one edge later still.
            if (frame_end_edge >= 0 && at_edge < frame_end_edge + LEAVE_EDGES + 3)
                fail($sformatf("hist_ready of frame %0d seen %0d edges after the previous frame's last pixel, before that pixel left (%0d)",
                               hist_frame, at_edge - frame_end_edge, LEAVE_EDGES + 3));
            else if (frame_end_edge >= 0)
                $display("hist_ready of frame %0d first seen %0d edges after the previous frame's last pixel", hist_frame,
                         at_edge - frame_end_edge);

            // The frame has started: empty buffers, no pixel issued
            refill_open = 1'b1;
            refill_tracking = 1'b1;
            refill_frame = hist_frame;
            refill_rows = committed[hist_frame].rows;
            refill_pixels = frame_pixels(committed[hist_frame]);
            refill_read_stripe = 0;
            refill_last_row = -1;
            refill_pushes.delete();
            for (int p = 0; p < 2; p++) begin
                refill_accepted[p] = 0;
                refill_in_buffer[p] = 0;
                refill_committed[p] = 0;
                refill_committed_before[p] = 0;
            end
            return;
        end
        want = refill_accepted[0] - refill_committed_before[0] <= 14 &&
               refill_accepted[1] - refill_committed_before[1] <= 14;
        refill_checked++;
        if (want)
            refill_ready_cycles++;
        if (fault == "hist_ready" && at_edge % 97 == 0)
            seen = ~seen;
        if (seen !== want)
            fail($sformatf("hist_ready %0b, the refill schedule gives %0b (frame %0d, taken %0d + %0d, committed %0d + %0d)",
                           seen, want, refill_frame, refill_accepted[0], refill_accepted[1],
                           refill_committed_before[0], refill_committed_before[1]));
    endfunction

    // History pixel accepted at at_edge E
    function automatic void refill_accept(int at_edge, int index, cfg_t cfg);
        if (!refill_live || !refill_open)
            return;
        refill_accepted[index % 2]++;
        refill_pushes.push_back(2 * at_edge + index % 2);
        if (index == frame_pixels(cfg) - 1)
            refill_open = 1'b0;
    endfunction

    // Commits and the issue at at_edge E
    function automatic void refill_edge(int at_edge);
        issue_t issue;
        bit issued;
        int head;
        int stripe_pixels;
        int row;
        int window_col;
        issued = 1'b0;
        while (refill_issues.size() > 0 && refill_issues[0].at_edge < at_edge)
            void'(refill_issues.pop_front());
        if (refill_issues.size() > 0 && refill_issues[0].at_edge == at_edge) begin
            issue = refill_issues.pop_front();
            issued = issue.frame == refill_frame;
        end
        if (!refill_live || !refill_tracking)
            return;

        // Entries pushed at an at_edge before this one
        while (refill_pushes.size() > 0 && refill_pushes[0] / 2 <= at_edge - 2) begin
            refill_in_buffer[refill_pushes[0] % 2]++;
            void'(refill_pushes.pop_front());
        end

        // Commit the head of each buffer
        stripe_pixels = 128 * refill_rows;
        for (int p = 0; p < 2; p++) begin
            refill_committed_before[p] = refill_committed[p];
            if (refill_in_buffer[p] > refill_committed[p]) begin
                head = 2 * refill_committed[p] + p;
                row = (head % stripe_pixels) / 128;
                window_col = head % 128;
                if (head / stripe_pixels == refill_read_stripe && row <= refill_last_row + 8 &&
                    !(issued && issue.reads[sram_of(row, window_col)]))
                    refill_committed[p]++;
            end
        end

        // The issued pixel moves the write limit
        if (issued) begin
            if (issue.last_of_stripe) begin
                refill_read_stripe++;
                refill_last_row = -1;
            end else begin
                refill_last_row = issue.row;
            end
        end
    endfunction

    // Scoreboard
    typedef struct {
        int     tick;
        pixel_t pixel;
        int     frame;
        int     index;
        string  where;
    } expect_t;

    expect_t expected[$];
    logic [530:0] fused_delayed = '0;
    pixel_t  last_fused;
    bit      hold_check = 1'b0;
    int      hold_settle_until = -1;
    bit      fuzzy_drop = 1'b0;
    int      reset_logic_edge = -1;
    int      release_edge = -1;
    bit      fused_defined = 1'b0;
    bit      first_access_check = 1'b0;
    int      first_access_count = 0;
    int      purge_at = -1;
    int      ready_low_from = 1 << 30;
    int      ready_low_until = -1;
    // After power-on the ready outputs are undefined until the power-on
    // reset reaches them, after edge E + 3 with rst_n low after edge E
    // (interface specification, Resets); transfers at the edges before are
    // not counted.
    int      undefined_until = -1;
    bit      ready_forbidden = 1'b0;
    bit      rst_assert_req = 1'b0;
    bit      rst_release_req = 1'b0;
    int      mismatches_shown = 0;

    // Edge of the previous frame's last acceptance, -1 after a fusion reset.
    // The next commit is applied only once that pixel has left (edge + 16),
    // and it writes 64 gate table entries before the next frame's first
    // pixel.
    localparam int LEAVE_EDGES = 16;
    localparam int APPLY_EDGES = 64;
    int      frame_end_edge = -1;

    function automatic string pixel_diff(pixel_t got, pixel_t want);
        for (int p = 0; p < planes; p++)
            if (got.data[8 * p +: 8] !== want.data[8 * p +: 8])
                return $sformatf("plane %0d got %0d want %0d", p, got.data[8 * p +: 8], want.data[8 * p +: 8]);
        return $sformatf("sideband got %0h want %0h", got[529:512], want[529:512]);
    endfunction

    task automatic accept_current(int tick, bit junk);
        cfg_t cfg;
        pixel_t result;
        bit with_history;
        int stripe_pixels;
        int stripe;
        int offset;
        int need;
        int delivered;
        int frame_cols;
        footprint_t footprint;
        expect_t entry;
        if (junk || committed.size() <= cur_frame) begin
            fail($sformatf("current pixel accepted for frame %0d before its commit (cur_ready must stay low)", cur_frame));
            return;
        end
        cfg = committed[cur_frame];
        stripe_pixels = 128 * cfg.rows;
        stripe = cur_index / stripe_pixels;
        offset = cur_index % stripe_pixels;
        if (cur_index == 0) begin
            fused_frame = new[frame_pixels(cfg)];
            if (frame_end_edge >= 0 && tick < frame_end_edge + LEAVE_EDGES + APPLY_EDGES)
                fail($sformatf("frame %0d pixel 0 accepted %0d edges after the previous frame's last pixel, before it left and the next commit's gate table followed (%0d)",
                               cur_frame, tick - frame_end_edge, LEAVE_EDGES + APPLY_EDGES));
        end

        // Check the refill lead at the port
        if (cfg.hist_en) begin
            need = offset + LEAD < stripe_pixels ? offset + LEAD : stripe_pixels;
            if (hist_frame > cur_frame)
                delivered = stripe_pixels;
            else if (hist_frame == cur_frame)
                delivered = hist_index - stripe * stripe_pixels;
            else
                delivered = 0;
            if (delivered < need)
                fail($sformatf("frame %0d stripe %0d pixel %0d accepted with %0d history pixels taken, %0d needed",
                               cur_frame, stripe, offset, delivered, need));
            void'(ensure_history(cur_frame));
        end

        result = expect_pixel(cfg, stripe, offset % 128, offset / 128, cur_pixel, with_history);
        footprint = source_position(cfg, 128 * stripe + offset % 128, offset / 128, int'(cur_pixel.disp));
        entry.tick = tick;
        entry.pixel = result;
        entry.frame = cur_frame;
        entry.index = cur_index;
        entry.where = $sformatf("epoch %0d stripe %0d row %0d col %0d, %0s, tap x %0d y %0d frac %0d %0d", epoch,
                                stripe, offset / 128, offset % 128, with_history ? "history" : "no history",
                                int'(footprint.xi), int'(footprint.yi), footprint.fx, footprint.fy);
        expected.push_back(entry);
        refill_issue(tick + 6, cfg, cur_frame, stripe, offset, with_history, footprint);
        frame_cols = 128 * cfg.stripes;
        fused_frame[(offset / 128) * frame_cols + 128 * stripe + offset % 128] = result.data;
        accepted_total++;
        if (!with_history)
            nohist_total++;
        if (cur_frame < 16 && stripe < 32) begin
            if (stripe_first[cur_frame][stripe] < 0)
                stripe_first[cur_frame][stripe] = tick;
            stripe_last[cur_frame][stripe] = tick;
            stripe_count[cur_frame][stripe]++;
        end

        // Advance to the next pixel
        cur_cached = 1'b0;
        cur_index++;
        if (cur_index == frame_pixels(cfg)) begin
            prev_frame = fused_frame;
            prev_cols = frame_cols;
            prev_rows = cfg.rows;
            prev_valid = 1'b1;
            $display("frame %0d of epoch %0d: all %0d pixels accepted at cycle %0d", cur_frame, epoch, cur_index, tick);
            frame_end_edge = tick;
            frames_since_reset++;
            cur_frame++;
            cur_index = 0;
        end
    endtask

    task automatic check_fused(int tick, bit fused_seen, pixel_t got);
        pixel_t want;
        // The fused outputs are undefined until the fusion domain has been
        // reset once, which a gate-level run from a random or all-ones
        // state shows, so nothing is checked before the first release.
        if (!fused_defined) begin
            last_fused = got;
            return;
        end
        while (expected.size() > 0 && expected[0].tick + LATENCY < tick) begin
            fail($sformatf("frame %0d pixel %0d accepted at cycle %0d was never output", expected[0].frame,
                           expected[0].index, expected[0].tick));
            void'(expected.pop_front());
        end
        if (fused_seen) begin
            if (expected.size() == 0 || expected[0].tick + LATENCY != tick) begin
                fail($sformatf("fused_valid with no pixel accepted %0d cycles earlier", LATENCY));
            end else begin
                want = expected[0].pixel;
                if (got !== want) begin
                    fail($sformatf("frame %0d pixel %0d accepted at cycle %0d mismatch: %s (%s)",
                                   expected[0].frame, expected[0].index, expected[0].tick, pixel_diff(got, want),
                                   expected[0].where));
                end
                if (from_file) begin
                    if (file_out_index >= file_expected_count)
                        fail("more fused pixels than expected.hex holds");
                    else if (got !== pixel_t'(file_expected[file_out_index][529:0]))
                        fail($sformatf("output %0d differs from expected.hex: %s", file_out_index,
                                       pixel_diff(got, pixel_t'(file_expected[file_out_index][529:0]))));
                    else if (want !== pixel_t'(file_expected[file_out_index][529:0]))
                        fail($sformatf("testbench reference differs from expected.hex at output %0d", file_out_index));
                    file_out_index++;
                end
                void'(expected.pop_front());
            end
            last_fused = got;
            hold_check = 1'b1;
        end else begin
            if (expected.size() > 0 && expected[0].tick + LATENCY == tick) begin
                if (fuzzy_drop) begin
                    $display("reset dropped %0d pixels in flight from frame %0d pixel %0d", expected.size(),
                             expected[0].frame, expected[0].index);
                    expected.delete();
                    hold_settle_until = tick + 1;
                end else begin
                    fail($sformatf("frame %0d pixel %0d accepted at cycle %0d: no fused_valid after %0d cycles",
                                   expected[0].frame, expected[0].index, expected[0].tick, LATENCY));
                    void'(expected.pop_front());
                end
            end
            // A fusion reset may load the east registers with the dropped
            // pixels due at its first two edges, after which they hold.
            if (tick <= hold_settle_until)
                last_fused = got;
            else if (hold_check && got !== last_fused)
                fail($sformatf("fused outputs changed while fused_valid was low (%0s)", pixel_diff(got, last_fused)));
        end
    endtask

    // Pick the values to drive for the next edge
    // The count is passed by reference, because Verilator 5.046 does not
    // copy an inout argument in when the function returns early.
    function automatic bit gap(ref int left, input int pct);
        if (left > 0) begin
            left--;
            return 1'b1;
        end
        if (pct > 0 && int'(rand32() % 100) < pct) begin
            left = rand_range(0, gap_max - 1);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // Offers driven for the coming edge
    bit cur_offered = 1'b0;
    bit cur_offered_junk = 1'b0;
    bit hist_offered = 1'b0;
    bit hist_offered_junk = 1'b0;

    // One cycle of the neighbours, run just after edge E of clk_out_west.
    // The outputs seen are those that the neighbours' registers took at
    // edge E, so they decide the transfers at E. The inputs then driven are
    // those for edge E+1.
    task automatic fusion_tick();
        bit cur_ready_seen;
        bit hist_ready_seen;
        bit cur_offer;
        bit hist_offer;
        bit hist_available;
        bit fused_seen;
        pixel_t fused_pixel;
        cfg_t hist_cfg;
        cycle = west_edges;
        if (east_seen_edge != west_edges)
            fail($sformatf("clk_out_east edge %0d against clk_out_west edge %0d", east_seen_edge, west_edges));
        {cur_ready_seen, hist_ready_seen} = west_seen;
        {fused_seen, fused_pixel} = east_seen;

        // Corrupt the observed outputs to show that the checks fire
        if (fault == "late") begin
            {fused_seen, fused_pixel} = fused_delayed;
            fused_delayed = east_seen;
        end
        if (fault == "hold" && !fused_seen)
            fused_pixel.data[0] = fused_pixel.data[0] ^ cycle[4];
        if (fault == "ready" && cycle >= ready_low_from && cycle <= ready_low_until)
            cur_ready_seen = 1'b1;

        if (cycle >= ready_low_from && cycle <= ready_low_until && (cur_ready_seen || hist_ready_seen))
            fail($sformatf("ready high (cur %0b hist %0b) while the fusion domain is in reset", cur_ready_seen,
                           hist_ready_seen));
        check_fused(cycle, fused_seen, fused_pixel);
        if (purge_at == cycle) begin
            if (expected.size() > 0)
                $display("reset drops %0d pixels in flight", expected.size());
            expected.delete();
        end

        refill_check(cycle, hist_ready_seen);

        // Accesses in the first cycle after a reset ends
        if (first_access_check && cycle == release_edge + 1) begin
            if (!cur_offered || !hist_offered)
                fail($sformatf("no cur_valid and hist_valid at edge %0d, the first after rst_n rose", cycle));
            else
                $display("edge %0d, the first after rst_n rose: cur_valid and hist_valid offered, ready %0b %0b",
                         cycle, cur_ready_seen, hist_ready_seen);
            first_access_count++;
        end
        if (first_access_check && cycle == ring_release_edge + 1) begin
            if (!(cur_offered && cur_ready_seen))
                fail($sformatf("no current pixel taken at edge %0d, the first after ring_rst_n rose (valid %0b ready %0b)",
                               cycle, cur_offered, cur_ready_seen));
            else
                $display("edge %0d, the first after ring_rst_n rose: current pixel taken, history valid %0b ready %0b",
                         cycle, hist_offered, hist_ready_seen);
            first_access_count++;
        end

        // Transfers at this edge, the current pixel first
        if (cycle <= undefined_until && ((cur_offered && cur_ready_seen) || (hist_offered && hist_ready_seen)))
            $display("edge %0d: transfer before the power-on reset reached the ready outputs, not counted", cycle);
        if (cycle > undefined_until && cur_offered && cur_ready_seen)
            accept_current(cycle, cur_offered_junk);
        if (cycle > undefined_until && hist_offered && hist_ready_seen) begin
            if (hist_offered_junk) begin
                fail($sformatf("history pixel accepted with no history due (frame %0d, commits %0d)", hist_frame,
                               committed.size()));
            end else begin
                hist_cfg = committed[hist_frame];
                refill_accept(cycle, hist_index, hist_cfg);
                hist_index++;
                if (hist_index == frame_pixels(hist_cfg)) begin
                    hist_frame++;
                    hist_index = 0;
                end
            end
        end
        refill_edge(cycle);

        // Current port
        cur_offer = 1'b0;
        drive_cur_junk = 1'b0;
        if (!gap(cur_gap_left, cur_gap_pct) && !cur_hold) begin
            if (plan.size() > 0 || committed.size() > 0) begin
                if (!cur_cached) begin
                    cur_pixel = make_cur_pixel(cur_frame, cur_index);
                    cur_cached = 1'b1;
                end
                cur_offer = 1'b1;
                drive_cur_junk = plan.size() > 0 && cur_frame >= plan.size() && !from_file;
                if (drive_cur_junk && !junk_valid)
                    cur_offer = 1'b0;

                // Hold back the last pixel of one frame
                if (cur_offer && !drive_cur_junk && cur_frame == last_pause_frame &&
                    cur_index == frame_pixels(plan_cfg(cur_frame)) - 1 && last_pause_left > 0) begin
                    cur_offer = 1'b0;
                    last_pause_left--;
                end
            end
        end

        // History port
        while (hist_frame < committed.size() && !committed[hist_frame].hist_en && hist_frame <= cur_frame)
            hist_frame++;
        hist_available = ensure_history(hist_frame);
        hist_offer = 1'b0;
        drive_hist_junk = 1'b0;
        if (!gap(hist_gap_left, hist_gap_pct) && !hist_hold) begin
            if (hist_available) begin
                hist_offer = 1'b1;
                hist_data <= hist_buf[hist_index];
            end else if (junk_valid) begin
                hist_offer = 1'b1;
                drive_hist_junk = 1'b1;
                hist_data <= rand512();
            end
        end

        // Drive the ports for the next edge
        cur_offered = cur_offer;
        cur_offered_junk = drive_cur_junk;
        hist_offered = hist_offer;
        hist_offered_junk = drive_hist_junk;
        cur_valid <= cur_offer;
        if (cur_offer)
            {cur_sof, cur_sol, cur_conf, cur_disp, cur_data} <= cur_pixel;
        else
            cur_data <= rand512();
        hist_valid <= hist_offer;

        // Reset requests at a known edge
        // With rst_n low after edge E, the ready outputs are low after edge
        // E + 3 and the logic resets at edge E + 4.
        if (rst_assert_req) begin
            rst_assert_req = 1'b0;
            rst_n = 1'b0;
            purge_at = cycle + 4;
            ready_low_from = cycle + 4;
            ready_low_until = 1 << 30;
            reset_logic_edge = cycle + 4;
            hold_settle_until = reset_logic_edge + 2;
            $display("rst_n asserted after edge %0d", cycle);
        end
        if (rst_release_req) begin
            rst_release_req = 1'b0;
            rst_n = 1'b1;
            ready_low_until = cycle + 4;
            release_edge = cycle;
            fused_defined = 1'b1;
            $display("rst_n released after edge %0d", cycle);
        end
    endtask

    always @(posedge tb_clk)
        if (ticking)
            fusion_tick();

    always @(posedge cur_ready or posedge hist_ready)
        if (ready_forbidden)
            fail("a ready output rose while the fusion domain is held in reset");

    // Register ring
    typedef struct packed {
        logic        valid;
        logic        write;
        logic        resp;
        logic        err;
        logic [3:0]  node;
        logic [7:0]  addr;
        logic [31:0] data;
    } flit_t;

    typedef struct {
        int          id;
        bit          write;
        logic [7:0]  addr;
        logic [31:0] data;
    } ring_request_t;

    typedef enum int {FLIT_NORMAL, FLIT_EITHER, FLIT_DROP} flit_class_t;

    ring_request_t ring_queue[$];
    int          ring_next_id = 0;
    int          ring_completed = 0;
    bit          ring_err [0:255];
    bit          ring_dropped [0:255];
    logic [31:0] ring_rdata [0:255];

    flit_t       sent;
    int          sent_id = -1;
    flit_class_t sent_class = FLIT_DROP;
    int          ring_negedge = 0;
    int          ring_fall_at = 0;
    int          ring_rise_at = -1;
    bit          ring_rst_assert_req = 1'b0;
    bit          ring_rst_release_req = 1'b0;
    bit          fuse_rst_at_ring_req = 1'b0;
    bit          fuse_release_at_ring_req = 1'b0;
    int          commit_flit_edge = -1;
    int          commit_flit_negedge = -1;
    int          ring_release_edge = -1;
    int          ring_noise_pct = 0;
    int          ring_request_gap = 0;
    bit          commit_in_flight = 1'b0;

    // register model
    int          pll_fb = 17;
    int          pll_post = 0;
    logic [31:0] shadow [0:127];
    bit          shadow_known [0:127];
    bit          model_fuse_hold = 1'b0;

    function automatic cfg_t cfg_from_shadow();
        cfg_t cfg;
        cfg.stripes = int'(shadow[8'h04][4:0]) + 1;
        cfg.rows = int'(shadow[8'h04][27:16]) + 1;
        cfg.hist_en = shadow[8'h05][0];
        for (int i = 0; i < 6; i++)
            cfg.rot[i] = shadow[8 + i];
        cfg.trans_x = shadow[8'h0E][15:0];
        cfg.trans_y = shadow[8'h0E][31:16];
        for (int k = 0; k < shift_entries; k++)
            cfg.shift[k] = shadow[8'h20 + k][7:0];
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = shadow[8'h40 + i][4:0];
        return cfg;
    endfunction

    function automatic flit_class_t classify(int negedge_index);
        if (ring_rise_at < ring_fall_at) begin
            if (negedge_index < ring_fall_at + 3)
                return FLIT_EITHER;
            return FLIT_DROP;
        end
        if (negedge_index < ring_rise_at + 2)
            return FLIT_DROP;
        return FLIT_NORMAL;
    endfunction

    // Own request: check the response and update the model
    task automatic own_response(flit_t request, flit_t response);
        bit want_err;
        bit err_known;
        logic [31:0] mask;
        int addr;
        addr = int'(request.addr);
        err_known = 1'b1;
        want_err = 1'b0;
        mask = read_mask(addr);
        if (!response.resp || response.write !== request.write || response.node !== request.node ||
            response.addr !== request.addr)
            fail($sformatf("ring response fields wrong for addr %02h: got %0h", addr, response));
        if (request.write && response.data !== request.data)
            fail($sformatf("write response to %02h carries %08h, not the write data %08h", addr, response.data, request.data));

        if (mask == 32'h0) begin
            want_err = 1'b1;
        end else if (!request.write) begin
            want_err = 1'b0;
            case (addr)
                8'h00: if (response.data !== ID_VALUE) fail($sformatf("ID reads %08h", response.data));
                8'h01: if ((response.data & 32'hFFFF_FFFE) !== {30'd0, model_fuse_hold, 1'b0})
                           fail($sformatf("CTRL reads %08h with FUSE_HOLD %0b", response.data, model_fuse_hold));
                8'h02: if ((response.data & ~mask) !== 32'd0)
                           fail($sformatf("STATUS unused bits read %08h", response.data));
                8'h03: if (response.data !== {22'd0, 2'(pll_post), 1'b0, 7'(pll_fb)})
                           fail($sformatf("PLL reads %08h, model FB_DIV %0d POST_DIV %0d", response.data, pll_fb, pll_post));
                default: if (shadow_known[addr] && response.data !== shadow[addr])
                           fail($sformatf("shadow %02h reads %08h, written %08h", addr, response.data, shadow[addr]));
            endcase
        end else begin
            case (addr)
                8'h00, 8'h02: want_err = 1'b1;
                8'h01: begin
                    if (request.data[0])
                        err_known = 1'b0;
                    if (!(request.data[0] && response.err))
                        model_fuse_hold = request.data[1];
                end
                8'h03: begin
                    want_err = !model_fuse_hold;
                    if (!want_err && !response.err) begin
                        pll_fb = int'(request.data[6:0]);
                        pll_post = int'(request.data[9:8]);
                    end
                end
                default: begin
                    if (addr >= 8'h40 && request.data[4:0] > 5'd16)
                        want_err = 1'b1;
                    else
                        err_known = 1'b0;
                    if (!response.err && !want_err) begin
                        shadow[addr] = request.data & mask;
                        shadow_known[addr] = 1'b1;
                    end
                end
            endcase
        end
        if (err_known && response.err !== want_err)
            fail($sformatf("ring %0s of %02h data %08h: err %0b, expected %0b", request.write ? "write" : "read",
                           addr, request.data, response.err, want_err));
    endtask

    function automatic flit_t forward(flit_t flit);
        return flit;
    endfunction

    always @(negedge ring_clk) begin
        flit_t observed;
        flit_t next;
        bit    own;
        observed = {ring_out_valid, ring_out_write, ring_out_resp, ring_out_err, ring_out_node, ring_out_addr,
                    ring_out_data};
        if (fault == "ring" && observed.valid && observed.resp)
            observed.err = ~observed.err;

        // Check the flit sent one cycle ago
        own = sent.valid && !sent.resp && sent.node == 4'(NODE);
        if (test_mode) begin
        end else if (sent_class == FLIT_DROP) begin
            if (observed.valid !== 1'b0)
                fail("ring_out_valid high while the ring domain is in reset");
        end else if (sent_class == FLIT_EITHER && observed.valid !== 1'b1) begin
        end else if (own) begin
            if (observed.valid !== 1'b1)
                fail($sformatf("ring request to %02h got no response", sent.addr));
            else
                own_response(sent, observed);
        end else if (observed !== forward(sent)) begin
            fail($sformatf("ring flit not forwarded: sent %0h got %0h", sent, observed));
        end
        if (sent_id >= 0) begin
            ring_dropped[sent_id % 256] = own && observed.valid !== 1'b1;
            ring_err[sent_id % 256] = observed.err;
            ring_rdata[sent_id % 256] = observed.data;
            if (commit_in_flight) begin
                commit_in_flight = 1'b0;
                if (ring_dropped[sent_id % 256] || observed.err)
                    void'(committed.pop_back());
            end
            ring_completed = sent_id + 1;
        end

        // Resets applied at this edge
        ring_negedge++;
        if (ring_rst_assert_req) begin
            ring_rst_assert_req = 1'b0;
            ring_rst_n = 1'b0;
            ring_fall_at = ring_negedge;
            $display("ring_rst_n asserted at %0.1f ns", $realtime);
            model_fuse_hold = 1'b0;
            pll_fb = 17;
            pll_post = 0;
        end
        if (ring_rst_release_req) begin
            ring_rst_release_req = 1'b0;
            ring_rst_n = 1'b1;
            ring_rise_at = ring_negedge;
            ring_release_edge = west_edges;
            $display("ring_rst_n released at %0.1f ns", $realtime);
        end
        if (fuse_rst_at_ring_req) begin
            fuse_rst_at_ring_req = 1'b0;
            rst_n = 1'b0;
            fusion_reset_fell();
        end
        if (fuse_release_at_ring_req) begin
            fuse_release_at_ring_req = 1'b0;
            rst_n = 1'b1;
            fusion_reset_rose();
        end

        // Choose the next flit
        sent_id = -1;
        next = flit_t'(50'({rand32(), rand32()}));
        next.valid = 1'b0;
        if (ring_request_gap > 0) begin
            ring_request_gap--;
        end else if (ring_queue.size() > 0 && !(ring_noise_pct > 0 && int'(rand32() % 100) < ring_noise_pct)) begin
            ring_request_t request;
            request = ring_queue.pop_front();
            next.valid = 1'b1;
            next.resp = 1'b0;
            next.err = 1'b0;
            next.node = 4'(NODE);
            next.write = request.write;
            next.addr = request.addr;
            next.data = request.data;
            sent_id = request.id;
            if (request.write && request.addr == 8'h01 && request.data[0]) begin
                committed.push_back(cfg_from_shadow());
                commit_in_flight = 1'b1;
                commit_flit_edge = west_edges;
                commit_flit_negedge = ring_negedge;
            end
        end else if (ring_noise_pct > 0 && int'(rand32() % 100) < 60) begin
            next.valid = 1'b1;
            if (rand32() % 2 == 0) begin
                next.resp = 1'b1;
            end else begin
                next.resp = 1'b0;
                next.err = 1'b0;
                if (next.node == 4'(NODE))
                    next.node = 4'(NODE + 1);
            end
        end
        sent = next;
        sent_class = classify(ring_negedge);
        {ring_in_valid, ring_in_write, ring_in_resp, ring_in_err, ring_in_node, ring_in_addr, ring_in_data} = next;
    end

    task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata,
                               output bit err, output bit dropped);
        int id;
        id = ring_next_id++;
        ring_queue.push_back('{id: id, write: write, addr: addr, data: data});
        while (ring_completed <= id)
            @(negedge ring_clk);
        rdata = ring_rdata[id % 256];
        err = ring_err[id % 256];
        dropped = ring_dropped[id % 256];
    endtask

    task automatic ring_write(logic [7:0] addr, logic [31:0] data, output bit err);
        logic [31:0] unused;
        bit dropped;
        ring_access(1'b1, addr, data, unused, err, dropped);
        if (dropped)
            fail($sformatf("write to %02h dropped", addr));
    endtask

    task automatic expect_write(logic [7:0] addr, logic [31:0] data, bit want_err, string what);
        bit err;
        ring_write(addr, data, err);
        if (err !== want_err)
            fail($sformatf("%s: write %08h to %02h gave err %0b, expected %0b", what, data, addr, err, want_err));
    endtask

    task automatic ring_read(logic [7:0] addr, output logic [31:0] data);
        bit err;
        bit dropped;
        ring_access(1'b0, addr, 32'd0, data, err, dropped);
        if (dropped)
            fail($sformatf("read of %02h dropped", addr));
    endtask

    typedef struct {
        bit pending;
        bit cancelled;
        bit lock;
        bit fuse_reset;
        int frame;
    } status_t;

    task automatic read_status(output status_t status);
        logic [31:0] data;
        ring_read(8'h02, data);
        status.pending = data[0];
        status.cancelled = data[1];
        status.lock = data[2];
        status.fuse_reset = data[3];
        status.frame = int'(data[31:16]);
    endtask

    task automatic wait_ring(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    // Poll STATUS until a field takes a value
    task automatic wait_status(int field, bit value, int limit, output status_t status, input bit abortable = 1'b0);
        bit seen;
        for (int i = 0; i < limit; i++) begin
            if (abortable && committer_abort)
                return;
            read_status(status);
            case (field)
                0: seen = status.pending;
                1: seen = status.cancelled;
                2: seen = status.lock;
                default: seen = status.fuse_reset;
            endcase
            if (seen == value)
                return;
        end
        fail($sformatf("STATUS field %0d did not reach %0b after %0d reads", field, value, limit));
    endtask

    // Write the shadows of one frame setting, skipping known equal values
    task automatic write_cfg(cfg_t cfg, bit force_all);
        logic [31:0] value;
        int addrs[$];
        addrs = '{8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E};
        for (int k = 0; k < shift_entries; k++)
            addrs.push_back(8'h20 + k);
        for (int i = 0; i < gate_entries; i++)
            addrs.push_back(8'h40 + i);
        foreach (addrs[n]) begin
            value = cfg_register(cfg, addrs[n]);
            if (force_all || !shadow_known[addrs[n]] || shadow[addrs[n]] !== value)
                expect_write(8'(addrs[n]), value, 1'b0, "shadow write");
        end
    endtask

    // Frame sequencing
    int  commit_phase[$];
    bit  committer_done = 1'b1;

    bit  committer_request = 1'b0;

    task automatic committer();
        committer_done = 1'b0;
        committer_request = 1'b1;
    endtask

    // Commit every planned frame in turn
    initial forever begin
        status_t status;
        int my_epoch;
        int frame;
        wait (committer_request == 1'b1);
        committer_request = 1'b0;
        my_epoch = epoch;
        committer_done = 1'b0;
        for (frame = 0; frame < plan.size(); frame++) begin
            if (epoch != my_epoch)
                break;
            if (frame > 0) begin
                wait_status(0, 1'b0, 20000, status, 1'b1);
                if (epoch != my_epoch || committer_abort)
                    break;
                if (!status.lock || status.fuse_reset)
                    fail($sformatf("STATUS LOCK %0b FUSE_RESET %0b in traffic", status.lock, status.fuse_reset));
                if (status.frame != frame_base + frame - 1)
                    fail($sformatf("COMMIT_FRAME %0d after the commit of frame %0d", status.frame,
                                   frame_base + frame - 1));
                if (cur_frame < frame - 1)
                    fail($sformatf("commit of frame %0d applied while frame %0d was still arriving", frame - 1, frame - 2));
            end
            if (commit_phase.size() > frame && commit_phase[frame] != 0)
                wait_commit_phase(frame, commit_phase[frame]);
            write_cfg(plan[frame], 1'b0);
            if (epoch != my_epoch || committer_abort)
                break;
            expect_write(8'h01, {30'd0, model_fuse_hold, 1'b1}, 1'b0, $sformatf("COMMIT of frame %0d", frame));
            $display("commit of frame %0d written at %0.1f ns", frame, $realtime);
        end
        if (epoch == my_epoch && !committer_abort) begin
            wait_status(0, 1'b0, 20000, status, 1'b1);
            if (epoch == my_epoch && !committer_abort && status.frame != frame_base + plan.size() - 1)
                fail($sformatf("COMMIT_FRAME %0d after the last commit, expected %0d", status.frame,
                               frame_base + plan.size() - 1));
        end
        committer_done = 1'b1;
    end

    // Delay a commit against the end of the previous frame
    task automatic wait_commit_phase(int frame, int phase);
        int remaining;
        cfg_t cfg;
        cfg = plan[frame - 1];
        if (phase > 0) begin
            remaining = phase;
            while (cur_frame == frame - 1 && frame_pixels(cfg) - cur_index > remaining)
                @(posedge tb_clk);
        end else begin
            while (cur_frame < frame)
                @(posedge tb_clk);
            repeat (-phase) @(posedge tb_clk);
        end
    endtask

    task automatic stop_committer();
        committer_abort = 1'b1;
        wait (committer_done == 1'b1);
    endtask

    task automatic wait_ticks(int count);
        repeat (count) @(posedge tb_clk);
    endtask

    bit plan_request = 1'b0;
    bit plan_to_end = 1'b0;

    // Run the planned frames to the end of their output
    task automatic run_plan(cfg_t frames[$]);
        plan = frames;
        plan_to_end = 1'b1;
        plan_request = 1'b1;
        wait (plan_request == 1'b0);
    endtask

    // Start a plan without waiting for its end
    task automatic run_plan_background(cfg_t frames[$]);
        plan = frames;
        plan_to_end = 1'b0;
        plan_request = 1'b1;
        wait (plan_request == 1'b0);
    endtask

    initial forever begin
        realtime limit;
        wait (plan_request == 1'b1);
        start_epoch();
        fuzzy_drop = 1'b0;
        committer();
        if (plan_to_end) begin
            limit = $realtime + 150000.0;
            while (!(cur_frame >= plan.size() && expected.size() == 0 && committer_done)) begin
                @(posedge tb_clk);
                if ($realtime > limit) begin
                    fail($sformatf("frames stalled: frame %0d pixel %0d, history frame %0d pixel %0d", cur_frame,
                                   cur_index, hist_frame, hist_index));
                    finish_run();
                end
            end
            wait_ticks(40);
        end
        plan_request = 1'b0;
    end

    // Print the sustained rate of each stripe of the frames with history
    function automatic real report_rates(string label);
        real rate;
        real lowest;
        lowest = 2.0;
        for (int f = 0; f < committed.size() && f < 16; f++) begin
            if (!committed[f].hist_en)
                continue;
            for (int k = 0; k < committed[f].stripes; k++) begin
                rate = real'(stripe_count[f][k]) / real'(stripe_last[f][k] - stripe_first[f][k] + 1);
                $display("RATE %s frame %0d stripe %0d shift %0d: %0d pixels in %0d cycles, %0.4f pixel per cycle",
                         label, f, k, shift_of(committed[f], k), stripe_count[f][k],
                         stripe_last[f][k] - stripe_first[f][k] + 1, rate);
                if (rate < lowest)
                    lowest = rate;
            end
        end
        return lowest;
    endfunction

    // Resets
    task automatic power_on();
        status_t status;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ready_low_from = west_edges + 4;
        ready_low_until = 1 << 30;
        undefined_until = west_edges + 3;
        ring_fall_at = ring_negedge;
        ring_rise_at = -1;
        #40.0;
        ring_rst_release_req = 1'b1;
        wait (ring_rst_n == 1'b1);
        wait_ring(4);
        wait_status(2, 1'b1, 200, status);
        rst_n = 1'b1;
        ready_low_until = west_edges + 4;
        fused_defined = 1'b1;
        wait_status(3, 1'b0, 50, status);
        if (status.pending || status.cancelled)
            fail($sformatf("STATUS after power-on: PENDING %0b CANCELLED %0b", status.pending, status.cancelled));
        $display("resets released, PLL locked at %0.1f ns", $realtime);
    endtask

    // Fusion reset bookkeeping
    // Frame numbers restart, and the refill model waits for the next epoch.
    function automatic void note_fusion_reset();
        frames_since_reset = 0;
        refill_live = 1'b0;
        frame_end_edge = -1;
    endfunction

    // rst_n changes at any phase of clk_fuse. A change between edges E and
    // E + 1 is taken at edge E + 1, so the ready outputs are low after edge
    // E + 3 and the logic resets at edge E + 4.
    function automatic void fusion_reset_fell();
        note_fusion_reset();
        purge_at = west_edges + 4;
        ready_low_from = west_edges + 4;
        ready_low_until = 1 << 30;
        reset_logic_edge = west_edges + 4;
        hold_settle_until = reset_logic_edge + 2;
        $display("rst_n asserted after edge %0d at %0.3f ns", west_edges, $realtime);
    endfunction

    function automatic void fusion_reset_rose();
        ready_low_until = west_edges + 4;
        release_edge = west_edges;
        fused_defined = 1'b1;
        $display("rst_n released after edge %0d at %0.3f ns", west_edges, $realtime);
    endfunction

    // rst_n low for exactly the given time, from now
    // A change in the same time step as an edge would race the edge, so it
    // is moved 1 ps later.
    task automatic fuse_reset_async(realtime length);
        if ($realtime == west_edge_at)
            #0.001;
        rst_n = 1'b0;
        fusion_reset_fell();
        #(length);
        if ($realtime == west_edge_at)
            #0.001;
        rst_n = 1'b1;
        fusion_reset_rose();
    endtask

    // ring_rst_n low for exactly the given number of ring_clk cycles
    // Both changes happen at a falling edge of ring_clk, where flits change.
    task automatic ring_reset(int cycles, bit with_fusion = 1'b0);
        ring_rst_assert_req = 1'b1;
        fuse_rst_at_ring_req = with_fusion;
        wait (ring_rst_n == 1'b0);
        wait_ring(cycles - 1);
        #0.1;
        ring_rst_release_req = 1'b1;
        fuse_release_at_ring_req = with_fusion;
        wait (ring_rst_n == 1'b1);
    endtask

    // rst_n low for exactly 20 ns, released 0.1 ns after a falling edge of
    // ring_clk that sends a COMMIT. The ring node takes that COMMIT at its
    // first edge after the release, and the fusion ports see both valids at
    // their first edge after it. The COMMIT must be refused.
    task automatic fuse_reset_first_access();
        bit commit_err;
        bit commit_dropped;
        bit commit_done;
        logic [31:0] unused;
        first_access_check = 1'b1;
        commit_done = 1'b0;
        @(negedge ring_clk);
        #0.1;
        fork
            fuse_reset_async(20.0);
            begin
                wait_ring(3);
                #0.05;
                ring_access(1'b1, 8'h01, 32'h1, unused, commit_err, commit_dropped);
                commit_done = 1'b1;
            end
        join
        wait (commit_done == 1'b1);
        if (commit_dropped || !commit_err)
            fail($sformatf("COMMIT at the first ring_clk edge after rst_n rose: dropped %0b err %0b, expected a refusal",
                           commit_dropped, commit_err));
        else
            $display("COMMIT at the first ring_clk edge after rst_n rose: refused");
    endtask

    // Frame settings
    function automatic cfg_t base_cfg(int stripes, int rows, bit hist_en);
        cfg_t cfg;
        cfg.stripes = stripes;
        cfg.rows = rows;
        cfg.hist_en = hist_en;
        cfg.rot = '0;
        cfg.trans_x = '0;
        cfg.trans_y = '0;
        cfg.shift = '0;
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = 5'(((i % 16) + 1) > 16 ? 16 : (i % 16) + 1);
        return cfg;
    endfunction

    function automatic void random_gate(ref cfg_t cfg);
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = 5'(rand32() % 17);
    endfunction

    localparam longint PIXEL = 64'sd1 <<< 20;

    // Ego-motion pose: flow -22, +1, +22 at the stripe centres
    function automatic cfg_t ego_cfg(int rows, bit hist_en, bit shifted);
        cfg_t cfg;
        longint gradient;
        longint offset;
        real mean;
        cfg = base_cfg(3, rows, hist_en);
        gradient = (22 * PIXEL) / 128;
        offset = PIXEL - (383 * gradient) / 2;
        cfg.rot[0] = 32'(offset);
        cfg.rot[1] = 32'(PIXEL * 4 / 10);
        cfg.rot[2] = 32'(gradient);
        cfg.rot[3] = 32'(PIXEL / 200);
        cfg.rot[4] = 32'(-(PIXEL / 400));
        cfg.rot[5] = 32'(PIXEL / 160);
        cfg.trans_x = 16'sd48;
        cfg.trans_y = -16'sd16;
        for (int k = 0; k < 3; k++) begin
            mean = (real'(sext32(cfg.rot[0])) + real'(sext32(cfg.rot[2])) * (128 * k + 63.5) +
                    real'(sext32(cfg.rot[3])) * (rows - 1) / 2.0 +
                    48.0 * 64.0 * (disp_low + disp_high) / 2.0) / real'(PIXEL);
            cfg.shift[k] = shifted ? 8'($rtoi(mean + (mean < 0 ? -0.5 : 0.5))) : 8'd0;
        end
        return cfg;
    endfunction

    // Runs
    task automatic run_workload();
        cfg_t frames[$];
        real lowest;
        junk_valid = 1'b1;
        frames.push_back(ego_cfg(24, 1'b0, 1'b1));
        frames.push_back(ego_cfg(24, 1'b1, 1'b1));
        frames.push_back(ego_cfg(24, 1'b1, 1'b1));
        run_plan(frames);
        lowest = report_rates("workload");
        $display("pixels %0d, fused without history %0d", accepted_total, nohist_total);
        $display("FIGURE sustained_pixels_per_cycle %0.4f", lowest);
    endtask

    task automatic run_residual();
        cfg_t frames[$];
        real lowest;
        frames.push_back(ego_cfg(16, 1'b0, 1'b0));
        frames.push_back(ego_cfg(16, 1'b1, 1'b0));
        run_plan(frames);
        lowest = report_rates("residual");
        $display("residual: lowest stripe rate %0.4f (informative), %0d of %0d pixels without history", lowest,
                 nohist_total, accepted_total);
    endtask

    task automatic run_backpressure();
        cfg_t frames[$];
        cfg_t cfg;
        cur_gap_pct = 30;
        hist_gap_pct = 30;
        gap_max = 12;
        ring_noise_pct = 50;
        junk_valid = 1'b0;
        for (int f = 0; f < 3; f++) begin
            cfg = ego_cfg(16, f > 0, 1'b1);
            cfg.stripes = 2;
            random_gate(cfg);
            frames.push_back(cfg);
        end
        run_plan(frames);
        void'(report_rates("backpressure"));
    endtask

    task automatic run_nohist();
        cfg_t frames[$];
        cfg_t cfg;
        bit pattern [5] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
        for (int f = 0; f < 5; f++) begin
            cfg = ego_cfg(12, pattern[f], 1'b1);
            cfg.stripes = 2;
            random_gate(cfg);
            frames.push_back(cfg);
        end
        run_plan(frames);
        if (nohist_total < 2 * 256 * 12)
            fail($sformatf("only %0d pixels without history over frames with HIST_EN 0", nohist_total));
    endtask

    task automatic run_edge_cases();
        cfg_t frames[$];
        cfg_t cfg;

        // whole pixels inside the frame, then a half-pixel pose
        cfg = base_cfg(3, 16, 1'b0);
        frames.push_back(cfg);
        cfg = base_cfg(3, 16, 1'b1);
        cfg.rot[0] = 32'(3 * PIXEL);
        cfg.rot[1] = 32'(PIXEL);
        cfg.shift = {32{8'd3}};
        frames.push_back(cfg);
        cfg = base_cfg(3, 12, 1'b1);
        cfg.rot[0] = 32'(PIXEL / 2);
        cfg.rot[1] = 32'(-(PIXEL / 2));
        random_gate(cfg);
        frames.push_back(cfg);

        // far footprint at dx -121, dy -7
        cfg = base_cfg(2, 16, 1'b1);
        cfg.rot[0] = 32'(-121 * PIXEL);
        cfg.rot[1] = 32'(-7 * PIXEL);
        frames.push_back(cfg);

        // large shifts, rows just outside the window
        cfg = base_cfg(3, 16, 1'b1);
        cfg.rot[0] = 32'(100 * PIXEL + PIXEL / 4);
        cfg.rot[1] = 32'(5 * PIXEL + PIXEL / 2);
        cfg.rot[2] = 32'(-(PIXEL / 2));
        cfg.rot[5] = 32'(PIXEL / 12);
        cfg.shift[0] = 8'sd127;
        cfg.shift[1] = -8'sd128;
        cfg.shift[2] = 8'sd100;
        frames.push_back(cfg);

        // random sub-pixel parallax and vertical gradients
        cfg = base_cfg(3, 12, 1'b1);
        cfg.rot[0] = 32'(-(PIXEL * 5) - 12345);
        cfg.rot[1] = 32'(-(PIXEL * 7) + 777);
        cfg.rot[5] = 32'(PIXEL / 9);
        cfg.trans_x = -16'sd300;
        cfg.trans_y = 16'sd200;
        cfg.shift = {32{8'hFA}};
        random_gate(cfg);
        frames.push_back(cfg);

        // long current gaps give history bursts
        cur_gap_pct = 1;
        gap_max = 300;
        junk_valid = 1'b1;
        run_plan(frames);
        $display("edges: %0d of %0d pixels without history", nohist_total, accepted_total);

        // refill depth: with the first pixel of a frame held back, the
        // history stops once rows 0 to 7 are written and both buffers are full
        frames.delete();
        frames.push_back(base_cfg(2, 16, 1'b0));
        frames.push_back(base_cfg(2, 16, 1'b1));
        cur_gap_pct = 0;
        hist_gap_pct = 0;
        junk_valid = 1'b0;
        run_plan_background(frames);
        while (cur_frame != 1)
            @(posedge tb_clk);
        cur_hold = 1'b1;
        wait_ticks(3000);
        $display("edges: %0d history pixels taken with the frame's first pixel held", hist_index);
        if (hist_frame != 1 || hist_index != REFILL_DEPTH)
            fail($sformatf("history frame %0d pixel %0d taken ahead of the first pixel, expected frame 1 pixel %0d",
                           hist_frame, hist_index, REFILL_DEPTH));
        cur_hold = 1'b0;
        while (!(cur_frame >= 2 && expected.size() == 0))
            @(posedge tb_clk);
    endtask

    task automatic run_commit();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        logic [31:0] value;
        bit err;

        // commits before, at and after the end of the previous frame
        commit_phase = '{0, 300, 1, -1, -40, -400, 0};
        for (int f = 0; f < 7; f++) begin
            cfg = base_cfg(1, 12, f > 0);
            cfg.rot[0] = 32'(f * PIXEL / 3);
            random_gate(cfg);
            frames.push_back(cfg);
        end
        junk_valid = 1'b1;
        run_plan(frames);
        commit_phase.delete();

        // refused writes while a commit is pending
        frames.delete();
        cfg = base_cfg(1, 12, 1'b0);
        frames.push_back(cfg);
        cfg = base_cfg(1, 12, 1'b1);
        random_gate(cfg);
        frames.push_back(cfg);
        plan = frames;
        start_epoch();
        committer();
        while (cur_frame < 1 && !(cur_frame == 0 && cur_index > 800))
            @(posedge tb_clk);
        cur_hold = 1'b1;
        wait (committer_done == 1'b0);
        wait_status(0, 1'b1, 400, status);
        ring_read(8'h40, value);
        expect_write(8'h40, {27'd0, 5'(value + 1 > 16 ? 0 : value + 1)}, 1'b1, "shadow write while pending");
        expect_write(8'h04, 32'h0, 1'b1, "GEOM write while pending");
        expect_write(8'h01, 32'h1, 1'b1, "second COMMIT while pending");
        ring_read(8'h40, value);
        read_status(status);
        if (!status.pending)
            fail("PENDING low while the previous frame is held incomplete");
        cur_hold = 1'b0;
        while (!(cur_frame >= plan.size() && expected.size() == 0 && committer_done))
            @(posedge tb_clk);

        // gate table writes during traffic reach only the next frame
        frames.delete();
        for (int f = 0; f < 3; f++) begin
            cfg = base_cfg(1, 12, f > 0);
            cfg.rot[0] = 32'(PIXEL + PIXEL / 8);
            for (int i = 0; i < gate_entries; i++)
                cfg.gate[i] = 5'(f == 1 ? 16 - (i % 17) : (f == 2 ? (i * 5) % 17 : 8));
            frames.push_back(cfg);
        end
        run_plan(frames);
    endtask

    // Hold the fusion domain and change the PLL divider
    task automatic pll_change(int feedback, int post, bit in_traffic);
        status_t status;
        fuzzy_drop = 1'b1;
        note_fusion_reset();
        expect_write(8'h01, 32'h2, 1'b0, "FUSE_HOLD set");
        #20.0;
        ready_forbidden = 1'b1;
        if (cur_ready || hist_ready)
            fail("ready high 20 ns after FUSE_HOLD");
        if (in_traffic)
            wait_ticks(30);
        expect_write(8'h01, 32'h3, 1'b1, "COMMIT while the fusion domain is held");
        expect_write(8'h03, {22'd0, 2'(post), 1'b0, 7'(feedback)}, 1'b0, "PLL write with FUSE_HOLD");
        wait_status(2, 1'b0, 4, status);
        if (!status.fuse_reset)
            fail("FUSE_RESET low while FUSE_HOLD is set");
        wait_status(2, 1'b1, 400, status);
        if (!status.fuse_reset)
            fail("FUSE_RESET low while FUSE_HOLD is set");
        expect_write(8'h01, 32'h0, 1'b0, "FUSE_HOLD clear");
        wait_status(3, 1'b0, 50, status);
        ready_forbidden = 1'b0;
        $display("PLL at FB_DIV %0d POST_DIV %0d locked, fusion released at %0.1f ns", feedback, post, $realtime);
    endtask

    task automatic run_pll();
        cfg_t frames[$];
        cfg_t cfg;
        logic [31:0] value;
        cfg = ego_cfg(12, 1'b0, 1'b1);
        cfg.stripes = 2;
        frames.push_back(cfg);
        run_plan(frames);
        pll_change(16, 0, 1'b0);
        frames.delete();
        frames.push_back(cfg);
        cfg.hist_en = 1'b1;
        frames.push_back(cfg);
        run_plan(frames);
        if (!period_near(west_period, ref_period_ns / 16.0))
            fail($sformatf("clk_out_west period %0.3f ns after FB_DIV 16", west_period));
        pll_change(17, 0, 1'b0);
        frames.delete();
        cfg.hist_en = 1'b0;
        frames.push_back(cfg);
        run_plan(frames);
        expect_write(8'h03, 32'h10, 1'b1, "PLL write with FUSE_HOLD 0");
        ring_read(8'h03, value);
        if (value !== 32'd17)
            fail($sformatf("PLL reads %08h after a refused write", value));
    endtask

    task automatic run_reset_fuse();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        bit err;
        bit accepted;
        junk_valid = 1'b1;
        for (int f = 0; f < 3; f++) begin
            cfg = ego_cfg(12, f > 0, 1'b1);
            cfg.stripes = 2;
            random_gate(cfg);
            frames.push_back(cfg);
        end

        // rst_n at its minimum length with the next commit pending
        run_plan_background(frames);
        while (!(cur_frame == 1 && cur_index > 1500))
            @(posedge tb_clk);
        read_status(status);
        if (!status.pending)
            fail("commit of frame 2 not pending in mid frame 1");
        stop_committer();
        fuse_reset_first_access();
        start_epoch();
        plan = frames;
        wait_status(3, 1'b0, 50, status);
        if (status.pending || !status.cancelled)
            fail($sformatf("after the reset PENDING %0b CANCELLED %0b, expected 0 and 1", status.pending,
                           status.cancelled));
        expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
        read_status(status);
        if (status.cancelled)
            fail("CANCELLED still set after CANCEL_CLR");

        // both ports offered from the first cycle, nothing taken before a commit
        wait_ticks(200);

        // commits refused while in reset and until the release is seen
        note_fusion_reset();
        rst_assert_req = 1'b1;
        wait (rst_n == 1'b0);
        #40.0;
        read_status(status);
        if (!status.fuse_reset)
            fail("FUSE_RESET low 40 ns into a fusion reset");
        expect_write(8'h01, 32'h1, 1'b1, "COMMIT during a fusion reset");
        rst_release_req = 1'b1;
        wait (rst_n == 1'b1);
        start_epoch();
        plan.delete();
        plan.push_back(cfg_from_shadow());
        accepted = 1'b0;
        for (int i = 0; i < 40 && !accepted; i++) begin
            ring_write(8'h01, 32'h1, err);
            read_status(status);
            if (!err) begin
                accepted = 1'b1;
                if (status.fuse_reset)
                    fail("COMMIT accepted before the ring domain saw the fusion release");
            end
        end
        if (!accepted)
            fail("COMMIT refused 40 times after the fusion reset ended");

        // run one frame from this commit
        plan.delete();
        plan.push_back(cfg_from_shadow());
        while (!(cur_frame >= 1 && expected.size() == 0))
            @(posedge tb_clk);
        wait_ticks(20);

        // FUSE_HOLD in mid traffic and a lock loss from a divider change
        run_plan_background(frames);
        while (!(cur_frame == 1 && cur_index > 1000))
            @(posedge tb_clk);
        stop_committer();
        pll_change(18, 0, 1'b1);
        pll_change(17, 0, 1'b0);
        run_plan(frames);
    endtask


    int answered = 0;
    int outstanding = 0;
    string answer_pattern = "";

    task automatic run_reset_ring();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        logic [31:0] value;
        bit err;
        bit dropped;
        ring_noise_pct = 30;
        junk_valid = 1'b1;
        for (int f = 0; f < 3; f++) begin
            cfg = ego_cfg(12, f > 0, 1'b1);
            cfg.stripes = 2;
            random_gate(cfg);
            frames.push_back(cfg);
        end

        // ring reset in mid frame with the next commit pending
        run_plan_background(frames);
        while (!(cur_frame == 1 && cur_index > 1200))
            @(posedge tb_clk);
        read_status(status);
        if (!status.pending)
            fail("commit of frame 2 not pending in mid frame 1");
        stop_committer();
        first_access_check = 1'b1;
        ring_reset(4);
        while (committed.size() > 2)
            void'(committed.pop_back());
        wait_ring(4);
        read_status(status);
        if (status.pending || status.cancelled || status.frame != 0)
            fail($sformatf("STATUS after ring reset: PENDING %0b CANCELLED %0b COMMIT_FRAME %0d", status.pending,
                           status.cancelled, status.frame));
        ring_read(8'h03, value);
        if (value !== 32'd17)
            fail($sformatf("PLL reads %08h after ring reset", value));
        first_access_check = 1'b0;
        if (first_access_count != 1)
            fail($sformatf("%0d first-cycle accesses after ring_rst_n rose were checked, expected 1", first_access_count));

        // the pending commit was not taken: frame 2 waits for a new one
        while (!(cur_frame >= 2 && expected.size() == 0))
            @(posedge tb_clk);
        wait_ticks(100);
        wait_status(3, 1'b0, 50, status);
        expect_write(8'h01, 32'h1, 1'b0, "COMMIT after ring reset");
        while (!(cur_frame >= 3 && expected.size() == 0))
            @(posedge tb_clk);
        read_status(status);
        wait_status(0, 1'b0, 200, status);
        if (status.frame != frame_base + 2)
            fail($sformatf("COMMIT_FRAME %0d after the repeated commit, expected %0d", status.frame, frame_base + 2));

        // a request in every cycle from the release on
        ring_noise_pct = 0;
        ring_rst_assert_req = 1'b1;
        wait (ring_rst_n == 1'b0);
        wait_ring(4);
        answered = 0;
        answer_pattern = "";
        outstanding = 6;
        for (int i = 0; i < 6; i++)
            fork
                begin
                    logic [31:0] data;
                    bit e;
                    bit d;
                    ring_access(1'b0, 8'h00, 32'd0, data, e, d);
                    if (!d)
                        answered++;
                    answer_pattern = {answer_pattern, d ? "d" : "a"};
                    outstanding--;
                end
            join_none
        // queue the reads first, so the first one goes out with the release
        #0;
        ring_rst_release_req = 1'b1;
        wait (outstanding == 0);
        if (answered != 4)
            fail($sformatf("%0d of 6 reads sent from the ring_rst_n release edge on were answered (%0s, d dropped), expected 4 (ddaaaa)",
                           answered, answer_pattern));
        ring_noise_pct = 30;
        run_plan(frames);

        // ring_rst_n in each ring_clk cycle of a commit handshake
        ring_noise_pct = 0;
        sweep_ring_reset();

        // shadow write while the fusion domain still applies a commit whose
        // PENDING a ring reset cleared: the write is refused
        ring_noise_pct = 0;
        wait_ticks(100);
        plan.push_back(cfg_from_shadow());
        expect_write(8'h01, 32'h1, 1'b0, "COMMIT between frames");
        ring_reset(4);
        wait_ring(2);
        expect_write(8'h05, 32'h0, 1'b1, "shadow write while a commit is applied after a ring reset");

        // Run the frame of that commit, so the fusion domain ends idle
        finish_plan("frame of the commit applied across a ring reset", 5000);
    endtask

    // Start ring_rst_n, at its minimum length, at falling edge N + 1 + k of
    // ring_clk for k = 0 to 29, where the COMMIT flit is sent at edge N.
    // The commit is then either applied in full or not at all, and a frame
    // follows from it or from a new commit. Frame heights alternate, so a
    // stale or partial geometry shows in the frame.
    task automatic sweep_ring_reset();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        bit err;
        int phase;
        int flit_negedge;
        int taken_from;
        bit taken;
        taken_from = -1;
        for (phase = 0; phase < 30; phase++) begin
            cfg = base_cfg(1, 1 + phase % 2, 1'b0);
            frames.delete();
            frames.push_back(cfg);
            plan = frames;
            start_epoch();
            cur_hold = 1'b1;
            write_cfg(cfg, 1'b0);
            flit_negedge = commit_flit_negedge;
            fork
                expect_write(8'h01, 32'h1, 1'b0, "COMMIT before the swept ring reset");
                begin
                    wait (commit_flit_negedge != flit_negedge);
                    while (ring_negedge < commit_flit_negedge + phase)
                        @(negedge ring_clk);
                    ring_reset(4);
                end
            join
            wait_ring(4);
            read_status(status);
            if (status.pending || status.cancelled || status.frame != 0)
                fail($sformatf("STATUS after a ring reset at handshake phase %0d: PENDING %0b CANCELLED %0b COMMIT_FRAME %0d",
                               phase, status.pending, status.cancelled, status.frame));

            // Offer the frame and see whether the commit was taken
            cur_hold = 1'b0;
            wait_ticks(150);
            taken = cur_index != 0 || cur_frame != 0;
            if (taken && taken_from < 0)
                taken_from = phase;
            if (!taken && taken_from >= 0)
                fail($sformatf("commit lost to a ring reset at phase %0d, though taken at phase %0d", phase, taken_from));
            if (!taken) begin
                void'(committed.pop_back());
                err = 1'b1;
                for (int i = 0; i < 20 && err; i++)
                    ring_write(8'h01, 32'h1, err);
                if (err)
                    fail($sformatf("COMMIT refused 20 times after a ring reset at handshake phase %0d", phase));
            end
            while (!(cur_frame >= 1 && expected.size() == 0))
                @(posedge tb_clk);
            read_status(status);
            wait_status(0, 1'b0, 50, status);
            wait_ticks(20);
        end
        if (taken_from == 0)
            $display("ring_rst_n swept over 30 ring_clk cycles of a commit handshake: the commit was taken at every phase");
        else
            $display("ring_rst_n swept over 30 ring_clk cycles of a commit handshake: commit lost at phases 0 to %0d, taken from %0d",
                     taken_from - 1, taken_from);
        if (taken_from < 0)
            fail("no phase of the ring reset sweep found the commit taken");
    endtask

    task automatic random_state();
        cfg_t cfg;
        bit err;
        cfg = ego_cfg(12, 1'b0, 1'b1);
        cfg.stripes = rand_range(1, 2);
        random_gate(cfg);
        for (int i = 0; i < 6; i++)
            cfg.rot[i] = rand32() & 32'h001F_FFFF;
        write_cfg(cfg, 1'b1);
        for (int i = 0; i < 20; i++)
            ring_write(8'(rand_range(8'h20, 8'h3F)), rand32(), err);
    endtask

    task automatic run_reset_both();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        int phase;
        int target;

        // scan clock drives both domains in test mode
        ticking = 1'b0;
        test_mode = 1'b1;
        scan_clock_on = 1'b1;
        repeat (4) @(posedge scan_clk);
        if (cur_ready !== 1'b0 || hist_ready !== 1'b0 || ring_out_valid !== 1'b0)
            fail("outputs not in reset after 4 scan_clk cycles with rst_n and ring_rst_n low in test mode");
        scan_en = 1'b1;
        for (int i = 0; i < 32; i++) begin
            scan_in = 18'({rand32(), rand32()});
            @(posedge scan_clk);
        end
        scan_en = 1'b0;
        repeat (4) @(posedge scan_clk);
        if (cur_ready !== 1'b0 || hist_ready !== 1'b0 || ring_out_valid !== 1'b0)
            fail("outputs not in reset after a scan shift with both resets low");
        test_mode = 1'b0;
        scan_clock_on = 1'b0;
        ticking = 1'b1;
        power_on();

        cfg = ego_cfg(12, 1'b0, 1'b1);
        cfg.stripes = 1;
        frames.push_back(cfg);
        cfg.hist_en = 1'b1;
        frames.push_back(cfg);

        // both resets together at their minimum length from a random state
        random_state();
        run_plan_background(frames);
        wait_ticks(rand_range(200, 2500));
        stop_committer();
        ready_forbidden = 1'b0;
        ring_reset(4, 1'b1);
        wait_ring(4);
        wait_status(3, 1'b0, 50, status);
        if (status.pending || status.cancelled || status.frame != 0)
            fail($sformatf("STATUS after both resets: PENDING %0b CANCELLED %0b COMMIT_FRAME %0d", status.pending,
                           status.cancelled, status.frame));
        run_plan(frames);

        // rst_n alone at its minimum length from a random state and phase
        random_state();
        run_plan_background(frames);
        wait_ticks(rand_range(200, 2500));
        stop_committer();
        #(rand_range(0, 940) / 1000.0);
        fuse_reset_async(20.0);
        wait_status(3, 1'b0, 50, status);
        run_plan(frames);

        // ring_rst_n alone at its minimum length from a random state
        random_state();
        run_plan_background(frames);
        target = rand_range(100, 1400);
        while (!(cur_frame == 0 && cur_index > target))
            @(posedge tb_clk);
        stop_committer();
        ring_reset(4);
        while (committed.size() > 1)
            void'(committed.pop_back());
        wait_ring(4);
        read_status(status);
        while (!(cur_frame >= 1 && expected.size() == 0))
            @(posedge tb_clk);
        wait_ticks(60);
        wait_status(3, 1'b0, 50, status);
        expect_write(8'h01, 32'h1, 1'b0, "COMMIT after ring reset");
        while (!(cur_frame >= 2 && expected.size() == 0))
            @(posedge tb_clk);
        wait_ticks(40);

        // rst_n in each clk_fuse cycle of a commit handshake
        frames.delete();
        cfg = base_cfg(1, 2, 1'b0);
        frames.push_back(cfg);
        run_plan(frames);
        sweep_fusion_reset(cfg);
        gate_table_across_reset();
    endtask

    // A reset in the middle of a commit's gate table stream leaves a table
    // of two settings. The first commit after the reset must replace every
    // entry before its frame's first pixel, which the frame shows through
    // history and a gate index that spans the table.
    task automatic gate_table_across_reset();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        int flit_edge;
        bit err;
        cfg = base_cfg(1, 12, 1'b0);
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = 5'd16;
        frames.push_back(cfg);
        run_plan(frames);

        // Table B streaming when rst_n falls, 30 cycles into the apply
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = 5'd0;
        cur_hold = 1'b1;
        start_epoch();
        write_cfg(cfg, 1'b0);
        flit_edge = commit_flit_edge;
        fork
            begin
                ring_write(8'h01, 32'h1, err);
                if (err)
                    fail("COMMIT of table B refused");
            end
            begin
                wait (commit_flit_edge != flit_edge);
                while (west_edges < commit_flit_edge + 40)
                    @(posedge clk_out_west);
                #0.3;
                fuse_reset_async(20.0);
            end
        join
        start_epoch();
        wait_ring(4);
        wait_status(3, 1'b0, 50, status);
        if (!status.cancelled)
            fail("the commit of table B completed before the reset");
        expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
        cur_hold = 1'b0;

        // Table C with history from the first commit after the reset
        frames.delete();
        cfg = ego_cfg(12, 1'b1, 1'b1);
        cfg.stripes = 1;
        for (int i = 0; i < gate_entries; i++)
            cfg.gate[i] = 5'(1 + i % 15);
        frames.push_back(cfg);
        for (int i = 0; i < gate_entries; i++)
            gate_used[i] = 1'b0;
        run_plan(frames);
        $display("gate table after a reset in its stream: %0d of 64 entries used by the frame", gate_used_count());
        if (gate_used_count() < 48)
            fail($sformatf("the frame after the reset used only %0d gate table entries", gate_used_count()));
    endtask

    // Start rst_n, at its minimum length, after edge C + k of clk_fuse for
    // k = 0, 1, 2 and so on, where C is the edge at which the COMMIT flit
    // is driven. The sweep runs on until 40 phases in a row found the commit
    // complete, so it covers the request, the apply, the acknowledge and the
    // return of both to low.
    task automatic sweep_fusion_reset(cfg_t cfg);
        cfg_t frames[$];
        status_t status;
        int phase;
        int complete_run;
        int first_complete;
        int flit_edge;
        bit err;
        frames.push_back(cfg);
        complete_run = 0;
        first_complete = -1;
        for (phase = 0; complete_run < 40 && phase < 300; phase++) begin
            plan = frames;
            start_epoch();
            cur_hold = 1'b1;
            flit_edge = commit_flit_edge;
            fork
                begin
                    ring_write(8'h01, 32'h1, err);
                    if (err)
                        fail($sformatf("COMMIT refused before the reset at handshake phase %0d", phase));
                end
                begin
                    wait (commit_flit_edge != flit_edge);
                    while (west_edges < commit_flit_edge + phase)
                        @(posedge clk_out_west);
                    #0.3;
                    fuse_reset_async(20.0);
                end
            join
            start_epoch();
            wait_ring(4);
            wait_status(3, 1'b0, 50, status);
            if (status.pending)
                fail($sformatf("PENDING still set after a reset at handshake phase %0d", phase));
            if (!status.cancelled && status.frame != 0)
                fail($sformatf("COMMIT_FRAME %0d after a commit completed before the reset at phase %0d", status.frame,
                               phase));
            if (status.cancelled && first_complete >= 0)
                fail($sformatf("commit cancelled by a reset at phase %0d, though it was complete at phase %0d",
                               phase, first_complete));
            if (status.cancelled) begin
                complete_run = 0;
                expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
            end else begin
                complete_run++;
                if (first_complete < 0)
                    first_complete = phase;
            end

            // Nothing is taken without a commit made after the reset
            cur_hold = 1'b0;
            wait_ticks(40);
            cur_hold = 1'b1;
            if (cur_index != 0 || cur_frame != 0)
                fail($sformatf("pixels accepted after a reset at handshake phase %0d with no new commit", phase));
        end
        $display("rst_n swept over %0d clk_fuse cycles of a commit handshake: cancelled at phases 0 to %0d, complete from %0d",
                 phase, first_complete - 1, first_complete);
        if (first_complete < 0)
            fail("no phase of the sweep found the commit complete");
        cur_hold = 1'b0;
        run_plan(frames);
    endtask

    // Wait for the planned frames to end. A stall is an error, and a fusion
    // reset then clears it so that the later cases still run.
    task automatic finish_plan(string label, int limit_cycles);
        status_t status;
        longint progress;
        int quiet;
        progress = accepted_total;
        quiet = 0;
        while (!(cur_frame >= plan.size() && expected.size() == 0 && committer_done)) begin
            @(posedge tb_clk);
            if (accepted_total != progress) begin
                progress = accepted_total;
                quiet = 0;
            end else begin
                quiet++;
            end
            if (quiet > limit_cycles) begin
                fail($sformatf("%s: stalled for %0d cycles at frame %0d pixel %0d, history frame %0d pixel %0d", label,
                               limit_cycles, cur_frame, cur_index, hist_frame, hist_index));
                stop_committer();
                fuse_reset_async(20.0);
                wait_status(3, 1'b0, 50, status);
                if (status.cancelled)
                    expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
                return;
            end
        end
        wait_ticks(40);
    endtask

    // Phases of a run
    string phase_name = "";
    int    phase_errors = 0;

    function automatic void phase_result();
        $display("phase %s of %s: %0d errors", phase_name, test_name, errors - phase_errors);
    endfunction

    // Start the next phase from the state that power-on leaves: the last
    // plan drained, no frame planned or committed, default stimulus, and
    // STATUS, PLL and the fusion clock as after the resets. A state that
    // differs is an error of the phase before.
    task automatic next_phase(string name);
        status_t status;
        logic [31:0] value;
        real want_period;
        phase_result();

        // Drain the last plan
        finish_plan({phase_name, " before the next phase"}, 5000);

        // Restore the default stimulus
        cur_gap_pct = 0;
        hist_gap_pct = 0;
        gap_max = 8;
        cur_gap_left = 0;
        hist_gap_left = 0;
        cur_hold = 1'b0;
        hist_hold = 1'b0;
        junk_valid = 1'b1;
        ring_noise_pct = 0;
        ring_request_gap = 0;
        last_pause_frame = -1;
        last_pause_left = 0;
        commit_phase.delete();
        first_access_check = 1'b0;
        fuzzy_drop = 1'b0;
        prev_valid = 1'b0;
        plan.delete();
        start_epoch();

        // Check the registers and the clock
        read_status(status);
        if (!status.lock || status.fuse_reset || status.pending || status.cancelled)
            fail($sformatf("%s: STATUS LOCK %0b FUSE_RESET %0b PENDING %0b CANCELLED %0b before the next phase, expected 1 0 0 0",
                           phase_name, status.lock, status.fuse_reset, status.pending, status.cancelled));
        ring_read(8'h03, value);
        if (value !== 32'd17 || pll_fb != 17 || pll_post != 0)
            fail($sformatf("%s: PLL reads %08h before the next phase, expected FB_DIV 17 POST_DIV 0", phase_name, value));
        want_period = ref_period_ns / 17.0;
        if (!period_near(west_period, want_period))
            fail($sformatf("%s: clk_out_west period %0.4f ns before the next phase, expected %0.4f", phase_name,
                           west_period, want_period));

        phase_name = name;
        phase_errors = errors;
        $display("phase %s of %s from %0.3f us", name, test_name, $realtime / 1000.0);
    endtask

    // The last pixel of frame A comes after a pause with frame B's commit
    // pending. B must be applied only once that pixel has left, which the
    // checks on B's hist_ready and first pixel see, and the pixel keeps A's
    // settings.
    task automatic run_last_pixel();
        cfg_t frames[$];
        cfg_t first;
        cfg_t second;
        status_t status;
        int pauses [6] = '{43, 15, 14, 16, 43, 100};
        int kinds [6] = '{0, 0, 0, 1, 2, 2};
        string names [3] = '{"one row without history", "new pose with history", "same settings"};
        junk_valid = 1'b1;
        first = base_cfg(1, 9, 1'b1);
        random_gate(first);
        for (int n = 0; n < 6; n++) begin
            case (kinds[n])
                0: begin
                    second = base_cfg(1, 1, 1'b0);
                    second.rot[0] = 32'(PIXEL / 3);
                end
                1: begin
                    second = base_cfg(1, 9, 1'b1);
                    second.rot[0] = 32'(PIXEL / 2);
                    second.rot[1] = 32'(-(PIXEL / 2));
                    random_gate(second);
                end
                default: second = first;
            endcase
            frames.delete();
            frames.push_back(first);
            frames.push_back(second);
            $display("last_pixel case %0d: frame A's last pixel held back %0d cycles, frame B %s", n, pauses[n],
                     names[kinds[n]]);

            // Random costs against random history, so B's settings show
            prev_valid = 1'b0;
            last_pause_frame = 0;
            last_pause_left = pauses[n];
            run_plan_background(frames);
            while (!(cur_frame > 0 || cur_index >= frame_pixels(first) - 1))
                @(posedge tb_clk);
            read_status(status);
            if (!status.pending && cur_frame == 0)
                fail($sformatf("last_pixel case %0d: frame B's commit not pending while A's last pixel is held back", n));
            finish_plan($sformatf("last_pixel case %0d", n), 5000);
            if (stripe_first[1][0] >= 0)
                $display("last_pixel case %0d: A's last pixel accepted at edge %0d, B's first pixel %0d edges later", n,
                         stripe_last[0][0], stripe_first[1][0] - stripe_last[0][0]);
        end
        last_pause_frame = -1;

        // A source that offers a pixel in about 6% of cycles. The frames
        // differ in one register, so each commit is pending long before the
        // previous frame ends.
        frames.delete();
        second = base_cfg(1, 1, 1'b1);
        random_gate(second);
        for (int f = 0; f < 6; f++) begin
            second.rot[0] = 32'(f * PIXEL / 3);
            frames.push_back(second);
        end
        cur_gap_pct = 50;
        gap_max = 30;
        $display("last_pixel: six frames of 128 pixels from a sparse source");
        run_plan_background(frames);
        finish_plan("last_pixel sparse source", 5000);
        void'(report_rates("last_pixel sparse source"));
        cur_gap_pct = 0;
    endtask

    // A ring reset while the fusion domain applies frame A's commit leaves
    // that commit without its acknowledge. A COMMIT sent from the first
    // handled ring_clk edge after the release on must stay pending until A
    // has ended, then be applied to frame 1 and named by COMMIT_FRAME.
    task automatic run_ring_commit();
        cfg_t frames[$];
        cfg_t cfg;
        status_t status;
        logic [31:0] unused;
        bit err;
        bit dropped;
        bit cleared;
        int flit_negedge;
        int release_negedge;
        int taken_of_first;
        junk_valid = 1'b1;
        cfg = base_cfg(1, 4, 1'b1);
        random_gate(cfg);
        frames.push_back(cfg);
        frames.push_back(cfg);
        for (int delay = 0; delay < 8; delay++) begin
            plan = frames;
            start_epoch();
            write_cfg(cfg, 1'b0);

            // COMMIT of frame A, then ring_rst_n from the second ring_clk
            // edge after the one that takes it
            flit_negedge = commit_flit_negedge;
            fork
                expect_write(8'h01, 32'h1, 1'b0, "COMMIT of frame A");
                begin
                    wait (commit_flit_negedge != flit_negedge);
                    while (ring_negedge < commit_flit_negedge + 1) begin
                        @(negedge ring_clk);
                        #0.1;
                    end
                    ring_reset(4);
                end
            join
            if (ring_fall_at != commit_flit_negedge + 2)
                fail($sformatf("ring_commit: ring_rst_n fell %0d ring_clk cycles after the COMMIT flit, not 2",
                               ring_fall_at - commit_flit_negedge));

            // COMMIT again, captured at ring_clk edge 3 + delay after the release
            release_negedge = ring_rise_at;
            while (ring_negedge < release_negedge + 1 + delay) begin
                @(negedge ring_clk);
                #0.1;
            end
            ring_access(1'b1, 8'h01, 32'h1, unused, err, dropped);
            if (commit_flit_negedge != release_negedge + 2 + delay)
                fail($sformatf("ring_commit: COMMIT sent %0d ring_clk cycles after the release, not %0d",
                               commit_flit_negedge - release_negedge, 2 + delay));
            if (dropped || err)
                fail($sformatf("ring_commit: COMMIT at ring_clk edge %0d after ring_rst_n rose: dropped %0b err %0b",
                               3 + delay, dropped, err));

            // PENDING until frame A has ended, then COMMIT_FRAME names frame 1
            cleared = 1'b0;
            for (int i = 0; i < 400 && !cleared; i++) begin
                read_status(status);
                cleared = !status.pending;
            end
            taken_of_first = cur_frame > 0 ? frame_pixels(cfg) : cur_index;
            if (!cleared)
                fail($sformatf("ring_commit: COMMIT at edge %0d after the release still pending after 400 reads", 3 + delay));
            else if (taken_of_first < frame_pixels(cfg) || status.frame != frame_base + 1 || status.cancelled)
                fail($sformatf("ring_commit: COMMIT at edge %0d after the release acknowledged with COMMIT_FRAME %0d and CANCELLED %0b when frame A had %0d of %0d pixels in, expected COMMIT_FRAME %0d after all",
                               3 + delay, status.frame, status.cancelled, taken_of_first, frame_pixels(cfg),
                               frame_base + 1));
            else
                $display("ring_commit: COMMIT at edge %0d after the release acknowledged with COMMIT_FRAME %0d after frame A",
                         3 + delay, status.frame);

            // Frame A from its own commit, frame 1 from the new one
            finish_plan($sformatf("ring_commit at edge %0d", 3 + delay), 5000);
        end
    endtask

    // After a fusion reset whose last cause to end is a low LOCK,
    // FUSE_RESET must clear at most 4 clk_fuse plus 4 ring_clk cycles after
    // LOCK returns, and a COMMIT then starts a frame. STATUS shows LOCK only
    // after it has returned, and each read is captured at least 2 ring_clk
    // cycles after the one before, so the third read after the one that
    // finds LOCK 1 is late enough at FB_DIV 16 and 17.
    task automatic expect_relock_release(string label);
        cfg_t frames[$];
        status_t status;
        int reads;
        wait_status(2, 1'b1, 400, status);
        reads = 0;
        while (status.fuse_reset && reads < 3) begin
            read_status(status);
            reads++;
        end
        if (status.fuse_reset) begin
            fail($sformatf("%s: FUSE_RESET still 1 in %0d reads after LOCK returned", label, reads));
            fuse_reset_async(20.0);
            wait_status(3, 1'b0, 50, status);
        end else begin
            $display("%s: FUSE_RESET 0 in read %0d after LOCK returned", label, reads);
        end
        ready_forbidden = 1'b0;
        frames.push_back(base_cfg(1, 2, 1'b0));
        run_plan_background(frames);
        finish_plan(label, 3000);
    endtask

    // Change FB_DIV between 16 and 17
    function automatic int other_divider();
        return pll_fb == 17 ? 16 : 17;
    endfunction

    task automatic run_relock();
        status_t status;
        int divider;
        junk_valid = 1'b1;

        // ring_rst_n alone returns the PLL from 16 to 17
        for (int n = 0; n < 8; n++) begin
            pll_change(16, 0, 1'b0);
            wait_ring(rand_range(0, 15));
            note_fusion_reset();
            fuzzy_drop = 1'b1;
            ready_forbidden = 1'b1;
            ring_reset(4 + n % 3);
            wait_ring(2);
            wait_status(2, 1'b0, 10, status);
            expect_relock_release($sformatf("relock ring reset %0d (%0d ns)", n, 20 + 5 * (n % 3)));
        end

        // FUSE_HOLD cleared while LOCK is low after a divider write
        for (int n = 0; n < 6; n++) begin
            divider = other_divider();
            note_fusion_reset();
            fuzzy_drop = 1'b1;
            expect_write(8'h01, 32'h2, 1'b0, "FUSE_HOLD set");
            ready_forbidden = 1'b1;
            expect_write(8'h03, 32'(divider), 1'b0, "PLL write with FUSE_HOLD");
            wait_status(2, 1'b0, 10, status);
            wait_ring(rand_range(0, 24));
            expect_write(8'h01, 32'h0, 1'b0, "FUSE_HOLD clear while LOCK is low");
            read_status(status);
            if (status.lock || !status.fuse_reset)
                fail($sformatf("relock hold %0d: LOCK %0b FUSE_RESET %0b after FUSE_HOLD cleared, expected 0 and 1", n,
                               status.lock, status.fuse_reset));
            expect_relock_release($sformatf("relock hold %0d (FB_DIV %0d)", n, divider));
        end

        // rst_n released while LOCK is low
        for (int n = 0; n < 6; n++) begin
            divider = other_divider();
            #(rand_range(0, 940) / 1000.0);
            if ($realtime == west_edge_at)
                #0.001;
            rst_n = 1'b0;
            fusion_reset_fell();
            fuzzy_drop = 1'b1;
            ready_forbidden = 1'b1;
            expect_write(8'h01, 32'h2, 1'b0, "FUSE_HOLD set");
            expect_write(8'h03, 32'(divider), 1'b0, "PLL write with FUSE_HOLD");
            expect_write(8'h01, 32'h0, 1'b0, "FUSE_HOLD clear");
            wait_status(2, 1'b0, 10, status);
            wait_ring(rand_range(0, 16));
            #(rand_range(0, 4999) / 1000.0);
            if ($realtime == west_edge_at)
                #0.001;
            rst_n = 1'b1;
            fusion_reset_rose();
            read_status(status);
            if (status.lock)
                fail($sformatf("relock rst_n %0d: LOCK 1 soon after rst_n rose, expected 0", n));
            expect_relock_release($sformatf("relock rst_n %0d (FB_DIV %0d)", n, divider));
        end
    endtask

    // At any divider setting but the reset one, a ring reset returns the PLL
    // to 1.0625 GHz and the low LOCK resets the fusion domain. Frame B's
    // commit is pending at FB_DIV 4 and POST_DIV 3 (31.25 MHz), and the
    // fusion domain takes it 17 edges after frame A's last pixel is
    // accepted. ring_rst_n is swept over that take, so the fusion reset cuts
    // the commit before, at or just after the take. B never runs. A COMMIT
    // at the first handled ring_clk edge after the release is refused, or
    // taken and cancelled when LOCK falls too late for the ring domain to
    // see it by then. The next COMMIT is frame 0 and runs with its own
    // settings.
    task automatic run_slow_ring();
        cfg_t frames[$];
        cfg_t first;
        cfg_t second;
        cfg_t third;
        status_t status;
        logic [31:0] value;
        logic [31:0] unused;
        bit err;
        bit dropped;
        int last_edge;
        int release_negedge;
        int reads;
        realtime edge_at;
        realtime fall_at;
        int refused_count;
        refused_count = 0;
        junk_valid = 1'b1;
        for (int n = 0; n < 15; n++) begin
            first = base_cfg(1, 1, 1'b0);
            first.rot[0] = 32'(n * PIXEL / 5);
            random_gate(first);
            second = base_cfg(1, 1, 1'b0);
            second.rot[0] = 32'(PIXEL / 2);
            random_gate(second);
            third = base_cfg(1, 2, 1'b1);
            third.rot[0] = 32'(PIXEL + PIXEL / 4);
            third.rot[3] = 32'(-(PIXEL / 8));
            random_gate(third);

            // Run frame A at 31.25 MHz and hold its last pixel until B is pending
            pll_change(4, 3, 1'b0);
            if (!period_near(west_period, ref_period_ns * 2.0))
                fail($sformatf("slow_ring case %0d: clk_out_west period %0.3f ns at FB_DIV 4 POST_DIV 3, expected %0.3f", n,
                               west_period, ref_period_ns * 2.0));
            frames.delete();
            frames.push_back(first);
            frames.push_back(second);
            last_pause_frame = 0;
            last_pause_left = 1 << 30;
            run_plan_background(frames);
            while (!(cur_index == frame_pixels(first) - 1 && committed.size() == 2 && !commit_in_flight))
                @(posedge tb_clk);
            stop_committer();
            read_status(status);
            if (!status.pending)
                fail($sformatf("slow_ring case %0d: frame B's commit not pending before A's last pixel", n));

            // Release A's last pixel, after which no pixel may take B
            last_pause_left = 0;
            while (cur_frame == 0)
                @(posedge tb_clk);
            last_edge = frame_end_edge;
            void'(committed.pop_back());
            while (west_edges < last_edge + 13)
                @(posedge tb_clk);
            edge_at = west_edge_at;
            #(edge_at + 30.0 + 10.0 * n - $realtime);
            note_fusion_reset();
            fuzzy_drop = 1'b1;
            ready_forbidden = 1'b1;
            ring_reset(4);
            fall_at = $realtime - 20.0;

            // Send a COMMIT to the first handled edge after the release. A
            // COMMIT taken there must be cancelled, so it is no frame's.
            release_negedge = ring_rise_at;
            while (ring_negedge < release_negedge + 1) begin
                @(negedge ring_clk);
                #0.1;
            end
            ring_access(1'b1, 8'h01, 32'h1, unused, err, dropped);
            if (commit_flit_negedge != release_negedge + 2)
                fail($sformatf("slow_ring case %0d: COMMIT sent %0d ring_clk cycles after the release, not 2", n,
                               commit_flit_negedge - release_negedge));
            if (dropped)
                fail($sformatf("slow_ring case %0d: COMMIT at the first handled edge after the ring reset dropped", n));
            if (err)
                refused_count++;
            else if (!dropped)
                void'(committed.pop_back());

            // Wait for the relock at FB_DIV 17 and the end of the fusion reset
            wait_status(2, 1'b1, 400, status);
            reads = 0;
            while (status.fuse_reset && reads < 3) begin
                read_status(status);
                reads++;
            end
            if (status.fuse_reset || status.pending || status.cancelled !== !err)
                fail($sformatf("slow_ring case %0d: FUSE_RESET %0b PENDING %0b CANCELLED %0b %0d reads after LOCK returned, expected 0 0 %0b",
                               n, status.fuse_reset, status.pending, status.cancelled, reads, !err));
            if (status.cancelled)
                expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
            ready_forbidden = 1'b0;
            ring_read(8'h03, value);

            // Commit frame C, which must be frame 0
            plan.delete();
            plan.push_back(third);
            start_epoch();
            write_cfg(third, 1'b0);
            expect_write(8'h01, 32'h1, 1'b0, "COMMIT after the ring reset at FB_DIV 4");
            wait_status(0, 1'b0, 400, status);
            if (status.frame != 0 || status.cancelled)
                fail($sformatf("slow_ring case %0d: COMMIT_FRAME %0d CANCELLED %0b after the first commit since the fusion reset, expected 0 and 0",
                               n, status.frame, status.cancelled));
            $display("slow_ring case %0d: ring_rst_n fell %0.1f ns after edge L + 13 (take due at L + 17, 128 ns after it), COMMIT at the first handled edge %0s, the next one frame %0d",
                     n, fall_at - edge_at, err ? "refused" : "taken and cancelled", status.frame);
            finish_plan($sformatf("slow_ring case %0d", n), 3000);
            if (!period_near(west_period, ref_period_ns / 17.0))
                fail($sformatf("slow_ring case %0d: clk_out_west period %0.4f ns after the ring reset, expected %0.4f", n,
                               west_period, ref_period_ns / 17.0));
        end
        last_pause_frame = -1;
        $display("slow_ring: the COMMIT at the first handled edge after the ring reset was refused in %0d of 15 cases, taken and cancelled in the rest",
                 refused_count);
    endtask

    task automatic run_ring();
        logic [31:0] value;
        bit err;
        bit dropped;
        cfg_t cfg;
        cfg_t frames[$];
        int unmapped [8] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h1F, 8'h80, 8'hA5, 8'hFF};
        ring_noise_pct = 40;

        ring_read(8'h00, value);
        expect_write(8'h00, 32'h1234_5678, 1'b1, "write to ID");
        expect_write(8'h02, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
        foreach (unmapped[i]) begin
            ring_access(1'b0, 8'(unmapped[i]), 32'd0, value, err, dropped);
            if (!err)
                fail($sformatf("read of unmapped %02h without err", unmapped[i]));
            expect_write(8'(unmapped[i]), rand32(), 1'b1, "write to an unmapped address");
        end

        // every shadow with all ones, then random values
        for (int addr = 4; addr < 128; addr++)
            if (is_shadow(addr)) begin
                expect_write(8'(addr), 32'hFFFF_FFFF, addr >= 8'h40, "all-ones shadow write");
                ring_read(8'(addr), value);
            end
        for (int addr = 4; addr < 128; addr++)
            if (is_shadow(addr)) begin
                expect_write(8'(addr), addr >= 8'h40 ? rand32() % 17 : rand32(), 1'b0, "random shadow write");
                ring_read(8'(addr), value);
            end
        expect_write(8'h40, 32'd17, 1'b1, "GATE value 17");
        expect_write(8'h41, 32'h0000_001F, 1'b1, "GATE value 31");
        expect_write(8'h43, 32'h0000_0031, 1'b1, "GATE value 17 with unused bits");
        expect_write(8'h42, 32'hFFFF_FF10, 1'b0, "GATE 16 with unused bits");
        ring_read(8'h40, value);
        ring_read(8'h42, value);

        // CTRL bits and the PLL register
        expect_write(8'h01, 32'h4, 1'b0, "CANCEL_CLR");
        ring_read(8'h01, value);
        expect_write(8'h03, 32'h0000_0011, 1'b1, "PLL write with FUSE_HOLD 0");
        expect_write(8'h01, 32'h2, 1'b0, "FUSE_HOLD set");
        expect_write(8'h03, 32'hFFFF_FC11, 1'b0, "PLL write of the same divider");
        ring_read(8'h03, value);
        ring_read(8'h01, value);
        expect_write(8'h01, 32'h0, 1'b0, "FUSE_HOLD clear");

        // a short frame through the ring-written settings
        cfg = ego_cfg(12, 1'b0, 1'b1);
        cfg.stripes = 1;
        frames.push_back(cfg);
        run_plan(frames);
        ring_read(8'h00, value);
    endtask

    // Reference model vectors
    localparam int FILE_REGS = 4096;
    logic [43:0] file_regs [0:FILE_REGS-1];
    logic [31:0] file_counts [0:63];

    task automatic run_vectors();
        string dir;
        int frames;
        int cur_total;
        int hist_total;
        int reg_total;
        cfg_t cfg;
        bit err;
        dir = "tests/cases/small";
        void'($value$plusargs("cases=%s", dir));
        for (int i = 0; i < FILE_REGS; i++)
            file_regs[i] = {44{1'b1}};
        for (int i = 0; i < gate_entries; i++)
            file_counts[i] = 32'hFFFF_FFFF;
        $readmemh({dir, "/regs.hex"}, file_regs);
        $readmemh({dir, "/counts.hex"}, file_counts);
        $readmemh({dir, "/cur.hex"}, file_cur);
        $readmemh({dir, "/hist.hex"}, file_hist);
        $readmemh({dir, "/expected.hex"}, file_expected);

        // Split the streams by frame from each frame's GEOM and HIST
        if (file_counts[0] === 32'hFFFF_FFFF || file_counts[2] === 32'hFFFF_FFFF || file_counts[2] > FILE_REGS) begin
            fail({"no line counts read from ", dir, "/counts.hex"});
            return;
        end
        frames = 0;
        reg_total = int'(file_counts[2]);
        for (int n = 0; n < reg_total; n++)
            if (int'(file_regs[n][43:40]) + 1 > frames)
                frames = int'(file_regs[n][43:40]) + 1;
        if (frames == 0) begin
            fail({"no register writes read from ", dir, "/regs.hex"});
            return;
        end
        cur_total = 0;
        hist_total = 0;
        plan.delete();
        for (int f = 0; f < frames; f++) begin
            for (int n = 0; n < reg_total; n++)
                if (int'(file_regs[n][43:40]) == f && is_shadow(int'(file_regs[n][39:32])))
                    shadow[file_regs[n][39:32]] = file_regs[n][31:0] & read_mask(int'(file_regs[n][39:32]));
            cfg = cfg_from_shadow();
            plan.push_back(cfg);
            file_cur_start[f] = cur_total;
            file_hist_start[f] = hist_total;
            cur_total += frame_pixels(cfg);
            if (cfg.hist_en)
                hist_total += frame_pixels(cfg);
        end
        file_expected_count = cur_total;
        $display("vectors: %0d frames, %0d register writes, %0d pixels, %0d history pixels", frames, reg_total,
                 cur_total, hist_total);
        if (cur_total != int'(file_counts[0]) || hist_total != int'(file_counts[1]))
            fail($sformatf("counts.hex gives %0d pixels and %0d history pixels, the settings %0d and %0d",
                           file_counts[0], file_counts[1], cur_total, hist_total));
        if (cur_total > FILE_PIXELS || hist_total > FILE_PIXELS) begin
            fail("vector set larger than the testbench arrays");
            return;
        end
        for (int i = 0; i < 128; i++)
            shadow_known[i] = 1'b0;

        // Apply each frame's writes, then commit
        from_file = 1'b1;
        run_file_plan(frames, reg_total);
        if (file_out_index != file_expected_count)
            fail($sformatf("%0d of %0d expected outputs compared", file_out_index, file_expected_count));
    endtask

    task automatic run_file_plan(int frames, int reg_total);
        status_t status;
        realtime limit;
        start_epoch();
        fork
            begin
                for (int f = 0; f < frames; f++) begin
                    if (f > 0) begin
                        wait_status(0, 1'b0, 20000, status);
                        if (status.frame != f - 1)
                            fail($sformatf("COMMIT_FRAME %0d after the commit of frame %0d", status.frame, f - 1));
                    end
                    for (int n = 0; n < reg_total; n++)
                        if (int'(file_regs[n][43:40]) == f)
                            expect_write(file_regs[n][39:32], file_regs[n][31:0], 1'b0, "vector register write");
                    expect_write(8'h01, 32'h1, 1'b0, "vector COMMIT");
                end
            end
        join_none
        limit = $realtime + 400000.0;
        while (!(cur_frame >= frames && expected.size() == 0)) begin
            @(posedge tb_clk);
            if ($realtime > limit) begin
                fail($sformatf("vectors stalled at frame %0d pixel %0d", cur_frame, cur_index));
                finish_run();
            end
        end
        wait_ticks(40);
    endtask

    // Main
    initial begin
        realtime watchdog_ns;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        if ($value$plusargs("lead_ps=%d", lead_ps))
            lead_ns = lead_ps / 1000.0;
        if ($value$plusargs("fault=%s", fault))
            $display("fault injected between the design and the checks: %s", fault);
        rng_state = rng_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
        for (int i = 0; i < 128; i++)
            shadow_known[i] = 1'b0;
        $display("test %s seed %0d", test_name, seed);
        phase_name = test_name;
        watchdog_ns = 500000.0;
        fork
            begin
                #(watchdog_ns);
                fail("watchdog expired");
                finish_run();
            end
        join_none

        if (test_name != "reset_both")
            power_on();
        else
            ring_fall_at = 1 << 30;
        case (test_name)
            "vectors": run_vectors();
            "workload": run_workload();
            "residual": run_residual();
            "backpressure": run_backpressure();
            "nohist": run_nohist();
            "edges": run_edge_cases();
            "reset_fuse": run_reset_fuse();
            "reset_ring": begin
                run_reset_ring();
                next_phase("ring_commit");
                run_ring_commit();
            end
            "reset_both": run_reset_both();
            "commit": begin
                run_commit();
                next_phase("last_pixel");
                run_last_pixel();
            end
            "pll": begin
                run_pll();
                next_phase("relock");
                run_relock();
                next_phase("slow_ring");
                run_slow_ring();
            end
            "ring": run_ring();
            default: fail({"unknown test ", test_name});
        endcase
        if (phase_name != test_name)
            phase_result();
        $display("%s: %0d pixels accepted, %0d without history, %0d cycles", test_name, accepted_total, nohist_total, cycle);
        $display("hist_ready checked against the refill schedule in %0d cycles, high in %0d", refill_checked,
                 refill_ready_cycles);
        finish_run();
    end

endmodule
