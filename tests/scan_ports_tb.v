// Scan ports of the RTL
//
// In the RTL, every scan_out port is driven low and scan_in is unread; the
// chains exist only after scan insertion (doc/interface.rst, Ports). This
// bench checks the first half at the top's 17 scan_out ports and at the
// 4 scan_out ports of each of the five partition instances inside it, at
// every edge of both clocks, through reset and idle cycles in func mode,
// shift mode and func mode again, with scan_in random in every core cycle.
// It prints SCAN-PORTS PASS or SCAN-PORTS FAIL last.

`timescale 1ns / 1ps

module scan_ports_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_clk = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg  [16:0]  scan_in = 17'd0;
    wire         crd_valid;
    wire [4:0]   crd_port;
    wire [7:0]   crd_queue;
    wire         dlv_valid;
    wire [4:0]   dlv_cq;
    wire [159:0] dlv_data;
    wire         ring_out_valid;
    wire [15:0]  ring_out_data;
    wire [16:0]  scan_out;

    camas_evs dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enq_valid      (1'b0),
        .enq_data       (160'd0),
        .crd_valid      (crd_valid),
        .crd_port       (crd_port),
        .crd_queue      (crd_queue),
        .dlv_valid      (dlv_valid),
        .dlv_cq         (dlv_cq),
        .dlv_data       (dlv_data),
        .cmp_valid      (1'b0),
        .cmp_token      (32'd0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks at their functional periods
    always #0.5555 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Every scan_out port by name: the top's, then each partition's
    localparam PORTS = 6;
    wire [16:0] port_value [0:PORTS-1];
    reg  [8*24-1:0] port_name [0:PORTS-1];

    assign port_value[0] = scan_out;
    assign port_value[1] = {13'd0, dut.u_slice0.scan_out};
    assign port_value[2] = {13'd0, dut.u_slice1.scan_out};
    assign port_value[3] = {13'd0, dut.u_delivery.scan_out};
    assign port_value[4] = {13'd0, dut.u_slice2.scan_out};
    assign port_value[5] = {13'd0, dut.u_slice3.scan_out};

    initial begin
        port_name[0] = "camas_evs scan_out";
        port_name[1] = "u_slice0 scan_out";
        port_name[2] = "u_slice1 scan_out";
        port_name[3] = "u_delivery scan_out";
        port_name[4] = "u_slice2 scan_out";
        port_name[5] = "u_slice3 scan_out";
    end

    // Compare every port with 0 at both edges of each clock
    integer samples = 0;
    integer errors = 0;
    integer first_report [0:PORTS-1];
    integer index;

    initial begin
        for (index = 0; index < PORTS; index = index + 1) begin
            first_report[index] = 0;
        end
    end

    task sample;
        integer port;
        begin
            samples = samples + 1;
            for (port = 0; port < PORTS; port = port + 1) begin
                if (port_value[port] !== 17'd0) begin
                    errors = errors + 1;
                    if (!first_report[port]) begin
                        first_report[port] = 1;
                        if (port == 0) begin
                            $display("ERROR %0s reads %b at %0.3f ns with scan_en %b, expected 0", port_name[port],
                                     port_value[port], $realtime, scan_en);
                        end else begin
                            $display("ERROR %0s reads %b at %0.3f ns with scan_en %b, expected 0", port_name[port],
                                     port_value[port][3:0], $realtime, scan_en);
                        end
                    end
                end
            end
        end
    endtask

    always @(clk) begin
        #0.1 sample;
    end

    always @(ring_clk) begin
        #0.1 sample;
    end

    // A new random scan input after every core edge
    integer seed = 1;

    always @(negedge clk) begin
        scan_in = $random(seed);
    end

    initial begin
        $display("scan-ports: reset of both domains, func mode");
        repeat (100) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (100) @(negedge clk);
        $display("scan-ports: shift mode");
        scan_en = 1'b1;
        repeat (200) @(negedge clk);
        $display("scan-ports: func mode");
        scan_en = 1'b0;
        repeat (100) @(negedge clk);
        $display("scan-ports: %0d samples of %0d ports, %0d not 0", samples, PORTS, errors);
        if (samples > 0 && errors == 0) begin
            $display("SCAN-PORTS PASS");
        end else begin
            $display("SCAN-PORTS FAIL");
        end
        $finish;
    end

endmodule
