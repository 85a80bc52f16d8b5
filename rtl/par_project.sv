// Projection lane

module par_project (
    input  logic               clk,
    input  logic         [1:0] mode,
    input  logic signed [15:0] z_i,
    input  logic signed [15:0] z_q,
    input  logic signed [15:0] x0_i,
    input  logic signed [15:0] x0_q,
    output logic signed [15:0] o_i,
    output logic signed [15:0] o_q
);

    localparam logic [1:0] MODE_PASS = 2'd0;
    localparam logic [1:0] MODE_ZERO = 2'd1;
    localparam logic [1:0] MODE_RESTORE = 2'd2;

    logic keep_i;
    logic keep_q;

    // Keep a data component at or beyond the original on its side
    always_comb begin
        keep_i = x0_i[15] ? (z_i <= x0_i) : (z_i >= x0_i);
        keep_q = x0_q[15] ? (z_q <= x0_q) : (z_q >= x0_q);
    end

    always_ff @(posedge clk) begin
        case (mode)
            MODE_PASS: begin
                o_i <= z_i;
                o_q <= z_q;
            end
            MODE_ZERO: begin
                o_i <= '0;
                o_q <= '0;
            end
            MODE_RESTORE: begin
                o_i <= x0_i;
                o_q <= x0_q;
            end
            default: begin
                o_i <= keep_i ? z_i : x0_i;
                o_q <= keep_q ? z_q : x0_q;
            end
        endcase
    end

endmodule
