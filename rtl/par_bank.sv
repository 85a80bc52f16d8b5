// Working bank

module par_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Read request from the centre band
    input  logic        rd_en,
    input  logic [8:0]  rd_row,
    output logic [31:0] rd_data,

    // Write request from the centre band
    input  logic        wr_en,
    input  logic [8:0]  wr_row,
    input  logic [31:0] wr_data
);

    logic        rd_en_q;
    logic [8:0]  rd_row_q;
    logic        wr_en_q;
    logic [8:0]  wr_row_q;
    logic [31:0] wr_data_q;

    // Register the requests beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_q <= 1'b0;
            wr_en_q <= 1'b0;
        end else begin
            rd_en_q <= rd_en;
            wr_en_q <= wr_en;
        end
    end

    always_ff @(posedge clk) begin
        rd_row_q <= rd_row;
        wr_row_q <= wr_row;
        wr_data_q <= wr_data;
    end

    // Port 0 only writes and port 1 only reads
    par_sram u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .en0       (wr_en_q),
        .we0       (1'b1),
        .addr0     (wr_row_q),
        .wdata0    (wr_data_q),
        .rdata0    (),
        .en1       (rd_en_q),
        .addr1     (rd_row_q),
        .rdata1    (rd_data)
    );

endmodule
