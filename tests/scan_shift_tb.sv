// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 8192;
    localparam int EXTRA = 200;
    localparam real HALF_PERIOD = 20.0;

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
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int          length [CHAINS];
    bit          invert [CHAINS];
    logic        sent [CHAINS][MAX_LENGTH];
    logic        seen [CHAINS][MAX_LENGTH];
    int          cycles;
    int          failed;

    // Find the delay at which a chain's output repeats its input, or -1
    function automatic int measured_length(int chain);
        for (int delay = 1; delay < cycles - 32; delay++) begin
            automatic bit match = 1'b1;
            for (int t = delay; t < cycles && match; t++) begin
                match = seen[chain][t] === (sent[chain][t - delay] ^ invert[chain]);
            end
            if (match) return delay;
        end
        return -1;
    endfunction

    initial begin
        int longest;
        int seed;

        // Read the chain lengths and inversions
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN FAIL: no +length%0d", chain);
            end
            invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) ? value[0] : 1'b0;
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_LENGTH) $fatal(1, "SCAN FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_LENGTH);
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("scan shift: %0d cycles, seed %0d", cycles, seed);

        // Pulse both resets in test mode, then hold them off
        #(4 * HALF_PERIOD);
        rst_n = 1'b1;
        presetn = 1'b1;
        #(4 * HALF_PERIOD);

        // Shift a random sequence into every chain, both clocks together
        scan_en = 1'b1;
        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][t] = 1'($urandom());
                scan_in[chain] = sent[chain][t];
            end
            #(HALF_PERIOD);
            for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
            clk = 1'b1;
            pclk = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
            pclk = 1'b0;
            if (t % 500 == 0) $display("scan shift: cycle %0d", t);
        end

        // Compare each chain's output with its input, delayed by its length
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int errors = 0;
            automatic int first = -1;
            for (int t = length[chain]; t < cycles; t++) begin
                if (seen[chain][t] !== (sent[chain][t - length[chain]] ^ invert[chain])) begin
                    if (first < 0) first = t;
                    errors++;
                end
            end
            if (errors == 0) begin
                $display("scan shift: chain %0d: %0d flip-flops, %0d bits out as shifted in", chain, length[chain],
                         cycles - length[chain]);
            end else begin
                $display("scan shift: FAIL chain %0d: %0d of %0d bits differ, first at cycle %0d; expected length %0d, measured %0d",
                         chain, errors, cycles - length[chain], first, length[chain], measured_length(chain));
                failed++;
            end
        end

        if (failed == 0) $display("SCAN PASS: %0d chains", CHAINS);
        else $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
