// Round-robin arbiter

module camas_slice_arbiter #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] request,
    input  wire [WIDTH-1:0] last,
    output wire [WIDTH-1:0] grant,
    output wire             granted
);

    // Set every bit that has a set bit below it, in log2(WIDTH) levels
    function [WIDTH-1:0] below;
        input [WIDTH-1:0] bits;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < WIDTH; step = step * 2) begin
                below = below | (below << step);
            end
        end
    endfunction

    wire [WIDTH-1:0] after_last;
    wire [WIDTH-1:0] upper;
    wire [WIDTH-1:0] upper_first;
    wire [WIDTH-1:0] lower_first;

    // Prefer requests after the last grant, then wrap to the lowest
    assign after_last = below(last);
    assign upper = request & after_last;
    assign upper_first = upper & ~below(upper);
    assign lower_first = request & ~below(request);
    assign grant = (|upper) ? upper_first : lower_first;
    assign granted = |request;

endmodule
