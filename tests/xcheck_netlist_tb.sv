// Unknowns after reset, netlist testbench

`timescale 1ns/1ps

module xcheck_netlist_tb;

    localparam real CLK_HALF = 5.0;
    localparam real PCLK_HALF = 12.0;
    localparam int CHECK_CYCLES = 400;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic        map_ready;
    logic        ps_valid;
    logic [31:0] ps_data;
    logic        ps_last;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_out;

    bonnethead_par dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .map_valid   (1'b0),
        .map_ready   (map_ready),
        .map_data    (32'h0),
        .map_index   (10'h0),
        .map_last    (1'b0),
        .ps_valid    (ps_valid),
        .ps_ready    (1'b0),
        .ps_data     (ps_data),
        .ps_last     (ps_last),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'h0),
        .apb_pwdata  (32'h0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'h0),
        .scan_out    (scan_out)
    );

    // Clocks, asynchronous to each other
    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    int unknown [5];
    int first [5];
    string names [5] = '{"map_ready", "ps_valid", "ps_last", "apb_pready", "apb_pslverr"};

    initial begin
        logic [4:0] controls;
        int failed;

        // Hold both resets over several edges of each clock, then release them apart
        $display("xcheck: resets asserted");
        #(40 * CLK_HALF);
        @(negedge clk) rst_n = 1'b1;
        $display("xcheck: rst_n released at %0t", $time);
        #(7 * CLK_HALF);
        @(negedge pclk) presetn = 1'b1;
        $display("xcheck: presetn released at %0t", $time);

        // Let the reset synchronizers release
        repeat (4) @(posedge pclk);
        repeat (4) @(posedge clk);

        // Sample the control outputs between rising edges
        for (int i = 0; i < 5; i++) begin
            unknown[i] = 0;
            first[i] = -1;
        end
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            controls = {map_ready, ps_valid, ps_last, apb_pready, apb_pslverr};
            for (int i = 0; i < 5; i++) begin
                if ($isunknown(controls[4 - i])) begin
                    if (first[i] < 0) first[i] = cycle;
                    unknown[i]++;
                end
            end
        end

        // Report each output
        failed = 0;
        for (int i = 0; i < 5; i++) begin
            if (unknown[i] == 0) begin
                $display("xcheck: %s known in all %0d cycles", names[i], CHECK_CYCLES);
            end else begin
                $display("xcheck: FAIL %s unknown in %0d of %0d cycles, first in cycle %0d", names[i], unknown[i],
                         CHECK_CYCLES, first[i]);
                failed++;
            end
        end
        if (failed == 0) $display("XCHECK PASS: 5 control outputs known after reset");
        else $error("XCHECK FAIL: %0d control outputs unknown after reset", failed);
        $finish;
    end

endmodule
