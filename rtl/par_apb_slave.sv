// APB slave

module par_apb_slave (
    input  logic        pclk,
    input  logic        presetn_sync,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Request to the clk domain
    output logic        req,
    output logic [9:0]  req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,

    // Response from the clk domain
    input  logic        ack,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_err,
    input  logic        core_up
);

    logic ack_seen;
    logic core_seen;
    logic [1:0] settle;
    logic settled;
    logic open_access;
    logic aligned;
    logic start;

    // Synchronize the acknowledge and the core reset state
    par_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn_sync),
        .d     (ack),
        .q     (ack_seen)
    );

    par_sync u_core_sync (
        .clk   (pclk),
        .rst_n (presetn_sync),
        .d     (core_up),
        .q     (core_seen)
    );

    // Wait until both synchronizers show sampled values after presetn
    // Their cleared outputs would otherwise refuse an access that starts right after the release.
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            settle <= '0;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];

    // Start a request once the previous handshake has fully returned to idle
    // The request starts in the setup cycle to save a cycle, and an error response waits for the access phase.
    assign open_access = apb_psel && !apb_pready && settled;
    assign aligned = apb_paddr[1:0] == 2'b00;
    assign start = open_access && aligned && !req && !ack_seen && core_seen;

    // Hold the request fields while the request is high
    always_ff @(posedge pclk) begin
        if (start) begin
            req_addr <= apb_paddr[11:2];
            req_write <= apb_pwrite;
            req_wdata <= apb_pwdata;
        end
    end

    // Complete accesses
    // While the core reset is seen, the request is withdrawn and every access, waiting or new, ends
    // with an error. Read data and error are sampled only after the synchronized acknowledge.
    // A misaligned access is refused here and never reaches the clk domain.
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;
            if (!core_seen) begin
                req <= 1'b0;
                if (open_access && apb_penable) begin
                    apb_pready <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata <= '0;
                end
            end else if (req && ack_seen) begin
                req <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= rsp_err;
                apb_prdata <= rsp_rdata;
            end else if (start) begin
                req <= 1'b1;
            end else if (open_access && apb_penable && !aligned && !req) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= '0;
            end
        end
    end

endmodule
