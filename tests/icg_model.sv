// Clock gate model of the kit cell for the benches: the enable is latched
// while the clock is low, and SE forces it on

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // The latch must be an always_latch, or Verilator can order the gated
    // clock behind the flip-flops on the free clock.
    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
