// Clip and twiddle lane

module par_lane #(
    parameter bit TWIDDLED = 1'b1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic signed [17:0] y_i,
    input  logic signed [17:0] y_q,
    input  logic               clip_pass,
    input  logic               clip_ahead,
    input  logic               thresh_on,
    input  logic        [34:0] thresh4_sq,
    input  logic        [12:0] lg_thresh2,
    input  logic signed [17:0] w_i,
    input  logic signed [17:0] w_q,
    output logic signed [15:0] z_i,
    output logic signed [15:0] z_q,
    output logic               clipped
);

    localparam int FRONT_CYCLES = 4;
    localparam int MULTIPLY_CYCLES = 3;

    logic signed [17:0] delay_i [FRONT_CYCLES];
    logic signed [17:0] delay_q [FRONT_CYCLES];
    logic        [16:0] scale;
    logic               front_clipped;
    logic signed [17:0] factor_i;
    logic signed [17:0] factor_q;
    logic               clipped_delay [MULTIPLY_CYCLES];

    // Delay the sample over the front end
    always_ff @(posedge clk) begin
        delay_i[0] <= y_i;
        delay_q[0] <= y_q;
        for (int k = 1; k < FRONT_CYCLES; k++) begin
            delay_i[k] <= delay_i[k - 1];
            delay_q[k] <= delay_q[k - 1];
        end
    end

    // Track the clip window
    // The front is clocked from the first clip sample until its stages have flushed to a low flag.
    logic                  clip_now;
    logic [FRONT_CYCLES:1] clip_after;
    logic                  in_reset;
    logic                  window_open;
    logic                  front_gate_on;
    logic                  front_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_now <= 1'b0;
            clip_after <= '0;
        end else begin
            clip_now <= clip_ahead;
            clip_after <= {clip_after[FRONT_CYCLES-1:1], clip_now};
        end
    end

    // Open the gate through reset too, since the front has no reset and must flush to unity scale
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    assign window_open = clip_now || clip_after != '0;
    assign front_gate_on = window_open || in_reset;

    par_clock_gate u_front_gate (
        .clk     (clk),
        .enable  (front_gate_on),
        .scan_en (scan_en),
        .gclk    (front_clk)
    );

    par_clip_front u_front (
        .clk        (front_clk),
        .y_i        (y_i),
        .y_q        (y_q),
        .clip_pass  (clip_now),
        .thresh_on  (thresh_on),
        .thresh4_sq (thresh4_sq),
        .lg_thresh2 (lg_thresh2),
        .scale      (scale),
        .clipped    (front_clipped)
    );

    // Take the clip scale in place of the twiddle
    generate
        if (TWIDDLED) begin : g_twiddle
            always_comb begin
                factor_i = front_clipped ? signed'({1'b0, scale}) : w_i;
                factor_q = front_clipped ? 18'sd0 : w_q;
            end
        end else begin : g_scale
            always_comb begin
                factor_i = signed'({1'b0, scale});
                factor_q = 18'sd0;
            end
        end
    endgenerate

    par_cmul #(
        .TWIDDLED (TWIDDLED)
    ) u_multiply (
        .clk (clk),
        .y_i (delay_i[FRONT_CYCLES - 1]),
        .y_q (delay_q[FRONT_CYCLES - 1]),
        .w_i (factor_i),
        .w_q (factor_q),
        .z_i (z_i),
        .z_q (z_q)
    );

    // Carry the clip flag along the multiplier
    always_ff @(posedge clk) begin
        clipped_delay[0] <= front_clipped;
        for (int k = 1; k < MULTIPLY_CYCLES; k++)
            clipped_delay[k] <= clipped_delay[k - 1];
    end

    assign clipped = clipped_delay[MULTIPLY_CYCLES - 1];

    // Check the window and the flushed front
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (clip_now == clip_pass)
            else $error("clip window out of step with the clip pass");
        end
        if (rst_n && !window_open) begin
            assert (!front_clipped && scale == 17'd65536)
            else $error("clip front not flushed outside the clip window");
        end
    end

endmodule
