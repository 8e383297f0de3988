// AHB-Lite register port with entry staging and the command crossings into the core.
module mle_ahb (
    input              hclk,
    input              hrst_n,
    input              core_rst_h_n,

    input              ahb_hsel,
    input      [11:0]  ahb_haddr,
    input      [1:0]   ahb_htrans,
    input              ahb_hwrite,
    input      [2:0]   ahb_hsize,
    input      [31:0]  ahb_hwdata,
    input              ahb_hready,
    output             ahb_hreadyout,
    output             ahb_hresp,
    output reg [31:0]  ahb_hrdata,

    input              clk,
    input              core_rst_c_n,

    output             cmd_valid,
    output reg [1:0]   cmd_op,
    output reg         cmd_list,
    output     [251:0] cmd_entry,
    output reg [63:0]  cmd_buffer,
    input              cmd_done,
    input      [1:0]   cmd_code,
    input      [7:0]   cmd_handle,
    input      [31:0]  cmd_counts,
    input      [31:0]  cmd_free,

    output             mbist_start_c,
    input              mbist_busy,
    input              mbist_done,
    input              mbist_fail,
    input      [8:0]   mbist_fail_mask
);

    localparam [4:0] REG_ID             = 5'd0;
    localparam [4:0] REG_STATUS         = 5'd1;
    localparam [4:0] REG_MBIST_RESULT   = 5'd2;
    localparam [4:0] REG_MATCH_LO       = 5'd4;
    localparam [4:0] REG_MATCH_HI       = 5'd5;
    localparam [4:0] REG_IGNORE_LO      = 5'd6;
    localparam [4:0] REG_IGNORE_HI      = 5'd7;
    localparam [4:0] REG_SOURCE         = 5'd8;
    localparam [4:0] REG_OFFSET         = 5'd9;
    localparam [4:0] REG_LENGTH         = 5'd10;
    localparam [4:0] REG_CONTROL        = 5'd11;
    localparam [4:0] REG_BUFFER_LO      = 5'd12;
    localparam [4:0] REG_BUFFER_HI      = 5'd13;
    localparam [4:0] REG_COMMAND        = 5'd16;
    localparam [4:0] REG_COMMAND_STATUS = 5'd17;
    localparam [4:0] REG_COUNTS         = 5'd18;
    localparam [4:0] REG_FREE           = 5'd19;
    localparam [4:0] REG_MBIST_CONTROL  = 5'd20;

    localparam [31:0] ID_VALUE = 32'h4D4C_4501;

    localparam [1:0] OP_APPEND      = 2'd0;
    localparam [1:0] OP_READ_COUNTS = 2'd1;
    localparam [1:0] CODE_ABORTED   = 2'd3;

    // ADDRESS PHASE

    wire [4:0] index = ahb_haddr[6:2];
    reg        listed;

    always @(*) begin
        case (index)
            REG_ID, REG_STATUS, REG_MBIST_RESULT,
            REG_MATCH_LO, REG_MATCH_HI, REG_IGNORE_LO, REG_IGNORE_HI,
            REG_SOURCE, REG_OFFSET, REG_LENGTH, REG_CONTROL,
            REG_BUFFER_LO, REG_BUFFER_HI,
            REG_COMMAND, REG_COMMAND_STATUS, REG_COUNTS, REG_FREE,
            REG_MBIST_CONTROL: listed = 1'b1;
            default: listed = 1'b0;
        endcase
    end

    wire select = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire refused = ~listed | (ahb_haddr[11:7] != 5'd0) | (ahb_haddr[1:0] != 2'd0) | (ahb_hsize != 3'b010);

    // DATA PHASE

    reg       data_valid;
    reg       data_write;
    reg [4:0] data_index;
    reg       data_refused;
    reg       data_command;
    reg       data_mbist;
    reg       error_second;
    reg       core_in_reset;
    wire      command_busy;

    wire value_bad = (ahb_hwdata[31:2] != 30'd0) | (ahb_hwdata[1] == ahb_hwdata[0]);
    wire error_first = data_valid & (data_refused
                                     | (data_command & (core_in_reset | command_busy | value_bad))
                                     | (data_mbist & core_in_reset));
    wire write_ok = data_valid & data_write & ~error_first;

    assign ahb_hreadyout = ~error_first;
    assign ahb_hresp = error_first | error_second;

    // The bus front end is not held by hrst_n, which is released two edges
    // after hresetn. The fabric drives IDLE while in reset, so it still
    // starts idle, and a transfer in the first cycle after release is served.
    always @(posedge hclk) begin
        if (error_first) begin
            data_valid <= 1'b0;
            error_second <= 1'b1;
        end else if (ahb_hready) begin
            data_valid <= select;
            error_second <= 1'b0;
        end else if (!hrst_n) begin
            data_valid <= 1'b0;
            error_second <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (select) begin
            data_write <= ahb_hwrite;
            data_index <= index;
            data_refused <= refused;
            data_command <= ahb_hwrite & ~refused & (index == REG_COMMAND);
            data_mbist <= ahb_hwrite & ~refused & (index == REG_MBIST_CONTROL);
        end
    end

    // Sampled every cycle from the asynchronously asserted core reset, so
    // the whole port reacts to it in the same cycle.
    always @(posedge hclk) begin
        core_in_reset <= ~core_rst_h_n;
    end

    // STAGING REGISTERS
    // Register writes take priority over hrst_n for the same reason as the
    // front end. While hresetn is asserted the fabric issues no transfers.

    reg [63:0] stage_match;
    reg [63:0] stage_ignore;
    reg [31:0] stage_source;
    reg [31:0] stage_offset;
    reg [31:0] stage_length;
    reg [15:0] stage_min_free;
    reg        stage_use_once;
    reg        stage_local;
    reg        stage_wildcard;
    reg        stage_list;
    reg [39:0] stage_buffer;
    reg [23:0] stage_tag;

    always @(posedge hclk) begin
        if (write_ok) begin
            case (data_index)
                REG_MATCH_LO: stage_match[31:0] <= ahb_hwdata;
                REG_MATCH_HI: stage_match[63:32] <= ahb_hwdata;
                REG_IGNORE_LO: stage_ignore[31:0] <= ahb_hwdata;
                REG_IGNORE_HI: stage_ignore[63:32] <= ahb_hwdata;
                REG_SOURCE: stage_source <= ahb_hwdata;
                REG_OFFSET: stage_offset <= ahb_hwdata;
                REG_LENGTH: stage_length <= ahb_hwdata;
                REG_CONTROL: begin
                    stage_min_free <= ahb_hwdata[15:0];
                    stage_use_once <= ahb_hwdata[16];
                    stage_local <= ahb_hwdata[17];
                    stage_wildcard <= ahb_hwdata[18];
                    stage_list <= ahb_hwdata[24];
                end
                REG_BUFFER_LO: stage_buffer[31:0] <= ahb_hwdata;
                REG_BUFFER_HI: begin
                    stage_buffer[39:32] <= ahb_hwdata[7:0];
                    stage_tag <= ahb_hwdata[31:8];
                end
                default: ;
            endcase
        end else if (!hrst_n) begin
            stage_match <= 64'd0;
            stage_ignore <= 64'd0;
            stage_source <= 32'd0;
            stage_offset <= 32'd0;
            stage_length <= 32'd0;
            stage_min_free <= 16'd0;
            stage_use_once <= 1'b0;
            stage_local <= 1'b0;
            stage_wildcard <= 1'b0;
            stage_list <= 1'b0;
            stage_buffer <= 40'd0;
            stage_tag <= 24'd0;
        end
    end

    // COMMAND SENDER
    // A command is pending until the acknowledge is seen low, requested
    // while req is high, and answered from the acknowledge until it falls.
    // It stays busy through all three.

    reg        command_pending;
    reg        command_requested;
    reg        command_answered;
    reg        command_done;
    reg [1:0]  command_code;
    reg [7:0]  command_handle;
    reg [17:0] counts_value;
    reg [13:0] free_value;
    wire       command_ack;

    wire command_start = write_ok & data_command;

    assign command_busy = command_pending | command_requested | command_answered;

    // Crossing registers, read by the core only when it takes the request
    reg [1:0]   send_op;
    reg         send_list;
    reg [242:0] send_fields;
    reg [63:0]  send_buffer;

    // Loaded only with the sender idle and the last acknowledge low. After
    // a fabric reset they can change at the earliest three hclk cycles
    // after req fell, which the core side has seen long before.
    always @(posedge hclk) begin
        if (command_start) begin
            send_op <= (ahb_hwdata[1:0] == 2'd2) ? OP_READ_COUNTS : OP_APPEND;
            send_list <= stage_list;
            send_fields <= {stage_wildcard, stage_local, stage_use_once, stage_min_free,
                            stage_length, stage_offset, stage_source, stage_ignore, stage_match};
            send_buffer <= {stage_tag, stage_buffer};
        end
    end

    // Answer from the core, written on its clk before the acknowledge rises
    reg [1:0]  reply_code;
    reg [7:0]  reply_handle;
    reg [17:0] reply_counts;
    reg [13:0] reply_free;

    always @(posedge hclk) begin
        if (command_start) begin
            command_pending <= 1'b1;
            command_done <= 1'b0;
        end else if (!hrst_n) begin
            command_pending <= 1'b0;
            command_requested <= 1'b0;
            command_answered <= 1'b0;
            command_done <= 1'b0;
            command_code <= 2'd0;
            command_handle <= 8'd0;
            counts_value <= 18'd0;
            free_value <= 14'd0;
        end else if (core_in_reset) begin
            if (command_busy) begin
                command_done <= 1'b1;
                command_code <= CODE_ABORTED;
            end
            command_pending <= 1'b0;
            command_requested <= 1'b0;
            command_answered <= 1'b0;
        end else begin
            if (command_pending & ~command_ack) begin
                command_pending <= 1'b0;
                command_requested <= 1'b1;
            end

            if (command_requested & command_ack) begin
                command_requested <= 1'b0;
                command_answered <= 1'b1;
                command_code <= reply_code;
                command_handle <= reply_handle;
            end

            // Counts only from an answer that completes, so an ABORTED
            // READ_COUNTS leaves them as they were
            if (command_answered & ~command_ack) begin
                command_answered <= 1'b0;
                command_done <= 1'b1;
                if ((send_op == OP_READ_COUNTS) & (command_code != CODE_ABORTED)) begin
                    counts_value <= reply_counts;
                    free_value <= reply_free;
                end
            end
        end
    end

    // MBIST START SENDER

    reg  mbist_pending;
    reg  mbist_requested;
    reg  mbist_answered;
    wire mbist_ack;

    wire mbist_sending = mbist_pending | mbist_requested | mbist_answered;
    wire mbist_write = write_ok & data_mbist & ahb_hwdata[0];

    always @(posedge hclk) begin
        if (mbist_write & ~mbist_sending) begin
            mbist_pending <= 1'b1;
        end else if (!hrst_n | core_in_reset) begin
            mbist_pending <= 1'b0;
            mbist_requested <= 1'b0;
            mbist_answered <= 1'b0;
        end else begin
            if (mbist_pending & ~mbist_ack) begin
                mbist_pending <= 1'b0;
                mbist_requested <= 1'b1;
            end

            if (mbist_requested & mbist_ack) begin
                mbist_requested <= 1'b0;
                mbist_answered <= 1'b1;
            end

            if (mbist_answered & ~mbist_ack) begin
                mbist_answered <= 1'b0;
            end
        end
    end

    // MBIST STATUS
    // MBIST holds the fail mask for a cycle before done rises, so the
    // synchronized mask is settled whenever the synchronized done is high.
    // Like every synchronizer of a core level on this side, it has no
    // reset: it follows the core through a fabric reset, so the first
    // access after hresetn is released reads the core's status.

    wire       status_busy;
    wire       status_done;
    wire       status_fail;
    wire [8:0] status_mask;

    mle_sync #(
        .WIDTH(12)
    ) u_sync_mbist_status (
        .clk(hclk),
        .rst_n(1'b1),
        .d({mbist_fail_mask, mbist_fail, mbist_done, mbist_busy}),
        .q({status_mask, status_fail, status_done, status_busy})
    );

    // A start on its way counts as busy, so a stale done is never read
    wire mbist_busy_shown = status_busy | mbist_sending;
    wire mbist_done_shown = status_done & ~mbist_sending;
    wire mbist_fail_shown = status_fail & mbist_done_shown;

    // READ DATA

    always @(*) begin
        ahb_hrdata = 32'd0;
        if (data_valid & ~data_write) begin
            case (data_index)
                REG_ID: ahb_hrdata = ID_VALUE;
                REG_STATUS: ahb_hrdata = {27'd0, mbist_fail_shown, mbist_done_shown,
                                          mbist_busy_shown, command_busy, core_in_reset};
                REG_MBIST_RESULT: ahb_hrdata = {23'd0, status_mask};
                REG_MATCH_LO: ahb_hrdata = stage_match[31:0];
                REG_MATCH_HI: ahb_hrdata = stage_match[63:32];
                REG_IGNORE_LO: ahb_hrdata = stage_ignore[31:0];
                REG_IGNORE_HI: ahb_hrdata = stage_ignore[63:32];
                REG_SOURCE: ahb_hrdata = stage_source;
                REG_OFFSET: ahb_hrdata = stage_offset;
                REG_LENGTH: ahb_hrdata = stage_length;
                REG_CONTROL: ahb_hrdata = {7'd0, stage_list, 5'd0, stage_wildcard,
                                           stage_local, stage_use_once, stage_min_free};
                REG_BUFFER_LO: ahb_hrdata = stage_buffer[31:0];
                REG_BUFFER_HI: ahb_hrdata = {stage_tag, stage_buffer[39:32]};
                REG_COMMAND_STATUS: ahb_hrdata = {16'd0, command_handle, 4'd0,
                                                  command_code, command_done, command_busy};
                REG_COUNTS: ahb_hrdata = {7'd0, counts_value[17:9], 7'd0, counts_value[8:0]};
                REG_FREE: ahb_hrdata = {11'd0, free_value[13:9], 7'd0, free_value[8:0]};
                default: ahb_hrdata = 32'd0;
            endcase
        end
    end

    // CORE SIDE COMMAND RECEIVER

    wire command_take;
    wire command_ack_core;

    mle_handshake_rx u_command_rx (
        .clk(clk),
        .rst_n(core_rst_c_n),
        .req(command_requested),
        .finish(cmd_done),
        .take(command_take),
        .busy(cmd_valid),
        .ack(command_ack_core)
    );

    // The core works from its own copy, so a fabric reset that drops req
    // while the core is busy can never change the entry under it.
    reg [242:0] take_fields;

    always @(posedge clk) begin
        if (command_take) begin
            cmd_op <= send_op;
            cmd_list <= send_list;
            take_fields <= send_fields;
            cmd_buffer <= send_buffer;
        end
    end

    assign cmd_entry = {take_fields[242:240], 1'b1, 8'd0, take_fields[239:0]};

    always @(posedge clk) begin
        if (cmd_valid & cmd_done) begin
            reply_code <= cmd_code;
            reply_handle <= cmd_handle;
            reply_counts <= {cmd_counts[24:16], cmd_counts[8:0]};
            reply_free <= {cmd_free[20:16], cmd_free[8:0]};
        end
    end

    mle_sync #(
        .WIDTH(1)
    ) u_sync_command_ack (
        .clk(hclk),
        .rst_n(1'b1),
        .d(command_ack_core),
        .q(command_ack)
    );

    // CORE SIDE MBIST START RECEIVER

    wire mbist_ack_core;

    mle_handshake_rx u_mbist_rx (
        .clk(clk),
        .rst_n(core_rst_c_n),
        .req(mbist_requested),
        .finish(1'b1),
        .take(mbist_start_c),
        .busy(),
        .ack(mbist_ack_core)
    );

    mle_sync #(
        .WIDTH(1)
    ) u_sync_mbist_ack (
        .clk(hclk),
        .rst_n(1'b1),
        .d(mbist_ack_core),
        .q(mbist_ack)
    );

endmodule
