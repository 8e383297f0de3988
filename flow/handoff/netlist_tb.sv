// Reset and identification of the hand-off netlists, through the register port and the TAP.
`timescale 1ns/1ps

module netlist_tb;

    localparam real CLK_PERIOD = 0.888;
    localparam real HCLK_PERIOD = 2.5;
    localparam real TCK_PERIOD = 20.0;
    localparam real DRIVE = 0.1;                // inputs change this long after their clock edge
    localparam integer READY_LIMIT = 8;         // clk cycles from the release of rst_n to hdr_ready
    localparam [31:0] ID_VALUE = 32'h4D4C_4501;
    localparam [31:0] IDCODE_VALUE = 32'h14D4_C001;

    // CLOCKS

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg tck = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #0.3;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    initial begin
        #1.7;
        forever #(TCK_PERIOD / 2) tck = ~tck;
    end

    // DESIGN

    // Every input goes from X to its value shortly after time zero, because
    // an always @(*) block whose inputs never change is never evaluated.
    reg         rst_n;
    reg         hresetn;
    reg         trst_n;
    reg         ahb_hsel;
    reg  [11:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg         tap_tms;

    initial begin
        #0.1;
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = 12'd0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        tap_tms = 1'b1;
    end

    wire         hdr_ready;
    wire         res_valid;
    wire [127:0] res_data;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    wire         tap_tdo;
    wire [15:0]  scan_out;

    mle_top u_top (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .tck           (tck),
        .trst_n        (trst_n),
        .hdr_valid     (1'b0),
        .hdr_ready     (hdr_ready),
        .hdr_data      (128'd0),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .res_data      (res_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .tap_tdi       (1'b0),
        .tap_tms       (tap_tms),
        .tap_tdo       (tap_tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    integer failures = 0;

    task automatic fail(input string what);
        $display("NETLIST FAIL %0s at %0.3f ns", what, $realtime);
        failures = failures + 1;
    endtask

    // REGISTER PORT

    task automatic ahb_read(input [11:0] address, output [31:0] data);
        @(posedge hclk);
        #(DRIVE);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = 1'b0;
        @(posedge hclk);
        #(DRIVE);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low in a data phase");
        if (ahb_hresp !== 1'b0) fail("ERROR response");
        data = ahb_hrdata;
    endtask

    // TAP
    // TMS changes on the falling edge of tck, TDO is taken at the rising edge.

    task automatic tap_step(input bit tms, output bit tdo);
        @(negedge tck);
        tap_tms = tms;
        @(posedge tck);
        tdo = tap_tdo;
    endtask

    // From Test-Logic-Reset, where IDCODE is selected, through one data
    // register shift of 32 bits.
    task automatic tap_idcode(output [31:0] value);
        bit unused;
        bit taken;
        integer k;
        tap_step(1'b0, unused);
        tap_step(1'b1, unused);
        tap_step(1'b0, unused);
        tap_step(1'b0, unused);
        for (k = 0; k < 32; k = k + 1) begin
            tap_step(k == 31, taken);
            value[k] = taken;
        end
        tap_step(1'b1, unused);
        tap_step(1'b0, unused);
    endtask

    reg [31:0] value;
    integer waited;

    initial begin
        // RESET
        // The resets fall after the clocks have started, so that their
        // asynchronous assertion is an event in every simulator.
        #5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        #100;
        if (hdr_ready !== 1'b0) fail("hdr_ready not low in reset");
        if (res_valid !== 1'b0) fail("res_valid not low in reset");
        @(posedge clk);
        #(DRIVE);
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        waited = 0;
        while (hdr_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (hdr_ready !== 1'b1) fail($sformatf("hdr_ready not high %0d clk cycles after reset", READY_LIMIT));
        else $display("hdr_ready high %0d clk cycles after the release of rst_n", waited);
        if (res_valid !== 1'b0) fail("res_valid not low after reset");

        // IDENTIFICATION
        ahb_read(12'h000, value);
        $display("ID reads %h", value);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h, not %h", value, ID_VALUE));
        ahb_read(12'h004, value);
        if (value[4:0] !== 5'b00000) fail($sformatf("STATUS reads %h after reset", value));
        tap_idcode(value);
        $display("IDCODE reads %h", value);
        if (value !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, not %h", value, IDCODE_VALUE));

        if (failures == 0) $display("NETLIST PASS mle_top with its tiles: reset, ID and IDCODE");
        $finish;
    end

endmodule
