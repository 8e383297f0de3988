// Scan shift bench that drives a stimulus file into scan_in and records scan_out.
`timescale 1ns/1ps

module scan_tb;

    localparam real PERIOD = 5.0;               // shift rate of clk and hclk
    localparam real STROBE = 0.5;               // scan_out is taken this long before the rising edge
    localparam integer MAX_CYCLES = 1 << 17;

    reg         clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    reg  [15:0] stimulus [0:MAX_CYCLES-1];

    // DESIGN
    // Shift mode. clk and hclk come from one source, as the shift timing
    // requires, and the TAP is held in reset.

`ifdef SCAN_TOP
    mle_top u_dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (clk),
        .hresetn       (1'b1),
        .tck           (1'b0),
        .trst_n        (1'b0),
        .hdr_valid     (1'b0),
        .hdr_ready     (),
        .hdr_data      (128'd0),
        .res_valid     (),
        .res_ready     (1'b0),
        .res_data      (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .tap_tdi       (1'b0),
        .tap_tms       (1'b1),
        .tap_tdo       (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    mle_tile u_dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .hld_valid (1'b0),
        .hld_hdr   (128'd0),
        .hld_slot  (3'd0),
        .sin_ctrl  (5'd0),
        .sin_ent0  (252'd0),
        .sin_ent1  (252'd0),
        .sout_ctrl (),
        .sout_ent0 (),
        .sout_ent1 (),
        .tres_valid(),
        .tres_data (),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // SHIFT
    // scan_in changes at the falling edge, where the lockup latches of a
    // chain before this one would open, and scan_out is recorded just before
    // the rising edge.

    string  stimulus_file;
    string  response_file;
    integer cycles;
    integer cycle;
    integer response;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "give +stimulus=FILE +response=FILE +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "cycles %0d outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $fatal(1, "cannot write %0s", response_file);
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #(PERIOD / 2 - STROBE);
            $fwrite(response, "%b\n", scan_out);
            #(STROBE);
            clk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
        end

        $fclose(response);
        $display("shifted %0d cycles", cycles);
        $finish;
    end

endmodule
