module append_idle_rule #(
    parameter PROVE = 0
) (
    input       clk,
    input       rst_n,
    input [4:0] row_ctrl,
    input       append_queued,
    input       append_parity,
    input       append_list,
    output reg  parity,
    output reg  append_here_before
);

    // The pass parity is counted from the rows as the write-back counts it
    wire row_pass_last = row_ctrl[2];
    wire row_end = row_ctrl[0] & row_ctrl[4];

    always @(posedge clk) begin
        if (!rst_n) begin
            parity <= 1'b0;
            append_here_before <= 1'b0;
        end else begin
            if (row_pass_last)
                parity <= ~parity;
            append_here_before <= row_end & append_queued & (append_parity == parity)
                                  & (append_list == row_ctrl[3]);
        end
    end

    // The row after the end of a list that takes a queued append carries no
    // list entries
    always @(*) begin
        if (rst_n && append_here_before) begin
            if (PROVE)
                assert (!row_ctrl[0]);
            else
                assume (!row_ctrl[0]);
        end
    end

endmodule
