module list_pipeline #(
    parameter SLOTS = 6
) (
    input          clk,
    input          rst_n_sync,

    input  [6:0]   batch_count,
    input  [6:0]   batch_bound,
    input  [6:0]   batch_count_next,
    input          credit_return,

    input  [8:0]   tail_p,
    input  [8:0]   tail_o,
    input  [7:0]   rows_p,
    input  [7:0]   rows_o,
    input  [4:0]   segments_p,
    input  [4:0]   segments_o,
    input  [4:0]   free_segments,
    input          handle_valid,
    input  [7:0]   handle,
    input  [8:0]   free_handles,

    input          cmd_valid,
    input  [1:0]   cmd_op,
    input          cmd_list,
    input  [251:0] cmd_entry,
    input  [63:0]  cmd_buffer,
    input          mbist_busy,
    input          buffer_ack,

    input  [251:0] row_ent0,
    input  [251:0] row_ent1
);

    // RESET
    // As in the top, the units take the core reset through a register

    reg core_reset_n;

    always @(posedge clk)
        core_reset_n <= rst_n_sync;

    // SEQUENCER

    wire         launch;
    wire [1:0]   done_tag;
    wire         list_done;
    wire [31:0]  written_rows;
    wire [3:0]   list_start;
    wire [3:0]   list_owned;
    wire [3:0]   list_eol_read;
    wire [3:0]   list_ended;
    wire         overflow_reading;
    wire         reading_parity;
    wire         direct_request;
    wire         direct_list;
    wire         direct_grant;
    wire         direct_written;
    wire         queued_valid;
    wire         queued_parity;
    wire         queued_list;
    wire         read_valid;
    wire [6:0]   read_row;
    wire [5:0]   read_ctrl;

    mle_sched #(
        .SLOTS (SLOTS),
        .TURN  (2)
    ) u_sched (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .batch_count      (batch_count),
        .batch_bound      (batch_bound),
        .batch_count_next (batch_count_next),
        .launch           (launch),
        .tail_odd         ({tail_o[0], tail_p[0]}),
        .rows_p           (rows_p),
        .rows_o           (rows_o),
        .written_rows     (written_rows),
        .list_done        ({4{list_done}} & (4'd1 << done_tag)),
        .list_start       (list_start),
        .list_owned       (list_owned),
        .list_eol_read    (list_eol_read),
        .list_ended       (list_ended),
        .overflow_reading (overflow_reading),
        .reading_parity   (reading_parity),
        .direct_request   (direct_request),
        .direct_list      (direct_list),
        .direct_grant     (direct_grant),
        .direct_written   (direct_written),
        .queued_valid     (queued_valid),
        .queued_parity    (queued_parity),
        .queued_list      (queued_list),
        .credit_return    (credit_return),
        .read_valid       (read_valid),
        .read_row         (read_row),
        .read_ctrl        (read_ctrl),
        .idle             ()
    );

    // ROW CONTROL
    // The write-back sees the sequencer's control words 68 cycles late and
    // nothing else (row path proof). Each row also carries the parity of its
    // pass, counted at the sequencer, to the write-back.

    wire [4:0] row_ctrl;
    wire       row_parity;
    reg        read_parity;

    always @(posedge clk) begin
        if (!core_reset_n)
            read_parity <= 1'b0;
        else if (read_ctrl[2])
            read_parity <= ~read_parity;
    end

    row_delay #(
        .WIDTH (5),
        .DEPTH (68)
    ) u_delay (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (read_ctrl[4:0]),
        .q     (row_ctrl)
    );

    row_delay #(
        .WIDTH (1),
        .DEPTH (68)
    ) u_parity (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (read_parity),
        .q     (row_parity)
    );

    // WRITE-BACK

    wire         append_written;
    wire         append_refused;
    wire         direct_valid;
    wire         direct_half;
    wire [6:0]   direct_row;
    wire [251:0] append_entry;
    wire [8:0]   done_tail;
    wire [4:0]   done_segments;

    mle_writeback u_writeback (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .row_ctrl       (row_ctrl),
        .row_ent0       (row_ent0),
        .row_ent1       (row_ent1),
        .list_start     (list_start),
        .segments_p     (segments_p),
        .segments_o     (segments_o),
        .free_segments  (free_segments),
        .written_rows   (written_rows),
        .list_done      (list_done),
        .done_tag       (done_tag),
        .done_tail      (done_tail),
        .done_segments  (done_segments),
        .append_queued  (queued_valid),
        .append_parity  (queued_parity),
        .append_list    (queued_list),
        .append_entry   (append_entry),
        .append_written (append_written),
        .append_refused (append_refused),
        .direct_valid   (direct_valid),
        .direct_half    (direct_half),
        .direct_row     (direct_row),
        .direct_written (direct_written),
        .ram_wr_en0     (),
        .ram_wr_addr0   (),
        .ram_wr_data0   (),
        .ram_wr_en1     (),
        .ram_wr_addr1   (),
        .ram_wr_data1   (),
        .idle           ()
    );

    // COMMANDS

    wire cmd_done;

    mle_command u_command (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_list       (cmd_list),
        .cmd_entry      (cmd_entry),
        .cmd_buffer     (cmd_buffer),
        .cmd_done       (cmd_done),
        .cmd_code       (),
        .cmd_handle     (),
        .cmd_counts     (),
        .cmd_free       (),
        .mbist_busy     (mbist_busy),
        .tail_p         (tail_p),
        .tail_o         (tail_o),
        .free_segments  (free_segments),
        .handle_valid   (handle_valid),
        .handle         (handle),
        .free_handles   (free_handles),
        .handle_take    (),
        .handle_take_id (),
        .list_owned     (list_owned),
        .list_eol_read  (list_eol_read),
        .list_ended     (list_ended),
        .overflow_reading (overflow_reading),
        .reading_parity (reading_parity),
        .direct_request (direct_request),
        .direct_list    (direct_list),
        .direct_grant   (direct_grant),
        .direct_valid   (direct_valid),
        .direct_half    (direct_half),
        .direct_row     (direct_row),
        .direct_written (direct_written),
        .queued_valid   (queued_valid),
        .queued_parity  (queued_parity),
        .queued_list    (queued_list),
        .append_entry   (append_entry),
        .append_written (append_written),
        .append_refused (append_refused),
        .buffer_write   (),
        .buffer_handle  (),
        .buffer_data    (),
        .buffer_ack     (buffer_ack),
        .idle           ()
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

    // The register port loads a command only when it takes a request, which
    // it does with cmd_valid low, and lowers cmd_valid only after cmd_done
    // or in the core reset (command hold proof)
    reg       cmd_valid_before;
    reg [1:0] cmd_op_before;
    reg       cmd_list_before;
    reg       cmd_done_before;
    reg       core_reset_n_before;
    reg       started = 1'b0;

    always @(posedge clk) begin
        cmd_valid_before <= cmd_valid;
        cmd_op_before <= cmd_op;
        cmd_list_before <= cmd_list;
        cmd_done_before <= cmd_done;
        core_reset_n_before <= core_reset_n;
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n_sync && reset_cycles == 3'd0 && !core_reset_n);
        if (reset_cycles != 3'd0 && reset_cycles != 3'd4)
            assume (!rst_n_sync);
        if (started && (cmd_op != cmd_op_before || cmd_list != cmd_list_before))
            assume (!cmd_valid_before);
        if (started && cmd_valid_before && !cmd_valid)
            assume (cmd_done_before || !core_reset_n_before);
    end

    // RULE

    wire rule_parity;
    wire append_here_before;

    append_idle_rule #(
        .PROVE (1)
    ) u_rule (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .row_ctrl           (row_ctrl),
        .append_queued      (queued_valid),
        .append_parity      (queued_parity),
        .append_list        (queued_list),
        .parity             (rule_parity),
        .append_here_before (append_here_before)
    );

    // The write-back counts the same pass parity as the sequencer
    always @(*)
        if (core_reset_n)
            assert (rule_parity == row_parity && u_writeback.parity == rule_parity);

    // A queued append meets the end of its list at the write-back
    always @(*)
        cover (core_reset_n && append_here_before);

    // INVARIANTS
    // Proved together with the rule. They tie each row in flight to the
    // sequencer's view when it was read, and the sequencer's list ownership
    // to the passes, so that the proof closes by induction.

    wire [339:0] ctrl_line = u_delay.line;
    wire [67:0]  parity_line = u_parity.line;
    wire [3:0]   owned = u_sched.list_owned;
    wire [3:0]   eol_read = u_sched.list_eol_read;
    wire         sched_parity = u_sched.parity;
    wire         reading = u_sched.reading;
    wire         current_list = u_sched.current_list;
    wire [7:0]   row = u_sched.row;
    wire         list_here = reading ? current_list : u_sched.flag_start_o;
    wire [1:0]   read_tag = {read_parity, read_ctrl[3]};
    wire         end_pending = u_writeback.end_pending;
    wire [1:0]   end_tag = u_writeback.end_tag;

    // Rows in flight. Ends ahead of a stage are the tags whose last row has
    // been read before the row at that stage.
    wire [3:0] ends_ahead [0:68];

    assign ends_ahead[68] = 4'd0;

    genvar stage;

    generate
        for (stage = 0; stage < 68; stage = stage + 1) begin : g_stage
            wire [4:0] ctrl = ctrl_line[5*stage +: 5];
            wire [1:0] tag = {parity_line[stage], ctrl[3]};
            wire [4:0] behind;

            if (stage == 0) begin : g_head
                assign behind = read_ctrl[4:0];
            end else begin : g_line
                assign behind = ctrl_line[5*(stage-1) +: 5];
            end

            assign ends_ahead[stage] = ends_ahead[stage+1] | ({4{ctrl[0] & ctrl[4]}} & (4'd1 << tag));

            always @(*) begin
                if (core_reset_n) begin
                    if (!ctrl[0])
                        assert (ctrl == 5'b00000 || ctrl == 5'b00110);
                    if (ctrl[0] && ctrl[2])
                        assert (ctrl[4]);
                    if (ctrl[0])
                        assert (owned[tag]);
                    if (ctrl[0] && ctrl[4])
                        assert (eol_read[tag]);
                    if (ctrl[0])
                        assert (!ends_ahead[stage+1][tag]);
                    if (ctrl[0] && ctrl[4] && behind[0])
                        assert (!(queued_valid && {queued_parity, queued_list} == tag));
                    if (ctrl[0] && end_pending)
                        assert (tag != end_tag);
                    if (ctrl[0] && list_done)
                        assert (tag != done_tag);
                    if (stage < 67)
                        assert (parity_line[stage] == (parity_line[stage+1] ^ ctrl_line[5*(stage+1)+2]));
                end
            end
        end
    endgenerate

    // The row in the sequencer's read register
    always @(*) begin
        if (core_reset_n) begin
            assert (read_parity == (parity_line[0] ^ ctrl_line[2]));
            assert (sched_parity == (read_parity ^ read_ctrl[2]));
            assert (u_sched.eol_last_cycle == (read_ctrl[0] && read_ctrl[4]));
            if (u_sched.eol_last_cycle)
                assert (u_sched.eol_parity == read_parity && u_sched.eol_list == read_ctrl[3]);
            if (read_ctrl[0])
                assert (owned[read_tag]);
            if (read_ctrl[0] && read_ctrl[4])
                assert (eol_read[read_tag]);
            if (read_ctrl[0])
                assert (!ends_ahead[0][read_tag]);
            if (read_ctrl[0] && end_pending)
                assert (read_tag != end_tag);
            if (read_ctrl[0] && list_done)
                assert (read_tag != done_tag);
        end
    end

    // A command in progress has cmd_valid high and no answer yet, so its list
    // and parity hold
    wire command_active = u_command.state != 3'd0 && u_command.state != 3'd7;

    always @(*)
        if (core_reset_n && command_active)
            assert (cmd_valid_before && !cmd_done);

    // List ownership by passes. A pass reads the first row of a list only
    // when the pass two before has finished with it.
    always @(*) begin
        if (core_reset_n) begin
            if (!reading)
                assert (!owned[{sched_parity, 1'b0}] && !owned[{sched_parity, 1'b1}]
                        && row == 8'd0 && !current_list);
            if (reading && !current_list)
                assert (!owned[{sched_parity, 1'b1}] && row != 8'd0);
            if (reading && current_list && row == 8'd0)
                assert (!owned[{sched_parity, 1'b1}]);
            if (reading && current_list)
                assert (!owned[{!sched_parity, 1'b0}]);
            if (reading && row != 8'd0)
                assert (owned[{sched_parity, current_list}] && !eol_read[{sched_parity, current_list}]);
            if (u_sched.flag_eol)
                assert (!owned[{!sched_parity, list_here}]);
            if (u_sched.flag_o_empty)
                assert (!owned[{!sched_parity, 1'b1}]);
            if (!reading && u_sched.flag_start_o)
                assert (!owned[{!sched_parity, 1'b0}]);
            if (u_sched.flag_null)
                assert (!owned[{!sched_parity, 1'b0}] && !owned[{!sched_parity, 1'b1}]);
            if (end_pending)
                assert (owned[end_tag] && eol_read[end_tag]);
            if (list_done)
                assert (owned[done_tag] && eol_read[done_tag]);
        end
    end

endmodule
