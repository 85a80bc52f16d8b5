// Radix-4 butterfly

module par_butterfly (
    input  logic               clk,
    input  logic               dir,
    input  logic signed [15:0] x_i [0:3],
    input  logic signed [15:0] x_q [0:3],
    output logic signed [17:0] y_i [0:3],
    output logic signed [17:0] y_q [0:3]
);

    logic               fft;
    logic signed [16:0] a_i;
    logic signed [16:0] a_q;
    logic signed [16:0] b_i;
    logic signed [16:0] b_q;
    logic signed [16:0] c_i;
    logic signed [16:0] c_q;
    logic signed [16:0] d_i;
    logic signed [16:0] d_q;

    // Add and subtract the input pairs
    always_ff @(posedge clk) begin
        fft <= dir;
        a_i <= 17'(x_i[0]) + 17'(x_i[2]);
        a_q <= 17'(x_q[0]) + 17'(x_q[2]);
        b_i <= 17'(x_i[0]) - 17'(x_i[2]);
        b_q <= 17'(x_q[0]) - 17'(x_q[2]);
        c_i <= 17'(x_i[1]) + 17'(x_i[3]);
        c_q <= 17'(x_q[1]) + 17'(x_q[3]);
        d_i <= 17'(x_i[1]) - 17'(x_i[3]);
        d_q <= 17'(x_q[1]) - 17'(x_q[3]);
    end

    // Combine into the four outputs
    // The inverse transform takes b + j d for output 1; the forward one swaps outputs 1 and 3.
    always_ff @(posedge clk) begin
        y_i[0] <= 18'(a_i) + 18'(c_i);
        y_q[0] <= 18'(a_q) + 18'(c_q);
        y_i[2] <= 18'(a_i) - 18'(c_i);
        y_q[2] <= 18'(a_q) - 18'(c_q);
        if (fft) begin
            y_i[1] <= 18'(b_i) + 18'(d_q);
            y_q[1] <= 18'(b_q) - 18'(d_i);
            y_i[3] <= 18'(b_i) - 18'(d_q);
            y_q[3] <= 18'(b_q) + 18'(d_i);
        end else begin
            y_i[1] <= 18'(b_i) - 18'(d_q);
            y_q[1] <= 18'(b_q) + 18'(d_i);
            y_i[3] <= 18'(b_i) + 18'(d_q);
            y_q[3] <= 18'(b_q) - 18'(d_i);
        end
    end

endmodule
