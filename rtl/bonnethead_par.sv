// Bonnethead-PAR top level

module bonnethead_par #(
    parameter int PPC = 8
) (
    // Clocks and resets
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // Mapper link
    input  logic        map_valid,
    output logic        map_ready,
    input  logic [31:0] map_data,
    input  logic [9:0]  map_index,
    input  logic        map_last,

    // Pulse-shaper link
    output logic        ps_valid,
    input  logic        ps_ready,
    output logic [31:0] ps_data,
    output logic        ps_last,

    // APB slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
