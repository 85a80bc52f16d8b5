// Pulse-shaper link

module par_output
    import par_pkg::*;
#(
    parameter int DEPTH = OUTPUT_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Samples from the drain
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic        in_last,
    output logic        credit_return,

    // Link
    output logic        ps_valid,
    output logic [31:0] ps_data,
    output logic        ps_last,
    input  logic        ps_ready,
    output logic        symbol_sent
);

    localparam int PW = $clog2(DEPTH);

    logic        arrive_valid;
    logic [31:0] arrive_data;
    logic        arrive_last;

    // Register the samples on arrival from the centre band
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        arrive_data <= in_data;
        arrive_last <= in_last;
    end

    // Buffer
    // The drain issues a read only against a credit, so the buffer never overflows.
    // Pointers carry a wrap bit, so that ps_ready drives no adder on its way to a flop.
    logic [32:0] buffer [DEPTH];
    logic [PW:0] write_ptr;
    logic [PW:0] read_ptr;
    logic        filled;
    logic        pop;
    logic        buffer_gate_on;
    logic        buffer_clk;

    assign filled = (write_ptr != read_ptr);
    assign pop = filled && (!ps_valid || ps_ready);

    // Clock the entries only when a sample arrives
    assign buffer_gate_on = arrive_valid;

    par_clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (buffer_gate_on),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (arrive_valid) begin
            buffer[write_ptr[PW-1:0]] <= {arrive_last, arrive_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            credit_return <= 1'b0;
        end else begin
            if (arrive_valid) begin
                write_ptr <= write_ptr + (PW+1)'(1);
            end
            if (pop) begin
                read_ptr <= read_ptr + (PW+1)'(1);
            end
            credit_return <= pop;
        end
    end

    // Hold each sample on the port until it is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ps_valid <= 1'b0;
            ps_last <= 1'b0;
            symbol_sent <= 1'b0;
        end else begin
            symbol_sent <= ps_valid && ps_ready && ps_last;
            if (pop) begin
                ps_valid <= 1'b1;
                ps_last <= buffer[read_ptr[PW-1:0]][32];
            end else if (ps_ready) begin
                ps_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            ps_data <= buffer[read_ptr[PW-1:0]][31:0];
        end
    end

    // Check the credit scheme
    always_ff @(posedge clk) begin
        if (arrive_valid && !pop) begin
            assert (write_ptr != {~read_ptr[PW], read_ptr[PW-1:0]})
            else $error("output buffer overflow");
        end
    end

    // Check that no entry is written behind the closed gate
    always_ff @(posedge clk) begin
        if (rst_n && !buffer_gate_on) begin
            assert (!arrive_valid)
            else $error("output buffer written behind a closed gate");
        end
    end

endmodule
