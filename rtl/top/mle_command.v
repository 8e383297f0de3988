// Command engine for appends and count reads from the register port.
module mle_command (
    input              clk,
    input              rst_n,

    input              cmd_valid,
    input      [1:0]   cmd_op,
    input              cmd_list,
    // verilator lint_off UNUSEDSIGNAL
    input      [251:0] cmd_entry,       // handle and valid bits are set here
    // verilator lint_on UNUSEDSIGNAL
    input      [63:0]  cmd_buffer,
    output reg         cmd_done,
    output reg [1:0]   cmd_code,
    output reg [7:0]   cmd_handle,
    output reg [31:0]  cmd_counts,
    output reg [31:0]  cmd_free,
    input              mbist_busy,

    input      [8:0]   tail_p,
    input      [8:0]   tail_o,
    input      [4:0]   free_segments,
    input              handle_valid,
    input      [7:0]   handle,
    input      [8:0]   free_handles,
    output             handle_take,
    output     [7:0]   handle_take_id,

    input      [3:0]   list_owned,
    input      [3:0]   list_eol_read,
    input      [3:0]   list_ended,
    input              overflow_reading,
    input              reading_parity,
    output reg         direct_request,
    output             direct_list,
    input              direct_grant,
    output             direct_valid,
    output             direct_half,
    output     [6:0]   direct_row,
    input              direct_written,
    output             queued_valid,
    output             queued_parity,
    output             queued_list,
    output     [251:0] append_entry,
    input              append_written,
    input              append_refused,

    output reg         buffer_write,
    output     [7:0]   buffer_handle,
    output     [63:0]  buffer_data,
    input              buffer_ack,

    output             idle
);

    localparam [1:0] OK = 2'd0;
    localparam [1:0] NO_HANDLE = 2'd1;
    localparam [1:0] LIST_FULL = 2'd2;
    localparam [1:0] ABORTED = 2'd3;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] TAKE_HANDLE = 3'd1;
    localparam [2:0] BUFFER_WORD = 3'd2;
    localparam [2:0] PLACE = 3'd3;
    localparam [2:0] DIRECT = 3'd4;
    localparam [2:0] QUEUED = 3'd5;
    localparam [2:0] COUNTS = 3'd6;
    localparam [2:0] FINISH = 3'd7;

    reg [2:0] state;
    reg [7:0] append_handle;
    reg       append_parity;
    reg [3:0] counts_wait;

    // LIST STATE

    wire [7:0] tail = cmd_list ? tail_o[7:0] : tail_p[7:0];
    wire       owned0 = list_owned[{1'b0, cmd_list}];
    wire       owned1 = list_owned[{1'b1, cmd_list}];
    wire       open0 = owned0 & ~list_eol_read[{1'b0, cmd_list}];
    wire       open1 = owned1 & ~list_eol_read[{1'b1, cmd_list}];

    // An append joins the pass that owns its list and has not read the
    // list's last row yet. While only a pass past that row owns it, the
    // append waits for that pass to finish the list. With no owner it is
    // written at the tail by the write-back in a free write cycle, and the
    // list is closed to reads until then. An overflow append also joins a
    // pass past the priority list's end that does not own the overflow list
    // yet, because that pass has not seen priority appends done since.
    wire join_closed = cmd_list & overflow_reading;
    wire join_pass = open0 | open1 | join_closed;
    wire join_parity = (open0 | open1) ? open1 : reading_parity;
    wire unowned = ~owned0 & ~owned1;
    wire full = (tail[3:0] == 4'd0) & (free_segments == 5'd0);
    wire placing = (state == PLACE);

    assign direct_list = cmd_list;
    assign direct_valid = (state == DIRECT);
    assign direct_half = tail[0];
    assign direct_row = {tail[7:4] ^ {4{cmd_list}}, tail[3:1]};

    assign queued_valid = (state == QUEUED);
    assign queued_parity = append_parity;
    assign queued_list = cmd_list;

    assign append_entry = {cmd_entry[251:249], 1'b1, append_handle, cmd_entry[239:0]};

    // SEQUENCE

    wire start = (state == IDLE) & cmd_valid;
    wire append_start = start & ~mbist_busy & (cmd_op == 2'd0);
    wire counts_start = start & ~mbist_busy & (cmd_op == 2'd1);

    // Counts are taken once every pass that had read its last row when the
    // command arrived has written its lists back. A header whose result has
    // left the port belongs to such a pass, so an entry it unlinked is never
    // counted.
    wire counts_ready = (state == COUNTS) & ((counts_wait & list_owned) == 4'd0);
    wire abort_start = start & (mbist_busy | cmd_op[1]);
    wire no_handle = (state == TAKE_HANDLE) & (free_handles == 9'd0);
    wire list_full = placing & unowned & ~join_pass & full;
    wire finish_ok = ((state == DIRECT) & direct_written) | ((state == QUEUED) & append_written);
    wire finish_full = list_full | ((state == QUEUED) & append_refused);
    wire finish = counts_ready | abort_start | no_handle | finish_ok | finish_full;

    // The handle leaves the pool only when the entry is in its list, so a
    // refused append has nothing to give back.
    assign handle_take = finish_ok;
    assign handle_take_id = append_handle;
    assign buffer_handle = append_handle;
    assign buffer_data = cmd_buffer;

    // A command stays raised until the register port sees it done, and
    // after a reset it may still be raised from before. Both are ignored
    // until the request has been seen low.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= FINISH;
            buffer_write <= 1'b0;
            direct_request <= 1'b0;
        end else begin
            buffer_write <= (state == TAKE_HANDLE) & handle_valid & ~no_handle;
            direct_request <= placing & ~direct_grant & ~join_pass & unowned & ~full;

            case (state)
                IDLE: begin
                    if (append_start) begin
                        state <= TAKE_HANDLE;
                    end else if (counts_start) begin
                        state <= COUNTS;
                    end else if (finish) begin
                        state <= FINISH;
                    end
                end
                TAKE_HANDLE: begin
                    if (no_handle) begin
                        state <= FINISH;
                    end else if (handle_valid) begin
                        state <= BUFFER_WORD;
                    end
                end
                BUFFER_WORD: begin
                    if (buffer_ack) begin
                        state <= PLACE;
                    end
                end
                PLACE: begin
                    if (finish) begin
                        state <= FINISH;
                    end else if (direct_grant) begin
                        state <= DIRECT;
                    end else if (join_pass) begin
                        state <= QUEUED;
                    end
                end
                DIRECT: begin
                    if (finish) begin
                        state <= FINISH;
                    end
                end
                QUEUED: begin
                    if (finish) begin
                        state <= FINISH;
                    end
                end
                COUNTS: begin
                    if (finish) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (!cmd_valid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if ((state == TAKE_HANDLE) && handle_valid) begin
            append_handle <= handle;
        end
        if (placing && join_pass) begin
            append_parity <= join_parity;
        end
        counts_wait <= counts_start ? (list_owned & list_ended) : (counts_wait & list_owned);
    end

    // ANSWER

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_done <= 1'b0;
            cmd_code <= OK;
            cmd_handle <= 8'd0;
            cmd_counts <= 32'd0;
            cmd_free <= 32'd0;
        end else begin
            cmd_done <= finish;
            if (finish) begin
                if (abort_start) begin
                    cmd_code <= ABORTED;
                end else if (no_handle) begin
                    cmd_code <= NO_HANDLE;
                end else if (finish_full) begin
                    cmd_code <= LIST_FULL;
                end else begin
                    cmd_code <= OK;
                end
                cmd_handle <= finish_ok ? append_handle : 8'd0;
            end
            if (counts_ready) begin
                cmd_counts <= {7'd0, tail_o, 7'd0, tail_p};
                cmd_free <= {11'd0, free_segments, 7'd0, free_handles};
            end
        end
    end

    assign idle = (state == IDLE) | (state == FINISH);

endmodule
