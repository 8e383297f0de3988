module mle_writeback_miter (
    input          clk,
    input          rst_n,
    input  [4:0]   row_ctrl,
    input  [251:0] row_ent0,
    input  [251:0] row_ent1,
    input  [3:0]   list_start,
    input  [4:0]   segments_p,
    input  [4:0]   segments_o,
    input  [4:0]   free_segments,
    input          append_queued,
    input          append_parity,
    input          append_list,
    input  [251:0] append_entry,
    input          direct_valid,
    input          direct_half,
    input  [6:0]   direct_row
);

    // BOTH COPIES

    wire [31:0]  gold_written_rows, gate_written_rows;
    wire         gold_list_done, gate_list_done;
    wire [1:0]   gold_done_tag, gate_done_tag;
    wire [8:0]   gold_done_tail, gate_done_tail;
    wire [4:0]   gold_done_segments, gate_done_segments;
    wire         gold_append_written, gate_append_written;
    wire         gold_append_refused, gate_append_refused;
    wire         gold_direct_written, gate_direct_written;
    wire         gold_wr_en0, gate_wr_en0;
    wire [6:0]   gold_wr_addr0, gate_wr_addr0;
    wire [255:0] gold_wr_data0, gate_wr_data0;
    wire         gold_wr_en1, gate_wr_en1;
    wire [6:0]   gold_wr_addr1, gate_wr_addr1;
    wire [255:0] gold_wr_data1, gate_wr_data1;
    wire         gold_idle, gate_idle;

    mle_writeback gold (
        .clk(clk), .rst_n(rst_n), .row_ctrl(row_ctrl), .row_ent0(row_ent0), .row_ent1(row_ent1),
        .list_start(list_start), .segments_p(segments_p), .segments_o(segments_o),
        .free_segments(free_segments), .written_rows(gold_written_rows),
        .list_done(gold_list_done), .done_tag(gold_done_tag), .done_tail(gold_done_tail),
        .done_segments(gold_done_segments),
        .append_queued(append_queued), .append_parity(append_parity), .append_list(append_list),
        .append_entry(append_entry), .append_written(gold_append_written),
        .append_refused(gold_append_refused),
        .direct_valid(direct_valid), .direct_half(direct_half), .direct_row(direct_row),
        .direct_written(gold_direct_written),
        .ram_wr_en0(gold_wr_en0), .ram_wr_addr0(gold_wr_addr0), .ram_wr_data0(gold_wr_data0),
        .ram_wr_en1(gold_wr_en1), .ram_wr_addr1(gold_wr_addr1), .ram_wr_data1(gold_wr_data1),
        .idle(gold_idle)
    );

    mle_writeback_mutant gate (
        .clk(clk), .rst_n(rst_n), .row_ctrl(row_ctrl), .row_ent0(row_ent0), .row_ent1(row_ent1),
        .list_start(list_start), .segments_p(segments_p), .segments_o(segments_o),
        .free_segments(free_segments), .written_rows(gate_written_rows),
        .list_done(gate_list_done), .done_tag(gate_done_tag), .done_tail(gate_done_tail),
        .done_segments(gate_done_segments),
        .append_queued(append_queued), .append_parity(append_parity), .append_list(append_list),
        .append_entry(append_entry), .append_written(gate_append_written),
        .append_refused(gate_append_refused),
        .direct_valid(direct_valid), .direct_half(direct_half), .direct_row(direct_row),
        .direct_written(gate_direct_written),
        .ram_wr_en0(gate_wr_en0), .ram_wr_addr0(gate_wr_addr0), .ram_wr_data0(gate_wr_data0),
        .ram_wr_en1(gate_wr_en1), .ram_wr_addr1(gate_wr_addr1), .ram_wr_data1(gate_wr_data1),
        .idle(gate_idle)
    );

    // IDLE ROW BEHIND A QUEUED APPEND
    // Assumed here and proved on the list pipeline by the idle row proof

    wire append_here_before;

    append_idle_rule #(
        .PROVE (0)
    ) u_rule (
        .clk                (clk),
        .rst_n              (rst_n),
        .row_ctrl           (row_ctrl),
        .append_queued      (append_queued),
        .append_parity      (append_parity),
        .append_list        (append_list),
        .parity             (),
        .append_here_before (append_here_before)
    );

    initial assume (!rst_n);

    // REACH

    always @(*) begin
        cover (rst_n && append_here_before);
        cover (rst_n && gold_append_written);
    end

    // SAME PORTS

    always @(*) begin
        assert (gold_written_rows == gate_written_rows);
        assert (gold_list_done == gate_list_done);
        assert (gold_done_tag == gate_done_tag);
        assert (gold_done_tail == gate_done_tail);
        assert (gold_done_segments == gate_done_segments);
        assert (gold_append_written == gate_append_written);
        assert (gold_append_refused == gate_append_refused);
        assert (gold_direct_written == gate_direct_written);
        assert (gold_wr_en0 == gate_wr_en0);
        assert (gold_wr_addr0 == gate_wr_addr0);
        assert (gold_wr_data0 == gate_wr_data0);
        assert (gold_wr_en1 == gate_wr_en1);
        assert (gold_wr_addr1 == gate_wr_addr1);
        assert (gold_wr_data1 == gate_wr_data1);
        assert (gold_idle == gate_idle);
    end

endmodule
