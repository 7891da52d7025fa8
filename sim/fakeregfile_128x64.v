// 128x64 register file simulation model

module fakeregfile_128x64 (
    input  wire          rclk,
    input  wire          ren_in,
    input  wire [6:0]    raddr_in,
    output reg  [63:0]   rdata_out,
    input  wire          wclk,
    input  wire          wen_in,
    input  wire [6:0]    waddr_in,
    input  wire [63:0]   wdata_in,
    input  wire [63:0]   wmask_in
);

    // Contents power up unknown and are never reset
    reg [63:0] memory [0:127];

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Both gated clocks come from one clock, so a write enable seen at a read
    // edge means that the same edge writes. The written bits then read unknown.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
