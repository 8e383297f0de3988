// MBIST on the mle_top netlist, started once from the register port and once from the TAP.
`timescale 1ns/1ps

module mbist_tb;

    localparam real CLK_PERIOD = 0.888;
    localparam real HCLK_PERIOD = 2.5;
    localparam real TCK_PERIOD = 20.0;
    localparam real DRIVE = 0.1;                // inputs change this long after their clock edge
    localparam integer RUN_LIMIT = 20000;       // clk cycles from a start to done
    localparam integer READY_LIMIT = 200;       // clk cycles for hdr_ready after reset
    localparam [31:0] ID_VALUE = 32'h4D4C_4501;

    localparam [11:0] ID = 12'h000;
    localparam [11:0] STATUS = 12'h004;
    localparam [11:0] MBIST_RESULT = 12'h008;
    localparam [11:0] MBIST_CONTROL = 12'h050;

    localparam [3:0] IR_CAPTURE = 4'b0001;
    localparam [3:0] MBIST_START = 4'b0100;
    localparam [3:0] MBIST_STATUS = 4'b0101;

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
    reg  [31:0] ahb_hwdata;
    reg         tap_tdi;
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
        ahb_hwdata = 32'd0;
        tap_tdi = 1'b0;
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
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .tap_tdi       (tap_tdi),
        .tap_tms       (tap_tms),
        .tap_tdo       (tap_tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // VERDICT

    integer failures = 0;

    task automatic fail(input string what);
        $display("MBIST FAIL %0s at %0.3f ns", what, $realtime);
        failures = failures + 1;
    endtask

    // CLK CYCLES
    // hdr_ready is low from shortly after a start until the run has ended,
    // which gives the run length at clk resolution.

    integer cycles = 0;
    integer ready_low_at = -1;
    integer ready_high_at = -1;
    reg     ready_before = 1'b0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (ready_before === 1'b1 && hdr_ready !== 1'b1) ready_low_at <= cycles;
        if (ready_before !== 1'b1 && hdr_ready === 1'b1) ready_high_at <= cycles;
        ready_before <= hdr_ready;
    end

    // REGISTER PORT

    task automatic ahb_address(input bit write, input [11:0] address);
        @(posedge hclk);
        #(DRIVE);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
    endtask

    task automatic ahb_finish(input [31:0] wdata, output [31:0] rdata);
        @(posedge hclk);
        #(DRIVE);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low in a data phase");
        if (ahb_hresp !== 1'b0) fail("ERROR response");
        rdata = ahb_hrdata;
    endtask

    task automatic ahb_read(input [11:0] address, output [31:0] data);
        ahb_address(1'b0, address);
        ahb_finish(32'd0, data);
    endtask

    task automatic ahb_write(input [11:0] address, input [31:0] data);
        reg [31:0] unused;
        ahb_address(1'b1, address);
        ahb_finish(data, unused);
    endtask

    // TAP
    // TMS and TDI change on the falling edge of tck, TDO is taken at the
    // rising edge.

    reg tdo_taken;

    task automatic tap_step(input bit tms, input bit tdi);
        @(negedge tck);
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tck);
        tdo_taken = tap_tdo;
    endtask

    // From Run-Test/Idle through one shift and back, the last step being
    // Update, then Run-Test/Idle.
    task automatic tap_shift(input bit instruction, input integer length, input [31:0] data_in,
                             output [31:0] data_out);
        integer k;
        data_out = 32'd0;
        tap_step(1'b1, 1'b0);
        if (instruction) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (k = 0; k < length; k = k + 1) begin
            tap_step(k == length - 1, data_in[k]);
            data_out[k] = tdo_taken;
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    task automatic tap_instruction(input [3:0] code);
        reg [31:0] captured;
        tap_shift(1'b1, 4, {28'd0, code}, captured);
        if (captured[3:0] !== IR_CAPTURE) fail($sformatf("instruction register captured %b", captured[3:0]));
    endtask

    // RUNS

    integer expected_mask = 0;
    reg [31:0] value;
    reg [31:0] status;
    integer started;
    integer waited;
    integer run_cycles;

    task automatic check_outcome(input string port, input bit done, input bit failed, input [8:0] mask);
        if (!done) fail({port, ": MBIST done not set"});
        if (failed !== (expected_mask != 0)) fail($sformatf("%0s: MBIST fail is %b", port, failed));
        if (mask !== expected_mask[8:0]) begin
            fail($sformatf("%0s: failing macros %03h, expected %03h", port, mask, expected_mask[8:0]));
        end
    endtask

    task automatic report_run(input string port);
        run_cycles = cycles - started;
        $display("%0s start: done seen after %0d clk cycles, hdr_ready low for %0d clk cycles",
                 port, run_cycles, ready_high_at - ready_low_at);
        if (ready_low_at < started || ready_high_at <= ready_low_at) fail({port, ": hdr_ready did not fall and rise"});
        if (run_cycles >= RUN_LIMIT) fail($sformatf("%0s: run took %0d clk cycles", port, run_cycles));
    endtask

    initial begin
        if (!$value$plusargs("expect=%h", expected_mask)) expected_mask = 0;
        $display("expected failing macros %03h", expected_mask[8:0]);

        // RESET
        // The resets fall after the clocks have started, so that their
        // asynchronous assertion is an event in every simulator.
        #5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        waited = 0;
        while (hdr_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (hdr_ready !== 1'b1) fail("hdr_ready not high after reset");
        ahb_read(ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        ahb_read(STATUS, value);
        if (value[4:0] !== 5'b00000) fail($sformatf("STATUS reads %h after reset", value));

        // REGISTER PORT START
        ahb_write(MBIST_CONTROL, 32'd1);
        started = cycles;
        ahb_read(STATUS, status);
        while (status[3] !== 1'b1 && cycles - started < RUN_LIMIT) begin
            ahb_read(STATUS, status);
        end
        report_run("register port");
        ahb_read(MBIST_RESULT, value);
        check_outcome("register port", status[3], status[4], value[8:0]);

        // TAP START
        // Done is still set from the first run, so the first status read
        // must show the new run busy.
        tap_step(1'b0, 1'b0);
        tap_instruction(MBIST_START);
        tap_shift(1'b0, 1, 32'd1, value);
        started = cycles;
        tap_instruction(MBIST_STATUS);
        tap_shift(1'b0, 12, 32'd0, value);
        if (value[1:0] !== 2'b01) fail($sformatf("TAP status %03h after the start, not busy", value[11:0]));
        while (value[1] !== 1'b1 && cycles - started < RUN_LIMIT) begin
            tap_shift(1'b0, 12, 32'd0, value);
        end
        report_run("TAP");
        check_outcome("TAP", value[1], value[2], value[11:3]);
        ahb_read(STATUS, status);
        ahb_read(MBIST_RESULT, value);
        check_outcome("register port after the TAP run", status[3], status[4], value[8:0]);

        if (failures == 0) begin
            $display("MBIST PASS failing macros %03h as expected", expected_mask[8:0]);
        end
        $finish;
    end

endmodule
