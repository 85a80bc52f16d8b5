// Transform engine

module par_engine
    import par_pkg::*;
#(
    parameter int PPC = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              test_mode,

    // Settings
    input  logic              run,
    input  logic [5:0]        iter,
    input  logic [14:0]       thresh,
    input  logic [27:0]       part_en,

    // Status
    output logic              busy,
    output logic              sweep,
    output logic              symbol_sent,
    output logic [17:0]       clip_count,
    output logic              clip_count_valid,

    // Twiddle table writes
    input  logic              tw_we,
    input  logic [8:0]        tw_addr,
    input  logic [31:0]       tw_wdata,

    // Intake halves
    input  logic [1:0]        half_closed,
    output logic [1:0]        half_release,
    output logic              x0_half,
    output logic              x0_en0,
    output logic [8:0]        x0_addr0,
    output logic              x0_en1,
    output logic [8:0]        x0_addr1,
    input  logic [31:0]       x0_rdata0,
    input  logic [31:0]       x0_rdata1,

    // Carrier table
    input  logic [1:0][511:0] present,
    input  logic [511:0]      carrier_type,

    // Pulse-shaper link
    output logic              ps_valid,
    output logic [31:0]       ps_data,
    output logic              ps_last,
    input  logic              ps_ready
);

    localparam int BUTTERFLIES = PPC / 4;

    // Sequencer
    logic        step_valid;
    step_kind_t  step_kind;
    logic        step_dir;
    logic [2:0]  step_pass;
    logic        step_clip;
    logic        step_proj;
    logic [11:0] step_count;
    logic        drain_start;
    logic        drain_done;
    logic [27:0] symbol_part_en;
    logic        thresh_on;
    logic [34:0] thresh4_sq;
    logic [12:0] lg_thresh2;
    logic [PPC-1:0] lane_clipped;
    logic        clip_valid;

    par_sequencer #(
        .PPC (PPC)
    ) u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .iter             (iter),
        .thresh           (thresh),
        .part_en          (part_en),
        .half_closed      (half_closed),
        .half_release     (half_release),
        .half             (x0_half),
        .symbol_part_en   (symbol_part_en),
        .thresh_on        (thresh_on),
        .thresh4_sq       (thresh4_sq),
        .lg_thresh2       (lg_thresh2),
        .step_valid       (step_valid),
        .step_kind        (step_kind),
        .step_dir         (step_dir),
        .step_pass        (step_pass),
        .step_clip        (step_clip),
        .step_proj        (step_proj),
        .step_count       (step_count),
        .drain_start      (drain_start),
        .drain_done       (drain_done),
        .clipped          (lane_clipped),
        .clip_valid       (clip_valid),
        .busy             (busy),
        .sweep            (sweep),
        .clip_count       (clip_count),
        .clip_count_valid (clip_count_valid)
    );

    // Drain
    logic        drain_valid;
    logic [11:0] drain_count;
    logic        drain_last;
    logic        credit_return;

    par_drain u_drain (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (drain_start),
        .credit_return (credit_return),
        .step_valid    (drain_valid),
        .step_count    (drain_count),
        .step_last     (drain_last),
        .done          (drain_done)
    );

    // Address generator
    logic [BANKS-1:0]       rd_en;
    logic [BANKS-1:0][8:0]  rd_row;
    logic [PPC-1:0][2:0]    rd_sel;
    logic                   bfly_dir;
    logic                   lane_clip;
    logic                   clip_ahead;
    logic                   tw_req;
    logic                   tw_dir;
    logic                   tw_pass0;
    logic [11:0]            tw_e1;
    logic [11:0]            tw_e2;
    logic [11:0]            tw_e3;
    logic                   lane_rotate;
    logic [PPC-1:0][1:0]    proj_mode;
    logic [BANKS-1:0]       wr_en;
    logic [BANKS-1:0]       wr_zero;
    logic [BANKS-1:0]       wr_load;
    logic [BANKS-1:0][2:0]  wr_sel;
    logic [BANKS-1:0][8:0]  wr_row;
    logic                   out_valid;
    logic                   out_last;

    par_addr_gen #(
        .PPC (PPC)
    ) u_addr_gen (
        .clk          (clk),
        .rst_n        (rst_n),
        .seq_valid    (step_valid),
        .seq_kind     (step_kind),
        .seq_dir      (step_dir),
        .seq_pass     (step_pass),
        .seq_clip     (step_clip),
        .seq_proj     (step_proj),
        .seq_count    (step_count),
        .drain_valid  (drain_valid),
        .drain_count  (drain_count),
        .drain_last   (drain_last),
        .half         (x0_half),
        .present      (present),
        .carrier_type (carrier_type),
        .part_en      (symbol_part_en),
        .rd_en        (rd_en),
        .rd_row       (rd_row),
        .rd_sel       (rd_sel),
        .bfly_dir     (bfly_dir),
        .lane_clip    (lane_clip),
        .clip_ahead   (clip_ahead),
        .tw_req       (tw_req),
        .tw_dir       (tw_dir),
        .tw_pass0     (tw_pass0),
        .tw_e1        (tw_e1),
        .tw_e2        (tw_e2),
        .tw_e3        (tw_e3),
        .lane_rotate  (lane_rotate),
        .x0_en0       (x0_en0),
        .x0_addr0     (x0_addr0),
        .x0_en1       (x0_en1),
        .x0_addr1     (x0_addr1),
        .proj_mode    (proj_mode),
        .clip_valid   (clip_valid),
        .wr_en        (wr_en),
        .wr_zero      (wr_zero),
        .wr_load      (wr_load),
        .wr_sel       (wr_sel),
        .wr_row       (wr_row),
        .out_valid    (out_valid),
        .out_last     (out_last)
    );

    // Working banks
    logic [BANKS-1:0][31:0] bank_rdata;
    logic [BANKS-1:0]       bank_wr_en;
    logic [BANKS-1:0][8:0]  bank_wr_row;
    logic [BANKS-1:0][31:0] bank_wr_data;

    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        par_bank u_bank (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .rd_en     (rd_en[k]),
            .rd_row    (rd_row[k]),
            .rd_data   (bank_rdata[k]),
            .wr_en     (bank_wr_en[k]),
            .wr_row    (bank_wr_row[k]),
            .wr_data   (bank_wr_data[k])
        );
    end

    // Read crossbar
    logic [PPC-1:0][31:0] lane_in;

    par_read_xbar #(
        .LANES (PPC)
    ) u_read_xbar (
        .clk       (clk),
        .bank_data (bank_rdata),
        .sel       (rd_sel),
        .lane_data (lane_in)
    );

    // Twiddles
    logic signed [17:0] wa_i [1:3];
    logic signed [17:0] wa_q [1:3];
    logic signed [17:0] wb_i [1:3];
    logic signed [17:0] wb_q [1:3];

    par_twiddle u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .tw_we     (tw_we),
        .tw_addr   (tw_addr),
        .tw_wdata  (tw_wdata),
        .req       (tw_req),
        .dir       (tw_dir),
        .pass0     (tw_pass0),
        .e1        (tw_e1),
        .e2        (tw_e2),
        .e3        (tw_e3),
        .wa_i      (wa_i),
        .wa_q      (wa_q),
        .wb_i      (wb_i),
        .wb_q      (wb_q)
    );

    // Original values, registered on arrival from the intake half
    logic [31:0] x0_data0;
    logic [31:0] x0_data1;

    always_ff @(posedge clk) begin
        x0_data0 <= x0_rdata0;
        x0_data1 <= x0_rdata1;
    end

    // Butterflies, clip lanes and projection lanes
    logic [PPC-1:0][31:0] lane_out;

    for (genvar b = 0; b < BUTTERFLIES; b++) begin : g_butterfly
        logic signed [15:0] x_i [0:3];
        logic signed [15:0] x_q [0:3];
        logic signed [17:0] y_i [0:3];
        logic signed [17:0] y_q [0:3];

        for (genvar m = 0; m < 4; m++) begin : g_input
            assign x_i[m] = lane_in[4*b+m][31:16];
            assign x_q[m] = lane_in[4*b+m][15:0];
        end

        par_butterfly u_butterfly (
            .clk (clk),
            .dir (bfly_dir),
            .x_i (x_i),
            .x_q (x_q),
            .y_i (y_i),
            .y_q (y_q)
        );

        for (genvar m = 0; m < 4; m++) begin : g_lane
            logic signed [17:0] w_i;
            logic signed [17:0] w_q;
            logic signed [15:0] z_i;
            logic signed [15:0] z_q;
            logic signed [15:0] o_i;
            logic signed [15:0] o_q;
            logic [31:0]        x0;

            if (m == 0) begin : g_unity
                assign w_i = 18'sd65536;
                assign w_q = 18'sd0;
            end else if (b == 0 && PPC == 4) begin : g_single
                assign w_i = lane_rotate ? wb_i[m] : wa_i[m];
                assign w_q = lane_rotate ? wb_q[m] : wa_q[m];
            end else if (b == 0) begin : g_first
                assign w_i = wa_i[m];
                assign w_q = wa_q[m];
            end else begin : g_second
                assign w_i = wb_i[m];
                assign w_q = wb_q[m];
            end

            par_lane #(
                .TWIDDLED (m != 0)
            ) u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .y_i        (y_i[m]),
                .y_q        (y_q[m]),
                .clip_pass  (lane_clip),
                .clip_ahead (clip_ahead),
                .thresh_on  (thresh_on),
                .thresh4_sq (thresh4_sq),
                .lg_thresh2 (lg_thresh2),
                .w_i        (w_i),
                .w_q        (w_q),
                .z_i        (z_i),
                .z_q        (z_q),
                .clipped    (lane_clipped[4*b+m])
            );

            // Output 0 meets only the upper window and output 3 only the lower one
            assign x0 = (m == 3) ? x0_data1 : x0_data0;

            par_project u_project (
                .clk  (clk),
                .mode (proj_mode[4*b+m]),
                .z_i  (z_i),
                .z_q  (z_q),
                .x0_i (x0[31:16]),
                .x0_q (x0[15:0]),
                .o_i  (o_i),
                .o_q  (o_q)
            );

            assign lane_out[4*b+m] = {o_i, o_q};
        end
    end

    // Write crossbar
    par_write_xbar #(
        .LANES (PPC)
    ) u_write_xbar (
        .clk       (clk),
        .rst_n     (rst_n),
        .lane_data (lane_out),
        .load_data (x0_data1),
        .en        (wr_en),
        .zero      (wr_zero),
        .load      (wr_load),
        .sel       (wr_sel),
        .row       (wr_row),
        .bank_en   (bank_wr_en),
        .bank_row  (bank_wr_row),
        .bank_data (bank_wr_data)
    );

    // Pulse-shaper link
    par_output u_output (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (out_valid),
        .in_data       (lane_in[0]),
        .in_last       (out_last),
        .credit_return (credit_return),
        .ps_valid      (ps_valid),
        .ps_data       (ps_data),
        .ps_last       (ps_last),
        .ps_ready      (ps_ready),
        .symbol_sent   (symbol_sent)
    );

endmodule
