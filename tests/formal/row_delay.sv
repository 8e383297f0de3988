module row_delay #(
    parameter WIDTH = 5,
    parameter DEPTH = 68
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH*DEPTH-1:0] line;

    always @(posedge clk) begin
        if (!rst_n)
            line <= {WIDTH*DEPTH{1'b0}};
        else
            line <= {line[WIDTH*(DEPTH-1)-1:0], d};
    end

    assign q = line[WIDTH*DEPTH-1 -: WIDTH];

endmodule
