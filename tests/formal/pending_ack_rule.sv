module pending_ack_rule #(
    parameter PROVE = 0
) (
    input  started,
    input  command_pending,
    input  command_ack,
    input  core_in_reset
);

    // A pending command never meets a high acknowledge outside the core
    // reset, from the first hclk edge of the run on
    always @(*) begin
        if (started) begin
            if (PROVE)
                assert (!(command_pending && command_ack && !core_in_reset));
            else
                assume (!(command_pending && command_ack && !core_in_reset));
        end
    end

endmodule
