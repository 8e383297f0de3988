module mle_ahb_miter (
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
    // The register port takes hresetn and the core reset through the top's
    // synchronizers, which are part of the unit. As in the top, the core
    // side takes the core reset through a register.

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

    // INPUT RULES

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

    // Assumed on the original copy and proved on the register port by the
    // pending acknowledge proof. The port's own signals are connected by
    // the script after flattening.
    wire gold_command_pending;
    wire gold_command_ack;
    wire gold_core_in_reset;

    pending_ack_rule #(
        .PROVE (0)
    ) u_rule (
        .started         (started),
        .command_pending (gold_command_pending),
        .command_ack     (gold_command_ack),
        .core_in_reset   (gold_core_in_reset)
    );

    // REACH
    // A command reaches the core after a fabric reset, and a fabric reset
    // meets a command that the core holds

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
