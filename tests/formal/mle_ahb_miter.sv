module mle_ahb_miter (
    input         hclk,
    input         clk,
    input         hresetn,
    input         test_mode,
    input         core_rst_h_n,
    input         core_rst_c_n,

    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,

    input         cmd_done,
    input  [1:0]  cmd_code,
    input  [7:0]  cmd_handle,
    input  [31:0] cmd_counts,
    input  [31:0] cmd_free,
    input         mbist_busy,
    input         mbist_done,
    input         mbist_fail,
    input  [8:0]  mbist_fail_mask
);

    // FABRIC RESET
    // The register port takes hresetn through the top's synchronizer, which
    // is part of the unit.

    wire hrst_n;

    mle_reset_sync u_reset_fabric (
        .clk        (hclk),
        .arst_n     (hresetn),
        .test_mode  (test_mode),
        .rst_n_sync (hrst_n)
    );

    // BOTH COPIES

    wire         gold_hreadyout, gate_hreadyout;
    wire         gold_hresp, gate_hresp;
    wire [31:0]  gold_hrdata, gate_hrdata;
    wire         gold_cmd_valid, gate_cmd_valid;
    wire [1:0]   gold_cmd_op, gate_cmd_op;
    wire         gold_cmd_list, gate_cmd_list;
    wire [251:0] gold_cmd_entry, gate_cmd_entry;
    wire [63:0]  gold_cmd_buffer, gate_cmd_buffer;
    wire         gold_mbist_start, gate_mbist_start;

    mle_ahb gold (
        .hclk(hclk), .hrst_n(hrst_n), .core_rst_h_n(core_rst_h_n),
        .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(gold_hreadyout), .ahb_hresp(gold_hresp), .ahb_hrdata(gold_hrdata),
        .clk(clk), .core_rst_c_n(core_rst_c_n),
        .cmd_valid(gold_cmd_valid), .cmd_op(gold_cmd_op), .cmd_list(gold_cmd_list),
        .cmd_entry(gold_cmd_entry), .cmd_buffer(gold_cmd_buffer),
        .cmd_done(cmd_done), .cmd_code(cmd_code), .cmd_handle(cmd_handle),
        .cmd_counts(cmd_counts), .cmd_free(cmd_free),
        .mbist_start_c(gold_mbist_start), .mbist_busy(mbist_busy), .mbist_done(mbist_done),
        .mbist_fail(mbist_fail), .mbist_fail_mask(mbist_fail_mask)
    );

    mle_ahb_mutant gate (
        .hclk(hclk), .hrst_n(hrst_n), .core_rst_h_n(core_rst_h_n),
        .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(gate_hreadyout), .ahb_hresp(gate_hresp), .ahb_hrdata(gate_hrdata),
        .clk(clk), .core_rst_c_n(core_rst_c_n),
        .cmd_valid(gate_cmd_valid), .cmd_op(gate_cmd_op), .cmd_list(gate_cmd_list),
        .cmd_entry(gate_cmd_entry), .cmd_buffer(gate_cmd_buffer),
        .cmd_done(cmd_done), .cmd_code(cmd_code), .cmd_handle(cmd_handle),
        .cmd_counts(cmd_counts), .cmd_free(cmd_free),
        .mbist_start_c(gate_mbist_start), .mbist_busy(mbist_busy), .mbist_done(mbist_done),
        .mbist_fail(mbist_fail), .mbist_fail_mask(mbist_fail_mask)
    );

    // FABRIC RULES
    // Both clocks are free. A rising hclk edge samples the inputs of the
    // step before it, so an edge in reset is one with hresetn low there.

    reg       hclk_before;
    reg       hresetn_before;
    reg       test_mode_before;
    reg [1:0] reset_edges;

    wire hclk_rose = hclk & ~hclk_before;
    wire [1:0] reset_edges_now = (reset_edges == 2'd2) ? 2'd2 : reset_edges + {1'b0, hclk_rose & ~hresetn_before};

    always @($global_clock) begin
        hclk_before <= hclk;
        hresetn_before <= hresetn;
        test_mode_before <= test_mode;
        reset_edges <= hresetn ? 2'd0 : reset_edges_now;
    end

    initial assume (!hresetn);
    initial assume (reset_edges == 2'd0);
    initial assume (hclk_before == hclk);

    always @(*) begin
        // The fabric drives IDLE while hresetn is asserted
        if (!hresetn)
            assume (!ahb_htrans[1]);

        // hresetn is asserted for two hclk cycles at least
        if (!hresetn_before && reset_edges_now != 2'd2)
            assume (!hresetn);

        // test_mode changes only while hresetn is asserted
        if (test_mode != test_mode_before)
            assume (!hresetn && !hresetn_before);
    end

    // REACH
    // A command reaches the core after a fabric reset, and a fabric reset
    // meets a command that the core holds

    reg released = 1'b0;

    always @($global_clock)
        released <= released | (hresetn & !hresetn_before);

    always @(*) begin
        cover (released && gold_cmd_valid);
        cover (released && !hresetn && gold_cmd_valid);
    end

    // SAME PORTS

    always @(*) begin
        assert (gold_hreadyout == gate_hreadyout);
        assert (gold_hresp == gate_hresp);
        assert (gold_hrdata == gate_hrdata);
        assert (gold_cmd_valid == gate_cmd_valid);
        assert (gold_cmd_op == gate_cmd_op);
        assert (gold_cmd_list == gate_cmd_list);
        assert (gold_cmd_entry == gate_cmd_entry);
        assert (gold_cmd_buffer == gate_cmd_buffer);
        assert (gold_mbist_start == gate_mbist_start);
    end

endmodule
