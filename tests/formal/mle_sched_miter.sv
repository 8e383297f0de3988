module mle_sched_miter (
    input         clk,
    input         rst_n,
    input  [6:0]  batch_count,
    input  [6:0]  batch_bound,
    input  [6:0]  batch_count_next,
    input  [1:0]  tail_odd,
    input  [7:0]  rows_p,
    input  [7:0]  rows_o,
    input  [31:0] written_rows,
    input         list_done,
    input  [1:0]  done_tag,
    input         direct_request,
    input         direct_list,
    input         direct_written,
    input         queued_valid,
    input         queued_parity,
    input         queued_list,
    input         credit_return
);

    // BOTH COPIES

    wire [3:0] done = {4{list_done}} & (4'd1 << done_tag);

    wire       gold_launch, gate_launch;
    wire [3:0] gold_list_start, gate_list_start;
    wire [3:0] gold_list_owned, gate_list_owned;
    wire [3:0] gold_list_eol_read, gate_list_eol_read;
    wire [3:0] gold_list_ended, gate_list_ended;
    wire       gold_overflow_reading, gate_overflow_reading;
    wire       gold_reading_parity, gate_reading_parity;
    wire       gold_direct_grant, gate_direct_grant;
    wire       gold_read_valid, gate_read_valid;
    wire [6:0] gold_read_row, gate_read_row;
    wire [5:0] gold_read_ctrl, gate_read_ctrl;
    wire       gold_idle, gate_idle;

    mle_sched #(
        .SLOTS(6), .TURN(2)
    ) gold (
        .clk(clk), .rst_n(rst_n),
        .batch_count(batch_count), .batch_bound(batch_bound), .batch_count_next(batch_count_next),
        .launch(gold_launch), .tail_odd(tail_odd), .rows_p(rows_p), .rows_o(rows_o),
        .written_rows(written_rows), .list_done(done), .list_start(gold_list_start),
        .list_owned(gold_list_owned), .list_eol_read(gold_list_eol_read), .list_ended(gold_list_ended),
        .overflow_reading(gold_overflow_reading), .reading_parity(gold_reading_parity),
        .direct_request(direct_request), .direct_list(direct_list), .direct_grant(gold_direct_grant),
        .direct_written(direct_written),
        .queued_valid(queued_valid), .queued_parity(queued_parity), .queued_list(queued_list),
        .credit_return(credit_return),
        .read_valid(gold_read_valid), .read_row(gold_read_row), .read_ctrl(gold_read_ctrl),
        .idle(gold_idle)
    );

    mle_sched_mutant #(
        .SLOTS(6), .TURN(2)
    ) gate (
        .clk(clk), .rst_n(rst_n),
        .batch_count(batch_count), .batch_bound(batch_bound), .batch_count_next(batch_count_next),
        .launch(gate_launch), .tail_odd(tail_odd), .rows_p(rows_p), .rows_o(rows_o),
        .written_rows(written_rows), .list_done(done), .list_start(gate_list_start),
        .list_owned(gate_list_owned), .list_eol_read(gate_list_eol_read), .list_ended(gate_list_ended),
        .overflow_reading(gate_overflow_reading), .reading_parity(gate_reading_parity),
        .direct_request(direct_request), .direct_list(direct_list), .direct_grant(gate_direct_grant),
        .direct_written(direct_written),
        .queued_valid(queued_valid), .queued_parity(queued_parity), .queued_list(queued_list),
        .credit_return(credit_return),
        .read_valid(gate_read_valid), .read_row(gate_read_row), .read_ctrl(gate_read_ctrl),
        .idle(gate_idle)
    );

    // INPUT RULES
    // The run starts in the core reset, and the write-back ends a list only
    // for a tag whose pass owns it and has read its last row (list pipeline
    // proof)

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (rst_n && list_done)
            assume (gold_list_owned[done_tag] && gold_list_eol_read[done_tag]);
    end

    // REACH
    // The mutated term differs, a direct append to the overflow list is
    // granted while the pass reads the priority list and the pass then reads
    // the overflow list, and a request is refused while the pass is past the
    // priority list's end

    reg overflow_granted;

    always @(posedge clk) begin
        if (!rst_n || gold_launch)
            overflow_granted <= 1'b0;
        else if (gold_direct_grant && direct_list && gold_read_valid && !gold_read_ctrl[3] && !gold_read_ctrl[4])
            overflow_granted <= 1'b1;
    end

    always @(*) begin
        cover (rst_n && gold.free_here != gate.free_here);
        cover (rst_n && overflow_granted && gold_read_valid && gold_read_ctrl[3]);
        cover (rst_n && direct_request && direct_list && gold_overflow_reading && !gold_direct_grant);
    end

    // SAME PORTS

    always @(*) begin
        assert (gold_launch == gate_launch);
        assert (gold_list_start == gate_list_start);
        assert (gold_list_owned == gate_list_owned);
        assert (gold_list_eol_read == gate_list_eol_read);
        assert (gold_list_ended == gate_list_ended);
        assert (gold_overflow_reading == gate_overflow_reading);
        assert (gold_reading_parity == gate_reading_parity);
        assert (gold_direct_grant == gate_direct_grant);
        assert (gold_read_valid == gate_read_valid);
        assert (gold_read_row == gate_read_row);
        assert (gold_read_ctrl == gate_read_ctrl);
        assert (gold_idle == gate_idle);
    end

endmodule
