// Write crossbar

module par_write_xbar
    import par_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // Sources
    input  logic [LANES-1:0][31:0]  lane_data,
    input  logic [31:0]             load_data,

    // Bank controls
    input  logic [BANKS-1:0]        en,
    input  logic [BANKS-1:0]        zero,
    input  logic [BANKS-1:0]        load,
    input  logic [BANKS-1:0][2:0]   sel,
    input  logic [BANKS-1:0][8:0]   row,

    // Bank requests, registered for the trip to the banks
    output logic [BANKS-1:0]        bank_en,
    output logic [BANKS-1:0][8:0]   bank_row,
    output logic [BANKS-1:0][31:0]  bank_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
        end else begin
            bank_en <= en;
        end
    end

    // Select each bank's data
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_row[bank] <= row[bank];
            if (zero[bank]) begin
                bank_data[bank] <= '0;
            end else if (load[bank]) begin
                bank_data[bank] <= load_data;
            end else begin
                bank_data[bank] <= lane_data[sel[bank][$clog2(LANES)-1:0]];
            end
        end
    end

endmodule
