// Twiddle unit

module par_twiddle (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               tw_we,
    input  logic         [8:0] tw_addr,
    input  logic        [31:0] tw_wdata,
    input  logic               req,
    input  logic               dir,
    input  logic               pass0,
    input  logic        [11:0] e1,
    input  logic        [11:0] e2,
    input  logic        [11:0] e3,
    output logic signed [17:0] wa_i [1:3],
    output logic signed [17:0] wa_q [1:3],
    output logic signed [17:0] wb_i [1:3],
    output logic signed [17:0] wb_q [1:3]
);

    localparam int READ_CYCLES = 3;
    localparam logic [16:0] ONE = 17'd65536;
    localparam logic [16:0] HALF_ROOT = 17'd46341;

    logic        [11:0] exponent [1:3];
    logic         [8:0] address [1:3];
    logic               read_en;
    logic               write_en;
    logic         [8:0] t0_addr0;
    logic         [8:0] t0_addr1;
    logic         [8:0] t1_addr1;
    logic        [31:0] write_data;
    logic        [31:0] t0_rdata0;
    logic        [31:0] t0_rdata1;
    logic        [31:0] t1_rdata1;
    logic        [31:0] entry [1:3];
    logic         [2:0] octant [READ_CYCLES][1:3];
    logic               exact [READ_CYCLES][1:3];
    logic               inverse [READ_CYCLES];
    logic               rotate [READ_CYCLES];
    logic         [2:0] oct;
    logic               swap;
    logic        [16:0] cos_mag;
    logic        [16:0] sin_mag;
    logic signed [17:0] cos_w [1:3];
    logic signed [17:0] sin_w [1:3];
    logic signed [18:0] sum_1;
    logic signed [18:0] diff_1;
    logic signed [18:0] sum_3;
    logic signed [18:0] diff_3;
    logic signed [18:0] rot_1_a;
    logic signed [18:0] rot_1_b;
    logic signed [18:0] rot_3_a;
    logic signed [18:0] rot_3_b;
    logic signed [17:0] fold_i [1:3];
    logic signed [17:0] fold_q [1:3];
    logic signed [18:0] rot_1_a_q;
    logic signed [18:0] rot_1_b_q;
    logic signed [18:0] rot_3_a_q;
    logic signed [18:0] rot_3_b_q;
    logic               inverse_4;
    logic               rotate_4;
    logic signed [17:0] k_a [1:3];
    logic signed [17:0] k_b [1:3];

    // Return clamp((x * 46341 + 32768) >>> 16, -65536, 65536)
    function automatic logic signed [17:0] k_scale(input logic signed [18:0] x);
        logic signed [35:0] product;
        logic signed [19:0] scaled;
        product = x * 36'sd46341 + 36'sd32768;
        scaled = 20'(product >>> 16);
        if (scaled > 20'sd65536)
            return 18'sd65536;
        if (scaled < -20'sd65536)
            return -18'sd65536;
        return 18'(scaled);
    endfunction

    // Address the entry of r in even octants and of 512 - r in odd ones
    always_comb begin
        exponent[1] = e1;
        exponent[2] = e2;
        exponent[3] = e3;
        for (int m = 1; m <= 3; m++) begin
            if (exponent[m][9])
                address[m] = 9'd0 - exponent[m][8:0];
            else
                address[m] = exponent[m][8:0];
        end
    end

    // Register the table ports
    // A write from the registers takes port 0 of both copies; it only comes while no read is in progress.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            write_en <= 1'b0;
        end else begin
            read_en <= req;
            write_en <= tw_we;
        end
    end

    always_ff @(posedge clk) begin
        t0_addr0 <= tw_we ? tw_addr : address[1];
        t0_addr1 <= address[2];
        t1_addr1 <= address[3];
        write_data <= tw_wdata;
    end

    par_sram u_t0 (
        .clk       (clk),
        .test_mode (test_mode),
        .en0       (read_en | write_en),
        .we0       (write_en),
        .addr0     (t0_addr0),
        .wdata0    (write_data),
        .rdata0    (t0_rdata0),
        .en1       (read_en),
        .addr1     (t0_addr1),
        .rdata1    (t0_rdata1)
    );

    par_sram u_t1 (
        .clk       (clk),
        .test_mode (test_mode),
        .en0       (write_en),
        .we0       (write_en),
        .addr0     (t0_addr0),
        .wdata0    (write_data),
        .rdata0    (),
        .en1       (read_en),
        .addr1     (t1_addr1),
        .rdata1    (t1_rdata1)
    );

    // Carry the octants and modes to the read data
    always_ff @(posedge clk) begin
        for (int m = 1; m <= 3; m++) begin
            octant[0][m] <= exponent[m][11:9];
            exact[0][m] <= (exponent[m][8:0] == 9'd0);
        end
        inverse[0] <= dir;
        rotate[0] <= pass0;
        for (int k = 1; k < READ_CYCLES; k++) begin
            octant[k] <= octant[k - 1];
            exact[k] <= exact[k - 1];
            inverse[k] <= inverse[k - 1];
            rotate[k] <= rotate[k - 1];
        end
    end

    // Fold the entry into its octant
    always_comb begin
        entry[1] = t0_rdata0;
        entry[2] = t0_rdata1;
        entry[3] = t1_rdata1;
        for (int m = 1; m <= 3; m++) begin
            oct = octant[READ_CYCLES - 1][m];
            swap = oct[0] ^ oct[1];
            if (exact[READ_CYCLES - 1][m]) begin
                cos_mag = oct[0] ? HALF_ROOT : (oct[1] ? 17'd0 : ONE);
                sin_mag = oct[0] ? HALF_ROOT : (oct[1] ? ONE : 17'd0);
            end else begin
                cos_mag = {1'b0, swap ? entry[m][15:0] : entry[m][31:16]};
                sin_mag = {1'b0, swap ? entry[m][31:16] : entry[m][15:0]};
            end
            if (oct[2] ^ oct[1])
                cos_w[m] = -signed'({1'b0, cos_mag});
            else
                cos_w[m] = signed'({1'b0, cos_mag});
            if (oct[2] ^ inverse[READ_CYCLES - 1])
                sin_w[m] = -signed'({1'b0, sin_mag});
            else
                sin_w[m] = signed'({1'b0, sin_mag});
        end
    end

    // Form the sums that the pass-0 rotation scales
    always_comb begin
        sum_1 = 19'(cos_w[1]) + 19'(sin_w[1]);
        diff_1 = 19'(cos_w[1]) - 19'(sin_w[1]);
        sum_3 = 19'(cos_w[3]) + 19'(sin_w[3]);
        diff_3 = 19'(cos_w[3]) - 19'(sin_w[3]);
        if (inverse[READ_CYCLES - 1]) begin
            rot_1_a = sum_1;
            rot_1_b = -diff_1;
            rot_3_a = -diff_3;
            rot_3_b = -sum_3;
        end else begin
            rot_1_a = diff_1;
            rot_1_b = sum_1;
            rot_3_a = -sum_3;
            rot_3_b = diff_3;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 1; m <= 3; m++) begin
            fold_i[m] <= cos_w[m];
            fold_q[m] <= sin_w[m];
        end
        rot_1_a_q <= rot_1_a;
        rot_1_b_q <= rot_1_b;
        rot_3_a_q <= rot_3_a;
        rot_3_b_q <= rot_3_b;
        inverse_4 <= inverse[READ_CYCLES - 1];
        rotate_4 <= rotate[READ_CYCLES - 1];
    end

    // Rotate the second butterfly's twiddles in pass 0
    always_comb begin
        k_a[1] = k_scale(rot_1_a_q);
        k_b[1] = k_scale(rot_1_b_q);
        k_a[3] = k_scale(rot_3_a_q);
        k_b[3] = k_scale(rot_3_b_q);
        if (inverse_4) begin
            k_a[2] = fold_q[2];
            k_b[2] = -fold_i[2];
        end else begin
            k_a[2] = -fold_q[2];
            k_b[2] = fold_i[2];
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 1; m <= 3; m++) begin
            wa_i[m] <= fold_i[m];
            wa_q[m] <= fold_q[m];
            wb_i[m] <= rotate_4 ? k_a[m] : fold_i[m];
            wb_q[m] <= rotate_4 ? k_b[m] : fold_q[m];
        end
    end

endmodule
