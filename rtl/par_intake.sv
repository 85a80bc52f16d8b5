// Mapper intake

module par_intake (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              test_mode,

    // Mapper link
    input  logic              map_valid,
    output logic              map_ready,
    input  logic [31:0]       map_data,
    input  logic [9:0]        map_index,
    input  logic              map_last,

    // Error pulses and status
    output logic              index_error,
    output logic              dup_error,
    output logic [1:0]        half_full,

    // Halves
    output logic [1:0]        half_closed,
    input  logic [1:0]        half_release,
    output logic [1:0][511:0] present,

    // Engine reads
    input  logic              x0_half,
    input  logic              x0_en0,
    input  logic [8:0]        x0_addr0,
    input  logic              x0_en1,
    input  logic [8:0]        x0_addr1,
    output logic [31:0]       x0_rdata0,
    output logic [31:0]       x0_rdata1
);

    logic        take;
    logic        word_valid;
    logic [31:0] word_data;
    logic [9:0]  word_index;
    logic        word_last;

    logic [8:0]  offset;
    logic [8:0]  slot;
    logic        in_window;
    logic        seen;
    logic        keep;
    logic        close;

    logic        fill_half;
    logic        fill_next;
    logic [1:0]  closed;
    logic [1:0]  closed_next;
    logic [1:0]  closed_late;
    logic        ready_same;
    logic        ready_other;

    logic        write_valid;
    logic        write_half;
    logic [8:0]  write_slot;
    logic [31:0] write_data;

    logic        write0;
    logic        write1;
    logic        en0_i0;
    logic        en0_i1;
    logic [8:0]  addr0_i0;
    logic [8:0]  addr0_i1;
    logic [31:0] rdata0_i0;
    logic [31:0] rdata0_i1;
    logic [31:0] rdata1_i0;
    logic [31:0] rdata1_i1;

    // Register the mapper word at the boundary
    assign take = map_valid && map_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            word_data <= map_data;
            word_index <= map_index;
            word_last <= map_last;
        end
    end

    // Check the window and the presence of the slot
    assign offset = word_index[8:0];
    assign slot = {word_index[9], word_index[7:0]};
    assign in_window = offset >= 9'd35 && offset <= 9'd290;
    assign seen = fill_half ? present[1][slot] : present[0][slot];
    assign keep = word_valid && in_window;
    assign close = word_valid && word_last;

    // Track the halves
    assign fill_next = fill_half ^ close;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            closed_next[h] = (closed[h] && !half_release[h]) || (close && fill_half == 1'(h));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
            closed <= '0;
            closed_late <= '0;
        end else begin
            fill_half <= fill_next;
            closed <= closed_next;
            closed_late <= closed;
        end
    end

    // Offer the link only when the next word has a free half
    // A word taken now is written into the half after next if it closes its own half, so the
    // ready flop looks at the mapper's last flag directly. The logic from the ports is one mux.
    assign ready_same = !closed_next[fill_next];
    assign ready_other = !closed_next[!fill_next];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_ready <= 1'b0;
        end else if (take && map_last) begin
            map_ready <= ready_other;
        end else begin
            map_ready <= ready_same;
        end
    end

    // Show a half to the engine once its last write has reached the macro
    assign half_closed = closed & closed_late;
    assign half_full = closed;

    // Set presence bits, and clear them on release
    // A duplicate sets a bit that is already set, so the set does not wait for the lookup.
    // Each half is clocked only in the cycles in which one of its bits can change.
    for (genvar h = 0; h < 2; h++) begin : g_present
        logic [511:0] bits;
        logic [511:0] bits_next;
        logic         gate_on;
        logic         half_clk;

        always_comb begin
            bits_next = bits;
            if (half_release[h] && closed[h]) begin
                bits_next = '0;
            end else if (keep && fill_half == 1'(h)) begin
                bits_next[slot] = 1'b1;
            end
        end

        // Open the gate while reset is held, so that a simulation starting in reset applies it
        assign gate_on = (keep && fill_half == 1'(h)) || (half_release[h] && closed[h]) || !rst_n;

        par_clock_gate u_gate (
            .clk     (clk),
            .enable  (gate_on),
            .scan_en (scan_en),
            .gclk    (half_clk)
        );

        always_ff @(posedge half_clk or negedge rst_n) begin
            if (!rst_n) begin
                bits <= '0;
            end else begin
                bits <= bits_next;
            end
        end

        assign present[h] = bits;

        // Check that no bit would change behind the closed gate
        always_ff @(posedge clk) begin
            if (!gate_on) begin
                assert (bits_next == bits)
                else $error("presence bits of half %0d change behind a closed gate", h);
            end
        end
    end

    // Report dropped words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            index_error <= 1'b0;
            dup_error <= 1'b0;
        end else begin
            write_valid <= keep && !seen;
            index_error <= word_valid && !in_window;
            dup_error <= keep && seen;
        end
    end

    // Register the write for the macro
    always_ff @(posedge clk) begin
        write_half <= fill_half;
        write_slot <= slot;
        write_data <= word_data;
    end

    // Mux the macro ports
    // Port 0 of the half being written takes the write, and the engine's request otherwise.
    assign write0 = write_valid && !write_half;
    assign write1 = write_valid && write_half;
    assign en0_i0 = write0 || (!x0_half && x0_en0);
    assign en0_i1 = write1 || (x0_half && x0_en0);
    assign addr0_i0 = write0 ? write_slot : x0_addr0;
    assign addr0_i1 = write1 ? write_slot : x0_addr0;

    par_sram u_i0 (
        .clk       (clk),
        .test_mode (test_mode),
        .en0       (en0_i0),
        .we0       (write0),
        .addr0     (addr0_i0),
        .wdata0    (write_data),
        .rdata0    (rdata0_i0),
        .en1       (!x0_half && x0_en1),
        .addr1     (x0_addr1),
        .rdata1    (rdata1_i0)
    );

    par_sram u_i1 (
        .clk       (clk),
        .test_mode (test_mode),
        .en0       (en0_i1),
        .we0       (write1),
        .addr0     (addr0_i1),
        .wdata0    (write_data),
        .rdata0    (rdata0_i1),
        .en1       (x0_half && x0_en1),
        .addr1     (x0_addr1),
        .rdata1    (rdata1_i1)
    );

    // Return the processing half's read data
    assign x0_rdata0 = x0_half ? rdata0_i1 : rdata0_i0;
    assign x0_rdata1 = x0_half ? rdata1_i1 : rdata1_i0;

endmodule
