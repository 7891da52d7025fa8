// One-hot to index encoder

module camas_slice_encode #(
    parameter WIDTH = 32,
    parameter INDEX_WIDTH = 5
) (
    input  wire [WIDTH-1:0]       onehot,
    output reg  [INDEX_WIDTH-1:0] index
);

    integer bit_number;
    integer position;

    always @(*) begin
        index = {INDEX_WIDTH{1'b0}};
        for (bit_number = 0; bit_number < INDEX_WIDTH; bit_number = bit_number + 1) begin
            for (position = 0; position < WIDTH; position = position + 1) begin
                if (((position >> bit_number) & 1) == 1) begin
                    index[bit_number] = index[bit_number] | onehot[position];
                end
            end
        end
    end

endmodule
