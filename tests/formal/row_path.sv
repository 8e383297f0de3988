module row_path #(
    parameter SLOTS = 6
) (
    input          clk,
    input          rst_n_sync,
    input          read_valid,
    input  [6:0]   read_row,
    input  [5:0]   read_ctrl,
    input  [511:0] list_rd_data,
    input  [7:0]   hld_valid,
    input  [2:0]   hld_slot,
    input  [127:0] hld_hdr
);

    // RESETS

    reg       core_reset_n;
    reg       east_reset_n;
    reg [7:0] tile_reset_n;

    always @(posedge clk) begin
        core_reset_n <= rst_n_sync;
        east_reset_n <= rst_n_sync;
        tile_reset_n <= {8{rst_n_sync}};
    end

    // The sequencer's read request is a register, so its control word is
    // taken as a register here
    reg [5:0] read_ctrl_q;

    always @(posedge clk) begin
        if (!core_reset_n)
            read_ctrl_q <= 6'd0;
        else
            read_ctrl_q <= read_ctrl;
    end

    // ROW CONTROL THROUGH THE READ PORT, THE TILES AND THE TURN

    wire [4:0] stream_ctrl_in;
    wire [4:0] tile_ctrl [0:7];
    wire [4:0] turn_ctrl;

    mle_list_rd u_list_rd (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .read_valid  (read_valid),
        .read_row    (read_row),
        .read_ctrl   (read_ctrl_q),
        .ram_rd_en   (),
        .ram_rd_addr (),
        .ram_rd_data (list_rd_data),
        .sin_ctrl    (stream_ctrl_in),
        .sin_ent0    (),
        .sin_ent1    ()
    );

    genvar tile;

    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            wire [4:0] tile_in;

            if (tile == 0) begin : g_first
                assign tile_in = stream_ctrl_in;
            end else if (tile == 4) begin : g_turned
                assign tile_in = turn_ctrl;
            end else begin : g_next
                assign tile_in = tile_ctrl[tile - 1];
            end

            mle_tile #(
                .SLOTS (SLOTS)
            ) u_tile (
                .clk        (clk),
                .rst_n      (tile_reset_n[tile]),
                .sin_ctrl   (tile_in),
                .sin_ent0   (252'd0),
                .sin_ent1   (252'd0),
                .sout_ctrl  (tile_ctrl[tile]),
                .sout_ent0  (),
                .sout_ent1  (),
                .hld_valid  (hld_valid[tile]),
                .hld_slot   (hld_slot),
                .hld_hdr    (hld_hdr),
                .tres_valid (),
                .tres_data  (),
                .scan_en    (1'b0),
                .scan_in    (16'd0),
                .scan_out   ()
            );
        end
    endgenerate

    mle_turn u_turn (
        .clk      (clk),
        .rst_n    (east_reset_n),
        .in_ctrl  (tile_ctrl[3]),
        .in_ent0  (252'd0),
        .in_ent1  (252'd0),
        .out_ctrl (turn_ctrl),
        .out_ent0 (),
        .out_ent1 ()
    );

    // PLAIN DELAY

    wire [4:0] delayed_ctrl;

    row_delay #(
        .WIDTH (5),
        .DEPTH (68)
    ) u_delay (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (read_ctrl_q[4:0]),
        .q     (delayed_ctrl)
    );

    // INPUT RULES

    // The core reset is asserted at power-up and for 4 clk cycles at least
    reg [2:0] reset_cycles;

    always @(posedge clk) begin
        if (rst_n_sync)
            reset_cycles <= 3'd0;
        else if (reset_cycles != 3'd4)
            reset_cycles <= reset_cycles + 3'd1;
    end

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n_sync && reset_cycles == 3'd0 && !core_reset_n && !east_reset_n
                    && tile_reset_n == 8'd0);
        if (reset_cycles != 3'd0 && reset_cycles != 3'd4)
            assume (!rst_n_sync);
    end

    // The write-back sees the sequencer's control words 68 cycles late, and
    // nothing else, whenever it is out of reset
    always @(*) begin
        if (core_reset_n)
            assert (tile_ctrl[7] == delayed_ctrl);
        cover (core_reset_n && tile_ctrl[7][4]);
    end

endmodule
