// Read crossbar

module par_read_xbar
    import par_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic [BANKS-1:0][31:0]  bank_data,
    input  logic [LANES-1:0][2:0]   sel,
    output logic [LANES-1:0][31:0]  lane_data
);

    // Select each lane's bank and register it at the lanes
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_data[lane] <= bank_data[sel[lane]];
        end
    end

endmodule
