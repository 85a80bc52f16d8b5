// Output drain

module par_drain
    import par_pkg::*;
#(
    parameter int DEPTH = OUTPUT_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        credit_return,
    output logic        step_valid,
    output logic [11:0] step_count,
    output logic        step_last,
    output logic        done
);

    // The zero written behind the last read reaches its bank WRITE_OFFSET cycles after the step.
    localparam int TAIL = WRITE_OFFSET + 2;

    logic        active;
    logic [12:0] sample;
    logic [5:0]  credits;
    logic [5:0]  tail;
    logic        issue;

    assign issue = active && !sample[12] && credits != '0;

    // Issue one read a cycle while the output buffer has room for it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            sample <= '0;
            credits <= 6'(DEPTH);
            tail <= '0;
            step_valid <= 1'b0;
            step_count <= '0;
            step_last <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            step_valid <= issue;
            step_count <= sample[11:0];
            step_last <= (sample[11:0] == 12'hfff);
            credits <= credits - 6'(issue) + 6'(credit_return);

            if (start) begin
                active <= 1'b1;
                sample <= '0;
                tail <= '0;
            end else if (issue) begin
                sample <= sample + 13'd1;
            end else if (active && sample[12]) begin
                tail <= tail + 6'd1;
                if (tail == 6'(TAIL)) begin
                    active <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
