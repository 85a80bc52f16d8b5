// Engine sequencer

module par_sequencer
    import par_pkg::*;
#(
    parameter int PPC = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    // Settings
    input  logic             run,
    input  logic [5:0]       iter,
    input  logic [14:0]      thresh,
    input  logic [27:0]      part_en,

    // Intake halves
    input  logic [1:0]       half_closed,
    output logic [1:0]       half_release,
    output logic             half,

    // Symbol constants
    output logic [27:0]      symbol_part_en,
    output logic             thresh_on,
    output logic [34:0]      thresh4_sq,
    output logic [12:0]      lg_thresh2,

    // Steps
    output logic             step_valid,
    output step_kind_t       step_kind,
    output logic             step_dir,
    output logic [2:0]       step_pass,
    output logic             step_clip,
    output logic             step_proj,
    output logic [11:0]      step_count,

    // Drain
    output logic             drain_start,
    input  logic             drain_done,

    // Clip count
    input  logic [PPC-1:0]   clipped,
    input  logic             clip_valid,

    // Status
    output logic             busy,
    output logic             sweep,
    output logic [17:0]      clip_count,
    output logic             clip_count_valid
);

    localparam int STEPS = pass_steps(PPC);
    localparam int CYCLES = pass_cycles(PPC);

    typedef enum logic [2:0] {
        S_SWEEP,
        S_IDLE,
        S_LOAD,
        S_PASS,
        S_DRAIN
    } state_t;

    state_t      state;
    logic [10:0] cycle;
    logic        dir;
    logic [2:0]  pass;
    logic [5:0]  iteration;
    logic [5:0]  symbol_iter;
    logic        next_half;
    logic        phase_end;
    logic        start;
    logic        starting;
    logic [14:0] symbol_thresh;

    // Register the requests from the register file and the intake
    logic       run_q;
    logic [1:0] closed_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            closed_q <= '0;
        end else begin
            run_q <= run;
            closed_q <= half_closed;
        end
    end

    assign start = run_q && closed_q[next_half];

    always_comb begin
        case (state)
            S_SWEEP: phase_end = (cycle == 11'(SWEEP_CYCLES - 1));
            S_LOAD:  phase_end = (cycle == 11'(LOAD_CYCLES - 1));
            S_PASS:  phase_end = (cycle == 11'(CYCLES - 1));
            default: phase_end = 1'b0;
        endcase
    end

    // Sequence the symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_SWEEP;
            cycle <= '0;
            dir <= 1'b0;
            pass <= '0;
            iteration <= '0;
            symbol_iter <= '0;
            symbol_part_en <= '0;
            symbol_thresh <= '0;
            starting <= 1'b0;
            next_half <= 1'b0;
            half <= 1'b0;
            half_release <= '0;
            drain_start <= 1'b0;
            busy <= 1'b0;
            sweep <= 1'b1;
            clip_count_valid <= 1'b0;
        end else begin
            half_release <= '0;
            drain_start <= 1'b0;
            clip_count_valid <= 1'b0;
            starting <= (state == S_IDLE) && start;
            cycle <= phase_end ? '0 : cycle + 11'd1;

            case (state)
                S_SWEEP: begin
                    if (phase_end) begin
                        state <= S_IDLE;
                        sweep <= 1'b0;
                    end
                end

                S_IDLE: begin
                    cycle <= '0;
                    if (start) begin
                        state <= S_LOAD;
                        busy <= 1'b1;
                        half <= next_half;
                        next_half <= ~next_half;
                        symbol_iter <= iter;
                        symbol_part_en <= part_en;
                        symbol_thresh <= thresh;
                    end
                end

                S_LOAD: begin
                    if (phase_end) begin
                        state <= S_PASS;
                        dir <= 1'b0;
                        pass <= '0;
                        iteration <= '0;
                        if (symbol_iter == '0) begin
                            half_release[half] <= 1'b1;
                        end
                    end
                end

                S_PASS: begin
                    if (phase_end) begin
                        if (pass != 3'd5) begin
                            pass <= pass + 3'd1;
                        end else begin
                            pass <= '0;
                            if (!dir && iteration == symbol_iter) begin
                                state <= S_DRAIN;
                                drain_start <= 1'b1;
                            end else if (!dir) begin
                                dir <= 1'b1;
                            end else begin
                                dir <= 1'b0;
                                iteration <= iteration + 6'd1;
                                if (iteration + 6'd1 == symbol_iter) begin
                                    half_release[half] <= 1'b1;
                                end
                            end
                        end
                    end
                end

                S_DRAIN: begin
                    cycle <= '0;
                    if (drain_done) begin
                        state <= S_IDLE;
                        busy <= 1'b0;
                        clip_count_valid <= 1'b1;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Issue one step a cycle
    // The steps of a pass begin one cycle after its direction and number change, so
    // that the address generator can decode them a cycle ahead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_kind <= STEP_SWEEP;
            step_dir <= 1'b0;
            step_pass <= '0;
            step_clip <= 1'b0;
            step_proj <= 1'b0;
            step_count <= '0;
        end else begin
            step_dir <= dir;
            step_pass <= pass;
            step_count <= 12'(cycle);
            step_clip <= 1'b0;
            step_proj <= 1'b0;
            case (state)
                S_SWEEP: begin
                    step_valid <= (cycle < 11'(ROWS));
                    step_kind <= STEP_SWEEP;
                end
                S_LOAD: begin
                    step_valid <= (cycle < 11'(SLOTS));
                    step_kind <= STEP_LOAD;
                end
                S_PASS: begin
                    step_valid <= (cycle != '0) && (cycle <= 11'(STEPS));
                    step_count <= 12'(cycle - 11'd1);
                    step_kind <= STEP_PASS;
                    step_clip <= !dir && pass == 3'd5 && iteration != symbol_iter;
                    step_proj <= dir && pass == 3'd5;
                end
                default: begin
                    step_valid <= 1'b0;
                    step_kind <= STEP_PASS;
                end
            endcase
        end
    end

    // Per-symbol constants
    // 4 THRESH^2 by shift and add, low bit first into a shifting product, and the leading
    // one of 2 THRESH by normalization. Each add is done a nibble a cycle, because a
    // ripple of more than a few full adders misses the clock at the slow corner. Both
    // take 61 cycles after the start; the first clip pass is far later. With THRESH at 0
    // the logarithm is unused.
    logic [30:0] product;
    logic [15:0] multiplicand;
    logic [5:0]  const_step;
    logic [15:0] normal;
    logic [3:0]  lead;
    logic        computing;
    logic [1:0]  nibble;
    logic [4:0]  nibble_sum;
    logic [11:0] sum_low;
    logic        sum_carry;

    assign nibble = const_step[1:0];
    assign nibble_sum = {1'b0, product[15 + 4*nibble +: 4]} + (product[0] ? {1'b0, multiplicand[4*nibble +: 4]} : 5'd0)
                        + 5'(sum_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
            multiplicand <= '0;
            const_step <= '0;
            computing <= 1'b0;
            sum_low <= '0;
            sum_carry <= 1'b0;
            normal <= '0;
            lead <= '0;
            thresh_on <= 1'b0;
            thresh4_sq <= '0;
            lg_thresh2 <= '0;
        end else begin
            if (starting) begin
                product <= {16'd0, symbol_thresh};
                multiplicand <= {1'b0, symbol_thresh};
                thresh_on <= (symbol_thresh != '0);
                computing <= 1'b1;
                const_step <= '0;
                sum_carry <= 1'b0;
                normal <= {symbol_thresh, 1'b0};
                lead <= 4'd15;
            end else if (computing) begin
                const_step <= const_step + 6'd1;
                if (const_step == 6'd60) begin
                    computing <= 1'b0;
                    thresh4_sq <= {3'b000, product[29:0], 2'b00};
                    lg_thresh2 <= {1'b0, lead, par_datapath_pkg::LOG_TABLE[normal[14:7]]};
                end else if (nibble != 2'd3) begin
                    // Select the nibble by case rather than by a variable part-select, whose
                    // translation by the mutation tool reads unknown bits in simulation.
                    case (nibble)
                        2'd0: sum_low[3:0] <= nibble_sum[3:0];
                        2'd1: sum_low[7:4] <= nibble_sum[3:0];
                        default: sum_low[11:8] <= nibble_sum[3:0];
                    endcase
                    sum_carry <= nibble_sum[4];
                end else begin
                    product <= {1'b0, nibble_sum[3:0], sum_low, product[14:1]};
                    sum_carry <= 1'b0;
                    if (!normal[15]) begin
                        normal <= normal << 1;
                        lead <= lead - 4'd1;
                    end
                end
            end
        end
    end

    // Count clipped samples
    // The count is kept in two halves with a registered carry, and read long after the last add.
    // It restarts where a clip pass begins, so that a symbol ends with its last iteration's count.
    logic [3:0] clipped_now;
    logic [3:0] clipped_cycle;
    logic [9:0] count_low;
    logic       count_carry;
    logic       clip_pass_q;
    logic       count_restart;

    always_comb begin
        clipped_now = '0;
        for (int lane = 0; lane < PPC; lane++) begin
            clipped_now = clipped_now + 4'(clipped[lane] & clip_valid);
        end
    end

    assign count_low = {1'b0, clip_count[8:0]} + 10'(clipped_cycle);
    assign count_restart = starting || (step_clip && !clip_pass_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_cycle <= '0;
            count_carry <= 1'b0;
            clip_count <= '0;
            clip_pass_q <= 1'b0;
        end else begin
            clipped_cycle <= clipped_now;
            clip_pass_q <= step_clip;
            if (count_restart) begin
                count_carry <= 1'b0;
                clip_count <= '0;
            end else begin
                count_carry <= count_low[9];
                clip_count[8:0] <= count_low[8:0];
                clip_count[17:9] <= clip_count[17:9] + 9'(count_carry);
            end
        end
    end

    // Check that a restart drops no clipped sample
    // The first result of a clip pass reaches the count 15 cycles after its step.
    always_ff @(posedge clk) begin
        if (rst_n && count_restart) begin
            assert (clipped_cycle == '0)
            else $error("clip count restarted with a clipped sample pending");
        end
    end

endmodule
