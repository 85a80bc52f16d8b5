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

    logic         core_rst_n;
    logic         presetn_sync;

    logic         req;
    logic [9:0]   req_addr;
    logic         req_write;
    logic [31:0]  req_wdata;
    logic         ack;
    logic [31:0]  rsp_rdata;
    logic         rsp_err;
    logic         core_up;

    logic         run;
    logic [5:0]   iter;
    logic [14:0]  thresh;
    logic [27:0]  part_en;
    logic [511:0] carrier_type;
    logic         tw_we;
    logic [8:0]   tw_addr;
    logic [31:0]  tw_wdata;
    logic         busy;
    logic         sweep;
    logic         symbol_sent;
    logic [17:0]  clip_count;
    logic         clip_count_valid;

    logic [1:0]   half_full;
    logic         index_error;
    logic         dup_error;
    logic [1:0]   half_closed;
    logic [1:0]   half_release;
    logic [1:0][511:0] present;
    logic         x0_half;
    logic         x0_en0;
    logic [8:0]   x0_addr0;
    logic         x0_en1;
    logic [8:0]   x0_addr1;
    logic [31:0]  x0_rdata0;
    logic [31:0]  x0_rdata1;

    // Synchronize the resets
    par_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    par_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (presetn_sync)
    );

    // APB slave
    par_apb_slave u_apb (
        .pclk         (pclk),
        .presetn_sync (presetn_sync),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .req          (req),
        .req_addr     (req_addr),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .rsp_rdata    (rsp_rdata),
        .rsp_err      (rsp_err),
        .core_up      (core_up)
    );

    // Registers
    par_regs #(
        .PPC (PPC)
    ) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .req              (req),
        .req_addr         (req_addr),
        .req_write        (req_write),
        .req_wdata        (req_wdata),
        .ack              (ack),
        .rsp_rdata        (rsp_rdata),
        .rsp_err          (rsp_err),
        .core_up          (core_up),
        .run              (run),
        .iter             (iter),
        .thresh           (thresh),
        .part_en          (part_en),
        .carrier_type     (carrier_type),
        .tw_we            (tw_we),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .busy             (busy),
        .sweep            (sweep),
        .symbol_sent      (symbol_sent),
        .clip_count       (clip_count),
        .clip_count_valid (clip_count_valid),
        .half_full        (half_full),
        .index_error      (index_error),
        .dup_error        (dup_error)
    );

    // Mapper intake and the intake halves
    par_intake u_intake (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .map_valid    (map_valid),
        .map_ready    (map_ready),
        .map_data     (map_data),
        .map_index    (map_index),
        .map_last     (map_last),
        .index_error  (index_error),
        .dup_error    (dup_error),
        .half_full    (half_full),
        .half_closed  (half_closed),
        .half_release (half_release),
        .present      (present),
        .x0_half      (x0_half),
        .x0_en0       (x0_en0),
        .x0_addr0     (x0_addr0),
        .x0_en1       (x0_en1),
        .x0_addr1     (x0_addr1),
        .x0_rdata0    (x0_rdata0),
        .x0_rdata1    (x0_rdata1)
    );

    // Transform engine
    par_engine #(
        .PPC (PPC)
    ) u_engine (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .run              (run),
        .iter             (iter),
        .thresh           (thresh),
        .part_en          (part_en),
        .busy             (busy),
        .sweep            (sweep),
        .symbol_sent      (symbol_sent),
        .clip_count       (clip_count),
        .clip_count_valid (clip_count_valid),
        .tw_we            (tw_we),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .half_closed      (half_closed),
        .half_release     (half_release),
        .x0_half          (x0_half),
        .x0_en0           (x0_en0),
        .x0_addr0         (x0_addr0),
        .x0_en1           (x0_en1),
        .x0_addr1         (x0_addr1),
        .x0_rdata0        (x0_rdata0),
        .x0_rdata1        (x0_rdata1),
        .present          (present),
        .carrier_type     (carrier_type),
        .ps_valid         (ps_valid),
        .ps_data          (ps_data),
        .ps_last          (ps_last),
        .ps_ready         (ps_ready)
    );

    // Scan chains are inserted after synthesis
    assign scan_out = '0;

endmodule
