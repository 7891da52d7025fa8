// Two-stage synchronizer

module camas_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // The stages have no reset, so that each side sees the other's true
    // level right after its own reset.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
