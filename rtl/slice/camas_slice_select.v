// One-hot word selector

module camas_slice_select #(
    parameter COUNT = 32,
    parameter WIDTH = 8
) (
    input  wire [COUNT-1:0]       select,
    input  wire [COUNT*WIDTH-1:0] words,
    output reg  [WIDTH-1:0]       word
);

    integer position;

    always @(*) begin
        word = {WIDTH{1'b0}};
        for (position = 0; position < COUNT; position = position + 1) begin
            word = word | (words[position*WIDTH +: WIDTH] & {WIDTH{select[position]}});
        end
    end

endmodule
