module command_hold (
    input         hclk,
    input         clk,
    input         hrst_n,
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

    wire       cmd_valid;
    wire [1:0] cmd_op;
    wire       cmd_list;

    mle_ahb u_ahb (
        .hclk(hclk), .hrst_n(hrst_n), .core_rst_h_n(core_rst_h_n),
        .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
        .clk(clk), .core_rst_c_n(core_rst_c_n),
        .cmd_valid(cmd_valid), .cmd_op(cmd_op), .cmd_list(cmd_list), .cmd_entry(), .cmd_buffer(),
        .cmd_done(cmd_done), .cmd_code(cmd_code), .cmd_handle(cmd_handle),
        .cmd_counts(cmd_counts), .cmd_free(cmd_free),
        .mbist_start_c(), .mbist_busy(mbist_busy), .mbist_done(mbist_done),
        .mbist_fail(mbist_fail), .mbist_fail_mask(mbist_fail_mask)
    );

    // Both clocks are free. The command seen by the core changes only at a
    // clk edge that found cmd_valid low, and cmd_valid falls only at an edge
    // that found cmd_done high or the core reset asserted.
    reg       cmd_valid_before;
    reg [1:0] cmd_op_before;
    reg       cmd_list_before;
    reg       cmd_done_before;
    reg       core_rst_c_n_before;
    reg       started = 1'b0;

    always @($global_clock) begin
        cmd_valid_before <= cmd_valid;
        cmd_op_before <= cmd_op;
        cmd_list_before <= cmd_list;
        cmd_done_before <= cmd_done;
        core_rst_c_n_before <= core_rst_c_n;
        started <= 1'b1;
    end

    always @(*) begin
        if (started && (cmd_op != cmd_op_before || cmd_list != cmd_list_before))
            assert (!cmd_valid_before);
        if (started && cmd_valid_before && !cmd_valid)
            assert (cmd_done_before || !core_rst_c_n_before);
        cover (started && cmd_list != cmd_list_before);
        cover (started && cmd_valid_before && !cmd_valid && core_rst_c_n_before);
    end

endmodule
