// Row sequencer that launches passes and orders the list reads.
module mle_sched #(
    parameter SLOTS = 6,
    parameter TURN = 2
) (
    input             clk,
    input             rst_n,

    input      [6:0]  batch_count,
    input      [6:0]  batch_bound,          // batch count plus one, at most a full batch
    input      [6:0]  batch_count_next,
    output reg        launch,               // the first row of a pass was read in the previous cycle

    input      [1:0]  tail_odd,             // lowest tail bit of P in bit 0 and of O in bit 1
    input      [7:0]  rows_p,
    input      [7:0]  rows_o,
    input      [31:0] written_rows,         // 8 bits for each {parity, list}
    input      [3:0]  list_done,
    output     [3:0]  list_start,
    output reg [3:0]  list_owned,
    output reg [3:0]  list_eol_read,
    output     [3:0]  list_ended,           // the pass that owns this tag has read its last row
    output            overflow_reading,     // the pass being read is past the priority list's last row
    output            reading_parity,

    input             direct_request,
    input             direct_list,
    output            direct_grant,
    input             direct_written,
    input             queued_valid,
    input             queued_parity,
    input             queued_list,

    input             credit_return,

    output reg        read_valid,
    output reg [6:0]  read_row,
    output reg [5:0]  read_ctrl,            // row control and [5] half 1 past the tail

    output            idle
);

    // Results of two passes must not meet on the result spine. The last
    // result of a pass leaves tile 7 this many cycles after the first result
    // of a pass leaves tile 0, counted from their last rows.
    localparam GAP = 7 * (SLOTS + 2) + TURN + SLOTS;
    localparam [6:0] RESULT_DEPTH = 8 * SLOTS;

    // PASS STATE

    reg       reading;                      // launched and not yet read to its last row
    reg       parity;                       // parity of the pass being read or launched next
    reg       current_list;
    reg [7:0] row;                          // next row of the current list, 0 between passes
    reg       pass_ended;
    reg [6:0] batch_size;
    reg [6:0] room;                         // result FIFO entries not yet promised to a pass
    reg [6:0] gap_count;
    reg       gap_open;
    reg [1:0] blocked;                      // a direct append to the list has not landed

    reg       eol_last_cycle;
    reg       eol_parity;
    reg       eol_list;

    // ROW FLAGS

    // The flags describe the candidate row and are computed one cycle ahead,
    // for the row after a read and for the same row without one. State they
    // read only moves towards readable, so a flag one cycle old is safe.
    reg flag_ready;                         // the row can be read
    reg flag_next_known;                    // the following row is readable or past the end
    reg flag_eol;                           // the list ends after this row
    reg flag_mask;                          // the list ends in half 0 of this row
    reg flag_o_empty;                       // the overflow list is known to be empty
    reg flag_o_known;                       // the overflow list is known empty or readable
    reg flag_start_o;                       // the priority list is known empty, between passes
    reg flag_null;                          // both lists are known empty, between passes

    wire list_here = reading ? current_list : flag_start_o;

    // IDLE CYCLES

    wire direct_owned = list_owned[{1'b0, direct_list}] | list_owned[{1'b1, direct_list}];
    wire append_hold = eol_last_cycle & queued_valid & (queued_parity == eol_parity) & (queued_list == eol_list);

    // An overflow append must not be written straight into the list while
    // the pass is past the priority list's end. It joins that pass instead,
    // and the grant is refused for a request raised just before.
    wire direct_closed = direct_list & overflow_reading;

    assign direct_grant = direct_request & ~direct_owned & ~direct_closed;

    wire hold = append_hold | direct_grant;

    // DECISION

    wire [6:0] size_needed = reading ? batch_size : batch_bound;
    wire       end_ok = gap_open & (room >= size_needed);
    wire       batch_open = (batch_count != 7'd0) & ~launch;
    wire       at_last = flag_eol & (list_here | flag_o_empty);
    wire       markers_known = flag_next_known & (~flag_eol | list_here | flag_o_known);

    wire read_list_row = ~hold & (reading | batch_open) & flag_ready & markers_known & (~at_last | end_ok);
    wire read_null_row = ~hold & ~reading & batch_open & flag_null & end_ok;
    wire pass_end = (read_list_row & at_last) | read_null_row;
    wire first_row = ~reading;

    // LIST VIEWS

    // The current pass sees its lists through the pass before it, which
    // owns a list until its write-back of that list is done. A pass that
    // ends now becomes that earlier pass for the next one.
    wire [1:0] block = blocked | ({direct_list, ~direct_list} & {2{direct_grant}});
    wire [7:0] rows [0:1];

    assign rows[0] = rows_p;
    assign rows[1] = rows_o;

    // The write-back clears the row count of a list when its first row is
    // read, so a count read in that same cycle is old.
    wire       row_zero = (row == 8'd0);
    wire [1:0] first_read = {list_here, ~list_here} & {2{row_zero}};

    wire [1:0] older_own;
    wire [1:0] ending_own;
    wire [7:0] older_written [0:1];
    wire [7:0] ending_written [0:1];

    genvar list;

    generate
        for (list = 0; list < 2; list = list + 1) begin : g_view
            assign older_own[list] = list_owned[{~parity, list[0]}];
            assign ending_own[list] = list_owned[{parity, list[0]}] | ((list_here == list[0]) & (reading | ~flag_null));
            assign older_written[list] = written_rows[{~parity, list[0]}*8 +: 8];
            assign ending_written[list] = first_read[list] ? 8'd0 : written_rows[{parity, list[0]}*8 +: 8];
        end
    endgenerate

    // CONTINUING PASS

    wire       own_here = older_own[list_here];
    wire [8:0] written_here = {1'b0, older_written[list_here]};
    wire [8:0] rows_here = {1'b0, rows[list_here]};
    wire       free_here = ~own_here & ~block[list_here];
    wire [8:0] row_0 = {1'b0, row};
    wire [8:0] row_1 = row_0 + 9'd1;
    wire [8:0] row_2 = row_0 + 9'd2;

    wire ready_0 = own_here ? (row_0 < written_here) : (free_here & (row_0 < rows_here));
    wire ready_1 = own_here ? (row_1 < written_here) : (free_here & (row_1 < rows_here));
    wire ready_2 = own_here ? (row_2 < written_here) : (free_here & (row_2 < rows_here));
    wire ends_1 = free_here & (row_1 >= rows_here);
    wire ends_2 = free_here & (row_2 >= rows_here);

    wire o_empty = ~older_own[1] & ~block[1] & (rows_o == 8'd0);
    wire o_ready = older_own[1] ? (older_written[1] != 8'd0) : (~block[1] & (rows_o != 8'd0));

    // NEW PASS

    // Flags for the first row of a pass, seen through either pass.
    wire [1:0] older_empty;
    wire [1:0] older_ready_0;
    wire [1:0] older_next_known;
    wire [1:0] older_ends;
    wire [1:0] ending_empty;
    wire [1:0] ending_ready_0;
    wire [1:0] ending_next_known;
    wire [1:0] ending_ends;

    generate
        for (list = 0; list < 2; list = list + 1) begin : g_first
            wire older_free = ~older_own[list] & ~block[list];
            wire ending_free = ~ending_own[list] & ~block[list];
            wire one_row = (rows[list] <= 8'd1);

            assign older_empty[list] = older_free & (rows[list] == 8'd0);
            assign older_ready_0[list] = older_own[list] ? (older_written[list] != 8'd0) : (older_free & (rows[list] != 8'd0));
            assign older_ends[list] = older_free & one_row;
            assign older_next_known[list] = older_ends[list] | (older_own[list] ? (older_written[list] > 8'd1) : (older_free & ~one_row));

            assign ending_empty[list] = ending_free & (rows[list] == 8'd0);
            assign ending_ready_0[list] = ending_own[list] ? (ending_written[list] != 8'd0) : (ending_free & (rows[list] != 8'd0));
            assign ending_ends[list] = ending_free & one_row;
            assign ending_next_known[list] = ending_ends[list] | (ending_own[list] ? (ending_written[list] > 8'd1) : (ending_free & ~one_row));
        end
    endgenerate

    wire older_start = older_empty[0];
    wire ending_start = ending_empty[0];

    // NEXT FLAGS

    reg [7:0] stay_flags;
    reg [7:0] advance_flags;
    reg [7:0] switch_flags;
    reg [7:0] new_flags;

    always @(*) begin
        if (reading) begin
            stay_flags = {1'b0, 1'b0, o_empty | o_ready, o_empty, ends_1 & tail_odd[list_here], ends_1, ready_1 | ends_1, ready_0};
        end else begin
            stay_flags = {older_empty[0] & older_empty[1], older_start, older_empty[1] | older_ready_0[1], older_empty[1],
                          older_ends[older_start] & tail_odd[older_start], older_ends[older_start],
                          older_next_known[older_start], older_ready_0[older_start]};
        end
        advance_flags = {1'b0, 1'b0, o_empty | o_ready, o_empty, ends_2 & tail_odd[list_here], ends_2, ready_2 | ends_2, ready_1};
        switch_flags = {1'b0, 1'b0, o_empty | o_ready, o_empty, older_ends[1] & tail_odd[1], older_ends[1], older_next_known[1], older_ready_0[1]};
        new_flags = {ending_empty[0] & ending_empty[1], ending_start, ending_empty[1] | ending_ready_0[1], ending_empty[1],
                     ending_ends[ending_start] & tail_odd[ending_start], ending_ends[ending_start],
                     ending_next_known[ending_start], ending_ready_0[ending_start]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            {flag_null, flag_start_o, flag_o_known, flag_o_empty, flag_mask, flag_eol, flag_next_known, flag_ready} <= 8'd0;
        end else if (pass_end) begin
            {flag_null, flag_start_o, flag_o_known, flag_o_empty, flag_mask, flag_eol, flag_next_known, flag_ready} <= new_flags;
        end else if (read_list_row & flag_eol) begin
            {flag_null, flag_start_o, flag_o_known, flag_o_empty, flag_mask, flag_eol, flag_next_known, flag_ready} <= switch_flags;
        end else if (read_list_row) begin
            {flag_null, flag_start_o, flag_o_known, flag_o_empty, flag_mask, flag_eol, flag_next_known, flag_ready} <= advance_flags;
        end else begin
            {flag_null, flag_start_o, flag_o_known, flag_o_empty, flag_mask, flag_eol, flag_next_known, flag_ready} <= stay_flags;
        end
    end

    // PASS REGISTERS

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            parity <= 1'b0;
            current_list <= 1'b0;
            row <= 8'd0;
            launch <= 1'b0;
            pass_ended <= 1'b0;
            eol_last_cycle <= 1'b0;
        end else begin
            eol_last_cycle <= read_list_row & flag_eol;
            launch <= first_row & (read_list_row | read_null_row);
            pass_ended <= pass_end;

            if (pass_end) begin
                reading <= 1'b0;
                parity <= ~parity;
                current_list <= 1'b0;
                row <= 8'd0;
            end else if (read_list_row) begin
                reading <= 1'b1;
                if (flag_eol) begin
                    current_list <= 1'b1;
                    row <= 8'd0;
                end else begin
                    current_list <= list_here;
                    row <= row_1[7:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (first_row) begin
            batch_size <= batch_count_next;
        end
        eol_parity <= parity;
        eol_list <= list_here;
    end

    // RESULT CREDITS

    // A pass takes its credits when its last row is read. The exact batch
    // size is known a cycle after the launch, so they are taken one cycle
    // later, which the gap rule makes harmless.
    always @(posedge clk) begin
        if (!rst_n) begin
            room <= RESULT_DEPTH;
            gap_count <= 7'd0;
            gap_open <= 1'b1;
        end else begin
            room <= room + {6'd0, credit_return} - (pass_ended ? batch_size : 7'd0);
            if (pass_end) begin
                gap_count <= GAP[6:0] - 7'd1;
                gap_open <= 1'b0;
            end else begin
                if (gap_count != 7'd0) begin
                    gap_count <= gap_count - 7'd1;
                end
                gap_open <= (gap_count <= 7'd1);
            end
        end
    end

    // LIST OWNERSHIP

    integer tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            list_owned <= 4'd0;
            list_eol_read <= 4'd0;
            blocked <= 2'd0;
        end else begin
            for (tag = 0; tag < 4; tag = tag + 1) begin
                if (list_done[tag]) begin
                    list_owned[tag] <= 1'b0;
                end
            end
            if (read_list_row) begin
                if (row_zero) begin
                    list_owned[{parity, list_here}] <= 1'b1;
                    list_eol_read[{parity, list_here}] <= 1'b0;
                end
                if (flag_eol) begin
                    list_eol_read[{parity, list_here}] <= 1'b1;
                end
            end
            if (direct_grant) begin
                blocked[direct_list] <= 1'b1;
            end else if (direct_written) begin
                blocked[direct_list] <= 1'b0;
            end
        end
    end

    assign list_start = {4{read_list_row & row_zero}} & (4'd1 << {parity, list_here});

    // READ REQUEST

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_ctrl <= 6'd0;
        end else begin
            read_valid <= read_list_row;
            if (read_list_row) begin
                read_ctrl <= {flag_mask, flag_eol, list_here, at_last, first_row, 1'b1};
            end else if (read_null_row) begin
                read_ctrl <= 6'b000110;
            end else begin
                read_ctrl <= 6'd0;
            end
        end
    end

    // The overflow list runs through the segments from the top down.
    always @(posedge clk) begin
        read_row <= {row[6:3] ^ {4{list_here}}, row[2:0]};
    end

    // STATUS

    assign list_ended = reading ? {~parity, ~parity, parity, parity} : 4'b1111;
    assign overflow_reading = reading & current_list;
    assign reading_parity = parity;

    assign idle = ~reading & ~launch & ~pass_ended & (list_owned == 4'd0) & (blocked == 2'd0) & (room == RESULT_DEPTH);

endmodule
