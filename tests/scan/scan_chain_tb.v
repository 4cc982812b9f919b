// Scan shift check of every chain

`timescale 1ns/1ps

module scan_chain_tb;

`ifdef CVF_TOP
    localparam integer CHAINS = 16;
`else
    localparam integer CHAINS = 2;
`endif
    localparam integer MAX_LENGTH = 8192;
    localparam integer FIXED = 128;

    integer chains;
    integer chain_length [0:CHAINS-1];
    integer chain_polarity [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg [MAX_LENGTH*3-1:0] sent [0:CHAINS-1];

    reg               clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    integer           longest;
    integer           cycles;
    integer           cycle;
    integer           chain;
    integer           total;
    reg               bit_in;
    reg               expected;

`ifdef CVF_TOP
    cvf_top dut (
        .cur_data      (512'd0),
        .cur_disp      (8'd0),
        .cur_conf      (8'd0),
        .cur_sof       (1'b0),
        .cur_sol       (1'b0),
        .cur_valid     (1'b0),
        .cur_ready     (),
        .hist_data     (512'd0),
        .hist_valid    (1'b0),
        .hist_ready    (),
        .fused_data    (),
        .fused_disp    (),
        .fused_conf    (),
        .fused_sof     (),
        .fused_sol     (),
        .fused_valid   (),
        .ring_clk      (1'b0),
        .ring_rst_n    (1'b1),
        .ring_in_valid (1'b0),
        .ring_in_write (1'b0),
        .ring_in_resp  (1'b0),
        .ring_in_err   (1'b0),
        .ring_in_node  (4'd0),
        .ring_in_addr  (8'd0),
        .ring_in_data  (32'd0),
        .ring_out_valid(),
        .ring_out_write(),
        .ring_out_resp (),
        .ring_out_err  (),
        .ring_out_node (),
        .ring_out_addr (),
        .ring_out_data (),
        .pll_ref_clk   (1'b0),
        .rst_n         (1'b1),
        .scan_clk      (clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    cvf_slice dut (
        .clk           (clk),
        .rst           (1'b0),
        .cur_data      (64'd0),
        .hist_data     (64'd0),
        .fused_data    (),
        .bc_valid      (1'b0),
        .bc_nohist     (1'b0),
        .bc_conf       (8'd0),
        .bc_rd_en      (4'd0),
        .bc_rd_half    (4'd0),
        .bc_rd_addr    (32'd0),
        .bc_x_par      (1'b0),
        .bc_y_par      (1'b0),
        .bc_frac_x     (3'd0),
        .bc_frac_y     (3'd0),
        .bc_wr_en      (2'd0),
        .bc_wr_half    (2'd0),
        .bc_wr_row_par (2'd0),
        .bc_wr_addr    (16'd0),
        .bc_push       (1'b0),
        .bc_push_par   (1'b0),
        .bc_gt_we      (1'b0),
        .bc_gt_addr    (6'd0),
        .bc_gt_data    (5'd0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    always #5 clk = ~clk;

    // Pattern bit of a chain at a cycle
    // A walking one, a walking zero and 0011 come first, so that a link that
    // is dropped, doubled or inverted moves or flips an isolated bit. Random
    // bits follow, from a different seed in each chain, so that links that
    // cross between chains are seen too.
    function pattern_bit(input integer number, input integer at);
        begin
            if (at < 32)
                pattern_bit = (at == 8);
            else if (at < 64)
                pattern_bit = (at != 40);
            else if (at < FIXED)
                pattern_bit = at[1];
            else begin
                lfsr[number] = {lfsr[number][30:0], lfsr[number][31] ^ lfsr[number][21] ^ lfsr[number][1] ^ lfsr[number][0]};
                pattern_bit = lfsr[number][0];
            end
        end
    endfunction

    // Read the traced lengths and polarities
    reg [1023:0] chains_file;
    integer      handle;
    integer      length;
    integer      polarity;

    initial begin
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("FAIL: no +chains= file");
            $finish;
        end
        handle = $fopen(chains_file, "r");
        if (handle == 0) begin
            $display("FAIL: cannot open %0s", chains_file);
            $finish;
        end
        chains = 0;
        while ($fscanf(handle, "%d %d\n", length, polarity) == 2) begin
            if (chains < CHAINS) begin
                chain_length[chains] = length;
                chain_polarity[chains] = polarity;
            end
            chains = chains + 1;
        end
        $fclose(handle);
        if (chains != CHAINS) begin
            $display("FAIL: the trace found %0d chains, the testbench drives %0d", chains, CHAINS);
            $finish;
        end

        // Size the run from the longest chain
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            first_error[chain] = -1;
            lfsr[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
        end
        if (longest * 2 + FIXED > MAX_LENGTH * 3) begin
            $display("FAIL: chains of %0d flops exceed the testbench's store", longest);
            $finish;
        end
        cycles = 2 * longest + FIXED;
        $display("shifting %0d chains for %0d cycles, longest chain %0d flops", CHAINS, cycles, longest);

        // Shift and compare each chain against its pattern, delayed by its length
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    expected = sent[chain][cycle - chain_length[chain]] ^ chain_polarity[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (first_error[chain] < 0)
                            first_error[chain] = cycle;
                        errors[chain] = errors[chain] + 1;
                    end
                end
                bit_in = pattern_bit(chain, cycle);
                sent[chain][cycle] = bit_in;
                scan_in[chain] = bit_in;
            end
            if (cycle % 1000 == 0)
                $display("cycle %0d of %0d", cycle, cycles);
        end

        // Report each chain
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] != 0)
                $display("chain %0d: %0d of %0d bits differ, first at cycle %0d (length %0d, polarity %0d)",
                         chain, errors[chain], cycles - chain_length[chain], first_error[chain],
                         chain_length[chain], chain_polarity[chain]);
            total = total + errors[chain];
        end
        if (total == 0)
            $display("PASS: %0d chains shift their traced length and polarity (%0d cycles, longest %0d)",
                     CHAINS, cycles, longest);
        else
            $display("FAIL: %0d bits differ from the traced chains", total);
        $finish;
    end

endmodule
