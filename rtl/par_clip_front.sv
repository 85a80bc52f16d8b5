// Clip lane front end

module par_clip_front (
    input  logic               clk,
    input  logic signed [17:0] y_i,
    input  logic signed [17:0] y_q,
    input  logic               clip_pass,
    input  logic               thresh_on,
    input  logic        [34:0] thresh4_sq,
    input  logic        [12:0] lg_thresh2,
    output logic        [16:0] scale,
    output logic               clipped
);

    import par_datapath_pkg::LOG_TABLE;
    import par_datapath_pkg::EXP_TABLE;

    logic signed [17:0] operand_i;
    logic signed [17:0] operand_q;
    logic signed [35:0] product_i;
    logic signed [35:0] product_q;
    logic        [34:0] square_i;
    logic        [34:0] square_q;
    logic               pass_1;
    logic        [35:0] power;
    logic        [43:0] power_ext;
    logic         [5:0] lead;
    logic         [5:0] exponent;
    logic         [7:0] fraction;
    logic               over_2;
    logic        [13:0] lg_power;
    logic signed [14:0] ratio;
    logic               over_3;
    logic               below;
    logic        [15:0] gain;

    // Square both components, isolated outside a clip pass
    always_comb begin
        operand_i = y_i & {18{clip_pass}};
        operand_q = y_q & {18{clip_pass}};
        product_i = operand_i * operand_i;
        product_q = operand_q * operand_q;
    end

    always_ff @(posedge clk) begin
        square_i <= product_i[34:0];
        square_q <= product_q[34:0];
        pass_1 <= clip_pass & thresh_on;
    end

    // Compare the power with the threshold and normalize it
    always_comb begin
        power = 36'(square_i) + 36'(square_q);
        lead = '0;
        for (int k = 0; k < 36; k++) begin
            if (power[k])
                lead = 6'(k);
        end
        power_ext = {power, 8'd0};
    end

    always_ff @(posedge clk) begin
        exponent <= lead;
        fraction <= power_ext[lead +: 8];
        over_2 <= pass_1 && (power > 36'(thresh4_sq));
    end

    // Take the logarithm and subtract that of the threshold
    always_comb begin
        lg_power = {exponent, LOG_TABLE[fraction]};
    end

    always_ff @(posedge clk) begin
        ratio <= signed'(15'(lg_power)) - signed'(15'({lg_thresh2, 1'b0}));
        over_3 <= over_2;
    end

    // Look up the gain and shift it into range
    // A ratio at or below zero can come from table rounding on a clipped sample, so it takes the full gain.
    always_comb begin
        below = (ratio <= 15'sd0);
        gain = EXP_TABLE[ratio[8:1]] >> ratio[13:9];
    end

    always_ff @(posedge clk) begin
        clipped <= over_3;
        if (!over_3)
            scale <= 17'd65536;
        else if (below)
            scale <= 17'd65535;
        else
            scale <= 17'(gain);
    end

endmodule
