// SRAM wrapper

module par_sram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        en0,
    input  logic        we0,
    input  logic [8:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,
    input  logic        en1,
    input  logic [8:0]  addr1,
    output logic [31:0] rdata1
);

    logic [31:0] dout0;
    logic [31:0] dout1;

    // Deselect both ports in test mode so that scan shift never writes the array.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en0 | test_mode),
        .web0   (~we0),
        .wmask0 (4'hf),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~en1 | test_mode),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    // Capture read data beside the macro
    // The macro drives its outputs after the falling edge, so they are taken on the next rising edge.
    always_ff @(posedge clk) begin
        rdata0 <= dout0;
        rdata1 <= dout1;
    end

endmodule
