module pending_ack (
    input         hclk,
    input         clk,
    input         hresetn,
    input         test_mode,
    input         rst_n,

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

    // RESETS
    // As in the top

    wire hrst_n;
    wire core_rst_h_n;
    wire rst_n_sync;
    reg  core_rst_c_n;

    mle_reset_sync u_reset_fabric (
        .clk        (hclk),
        .arst_n     (hresetn),
        .test_mode  (test_mode),
        .rst_n_sync (hrst_n)
    );

    mle_reset_sync u_reset_core_h (
        .clk        (hclk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_h_n)
    );

    mle_reset_sync u_reset_core (
        .clk        (clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    always @(posedge clk)
        core_rst_c_n <= rst_n_sync;

    // REGISTER PORT

    mle_ahb u_ahb (
        .hclk(hclk), .hrst_n(hrst_n), .core_rst_h_n(core_rst_h_n),
        .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
        .clk(clk), .core_rst_c_n(core_rst_c_n),
        .cmd_valid(), .cmd_op(), .cmd_list(), .cmd_entry(), .cmd_buffer(),
        .cmd_done(cmd_done), .cmd_code(cmd_code), .cmd_handle(cmd_handle),
        .cmd_counts(cmd_counts), .cmd_free(cmd_free),
        .mbist_start_c(), .mbist_busy(mbist_busy), .mbist_done(mbist_done),
        .mbist_fail(mbist_fail), .mbist_fail_mask(mbist_fail_mask)
    );

    // RULES

    wire started;
    wire released;

    port_rules u_rules (
        .hclk       (hclk),
        .clk        (clk),
        .hresetn    (hresetn),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .ahb_hsel   (ahb_hsel),
        .ahb_haddr  (ahb_haddr),
        .ahb_htrans (ahb_htrans),
        .ahb_hwrite (ahb_hwrite),
        .ahb_hready (ahb_hready),
        .started    (started),
        .released   (released)
    );

    // The port's own signals, connected by the script after flattening
    wire command_pending;
    wire command_ack;
    wire core_in_reset;

    pending_ack_rule #(
        .PROVE (1)
    ) u_rule (
        .started         (started),
        .command_pending (command_pending),
        .command_ack     (command_ack),
        .core_in_reset   (core_in_reset)
    );

    // REACH
    // A command is pending after a fabric reset, and a fabric reset meets
    // an acknowledge on its way back

    always @(*) begin
        cover (released && command_pending && !core_in_reset);
        cover (released && !hresetn && command_ack && !core_in_reset);
    end

endmodule
