module port_rules (
    input         hclk,
    input         clk,
    input         hresetn,
    input         rst_n,
    input         test_mode,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input         ahb_hready,
    output reg    started,                  // the first hclk edge has passed
    output reg    released                  // hresetn has risen
);

    // Both clocks are free. A rising edge samples the inputs of the step
    // before it, so an edge in reset is one with the reset low there.

    reg       hclk_before;
    reg       clk_before;
    reg       hresetn_before;
    reg       rst_n_before;
    reg       test_mode_before;
    reg [1:0] reset_edges;
    reg [1:0] core_hclk_edges;
    reg [2:0] core_clk_edges;
    reg [1:0] hclk_edges = 2'd0;            // hclk edges since the last clk edge
    reg [4:0] released_edges;

    wire hclk_rose = hclk & ~hclk_before;
    wire clk_rose = clk & ~clk_before;
    wire [1:0] reset_edges_now = (reset_edges == 2'd2) ? 2'd2 : reset_edges + {1'b0, hclk_rose & ~hresetn_before};
    wire [1:0] core_hclk_edges_now = (core_hclk_edges == 2'd2) ? 2'd2 : core_hclk_edges + {1'b0, hclk_rose & ~rst_n_before};
    wire [2:0] core_clk_edges_now = (core_clk_edges == 3'd4) ? 3'd4 : core_clk_edges + {2'd0, clk_rose & ~rst_n_before};
    wire command_write = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hwrite & (ahb_haddr[11:2] == 10'h010);

    initial started = 1'b0;
    initial released = 1'b0;

    always @($global_clock) begin
        hclk_before <= hclk;
        clk_before <= clk;
        hresetn_before <= hresetn;
        rst_n_before <= rst_n;
        test_mode_before <= test_mode;
        reset_edges <= hresetn ? 2'd0 : reset_edges_now;
        core_hclk_edges <= rst_n ? 2'd0 : core_hclk_edges_now;
        core_clk_edges <= rst_n ? 3'd0 : core_clk_edges_now;
        started <= started | hclk_rose;
        released <= released | (hresetn & ~hresetn_before);

        if (clk_rose)
            hclk_edges <= 2'd0;
        else if (hclk_rose)
            hclk_edges <= hclk_edges + 2'd1;

        if (!hresetn)
            released_edges <= 5'd0;
        else if (hclk_rose && released_edges != 5'd16)
            released_edges <= released_edges + 5'd1;
    end

    // The run starts in both resets
    initial assume (!hresetn && !rst_n);
    initial assume (reset_edges == 2'd0 && core_hclk_edges == 2'd0 && core_clk_edges == 3'd0);
    initial assume (hclk_before == hclk && clk_before == clk);

    always @(*) begin
        // The fabric drives IDLE while hresetn is asserted
        if (!hresetn)
            assume (!ahb_htrans[1]);

        // hresetn is asserted for two hclk cycles at least
        if (!hresetn_before && reset_edges_now != 2'd2)
            assume (!hresetn);

        // The core reset is asserted for 4 clk and 2 hclk cycles at least
        if (!rst_n_before && (core_hclk_edges_now != 2'd2 || core_clk_edges_now != 3'd4))
            assume (!rst_n);

        // The clk period is at most three hclk periods
        if (hclk_rose)
            assume (hclk_edges != 2'd3);

        // Software leaves 100 hclk cycles between the release of hresetn
        // and the first COMMAND write. Only the first 16 are assumed.
        if (released_edges != 5'd16)
            assume (!command_write);

        // test_mode changes only while hresetn is asserted
        if (test_mode != test_mode_before)
            assume (!hresetn && !hresetn_before);
    end

endmodule
