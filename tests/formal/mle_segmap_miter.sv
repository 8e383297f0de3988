module mle_segmap_miter (
    input       clk,
    input       rst_n,
    input       clear,
    input       list_done,
    input       done_list,
    input [8:0] done_tail,
    input [4:0] done_segments,
    input       direct_done,
    input       direct_list,
    input       handle_take,
    input [7:0] handle_take_id,
    input       handle_free,
    input [7:0] handle_free_id
);

    // BOTH COPIES

    wire [8:0] gold_tail_p, gate_tail_p;
    wire [8:0] gold_tail_o, gate_tail_o;
    wire [7:0] gold_rows_p, gate_rows_p;
    wire [7:0] gold_rows_o, gate_rows_o;
    wire [4:0] gold_segments_p, gate_segments_p;
    wire [4:0] gold_segments_o, gate_segments_o;
    wire [4:0] gold_free_segments, gate_free_segments;
    wire       gold_handle_valid, gate_handle_valid;
    wire [7:0] gold_handle, gate_handle;
    wire [8:0] gold_free_handles, gate_free_handles;

    mle_segmap gold (
        .clk(clk), .rst_n(rst_n), .clear(clear),
        .tail_p(gold_tail_p), .tail_o(gold_tail_o), .rows_p(gold_rows_p), .rows_o(gold_rows_o),
        .segments_p(gold_segments_p), .segments_o(gold_segments_o), .free_segments(gold_free_segments),
        .list_done(list_done), .done_list(done_list), .done_tail(done_tail), .done_segments(done_segments),
        .direct_done(direct_done), .direct_list(direct_list),
        .handle_valid(gold_handle_valid), .handle(gold_handle), .free_handles(gold_free_handles),
        .handle_take(handle_take), .handle_take_id(handle_take_id),
        .handle_free(handle_free), .handle_free_id(handle_free_id)
    );

    mle_segmap_mutant gate (
        .clk(clk), .rst_n(rst_n), .clear(clear),
        .tail_p(gate_tail_p), .tail_o(gate_tail_o), .rows_p(gate_rows_p), .rows_o(gate_rows_o),
        .segments_p(gate_segments_p), .segments_o(gate_segments_o), .free_segments(gate_free_segments),
        .list_done(list_done), .done_list(done_list), .done_tail(done_tail), .done_segments(done_segments),
        .direct_done(direct_done), .direct_list(direct_list),
        .handle_valid(gate_handle_valid), .handle(gate_handle), .free_handles(gate_free_handles),
        .handle_take(handle_take), .handle_take_id(handle_take_id),
        .handle_free(handle_free), .handle_free_id(handle_free_id)
    );

    initial assume (!rst_n);

    // SAME PORTS

    always @(*) begin
        assert (gold_tail_p == gate_tail_p);
        assert (gold_tail_o == gate_tail_o);
        assert (gold_rows_p == gate_rows_p);
        assert (gold_rows_o == gate_rows_o);
        assert (gold_segments_p == gate_segments_p);
        assert (gold_segments_o == gate_segments_o);
        assert (gold_free_segments == gate_free_segments);
        assert (gold_handle_valid == gate_handle_valid);
        assert (gold_handle == gate_handle);
        assert (gold_free_handles == gate_free_handles);
    end

endmodule
