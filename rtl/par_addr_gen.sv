// Address generator

module par_addr_gen
    import par_pkg::*;
#(
    parameter int PPC = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Steps from the sequencer and the drain
    input  logic                   seq_valid,
    input  step_kind_t             seq_kind,
    input  logic                   seq_dir,
    input  logic [2:0]             seq_pass,
    input  logic                   seq_clip,
    input  logic                   seq_proj,
    input  logic [11:0]            seq_count,
    input  logic                   drain_valid,
    input  logic [11:0]            drain_count,
    input  logic                   drain_last,

    // Symbol context
    input  logic                   half,
    input  logic [1:0][511:0]      present,
    input  logic [511:0]           carrier_type,
    input  logic [27:0]            part_en,

    // Bank reads, two cycles after the step
    output logic [BANKS-1:0]       rd_en,
    output logic [BANKS-1:0][8:0]  rd_row,

    // Read crossbar, five cycles after the step
    output logic [PPC-1:0][2:0]    rd_sel,

    // Butterflies and lanes
    output logic                   bfly_dir,
    output logic                   lane_clip,
    output logic                   clip_ahead,

    // Twiddle request, TW_LATENCY cycles ahead of the lanes' twiddle input
    output logic                   tw_req,
    output logic                   tw_dir,
    output logic                   tw_pass0,
    output logic [11:0]            tw_e1,
    output logic [11:0]            tw_e2,
    output logic [11:0]            tw_e3,
    output logic                   lane_rotate,

    // Intake reads
    output logic                   x0_en0,
    output logic [8:0]             x0_addr0,
    output logic                   x0_en1,
    output logic [8:0]             x0_addr1,

    // Projection, fifteen cycles after the step
    output logic [PPC-1:0][1:0]    proj_mode,
    output logic                   clip_valid,

    // Bank writes, sixteen cycles after the step
    output logic [BANKS-1:0]       wr_en,
    output logic [BANKS-1:0]       wr_zero,
    output logic [BANKS-1:0]       wr_load,
    output logic [BANKS-1:0][2:0]  wr_sel,
    output logic [BANKS-1:0][8:0]  wr_row,

    // Drain samples, six cycles after the step
    output logic                   out_valid,
    output logic                   out_last
);

    localparam int DEPTH = 15;
    localparam int TW_TAP = 11 - TW_LATENCY;

    typedef struct packed {
        logic        valid;
        step_kind_t  kind;
        logic        dir;
        logic [2:0]  pass;
        logic        clip;
        logic        proj;
        logic        last;
        logic        ok;
        logic [1:0]  present_pair;
        logic [4:0]  part_bit;
        logic [11:0] count;
        logic [11:0] bin;
    } step_t;

    // Address of one lane in a pass, from the digit codes of the pass
    function automatic logic [11:0] lane_pass_address(input digit_codes_t codes, input logic [11:0] count, input int lane);
        return place_digits(codes, count_others(PPC, count), count_paired(PPC, count, lane / 4), 2'(lane % 4));
    endfunction

    // Windows met by a lane in the last FFT pass: {lower, upper}
    function automatic logic [1:0] lane_window(input logic [11:0] count, input int lane);
        logic [3:0] group;
        logic [7:0] low;
        logic       upper;
        logic       lower;
        group = {2'(lane % 4), count_paired(PPC, count, lane / 4)};
        low = count_others(PPC, count);
        upper = (group == 4'd1 && low >= 8'd35) || (group == 4'd2 && low <= 8'd34);
        lower = (group == 4'd13 && low >= 8'd222) || (group == 4'd14 && low <= 8'd221);
        return {lower, upper};
    endfunction

    logic [31:0] part_en_sides;

    assign part_en_sides = padded_part_en(part_en);

    // Merge the step sources
    step_t step_in;

    always_comb begin
        step_in = '0;
        if (drain_valid) begin
            step_in.valid = 1'b1;
            step_in.kind = STEP_DRAIN;
            step_in.count = drain_count;
            step_in.last = drain_last;
        end else begin
            step_in.valid = seq_valid;
            step_in.kind = seq_kind;
            step_in.dir = seq_dir;
            step_in.pass = seq_pass;
            step_in.clip = seq_clip;
            step_in.proj = seq_proj;
            step_in.count = seq_count;
        end
    end

    // Delay the steps
    // The sweep only writes, so it skips the delay and goes straight to the write side.
    // The load looks up its slot in the second stage and forms its enable in the third.
    // Keep the valid bits in a packed vector. As an unpacked array with a reset, the equivalence
    // check's RTL reader numbers them from the last stage and pairs them with the wrong stages.
    logic  [DEPTH:1] pipe_valid;
    step_t pipe_body [1:DEPTH];
    step_t pipe [1:DEPTH];
    step_t pipe_next [1:DEPTH];

    always_comb begin
        for (int k = 1; k <= DEPTH; k++) begin
            pipe[k] = pipe_body[k];
            pipe[k].valid = pipe_valid[k];
        end
    end

    always_comb begin
        pipe_next[1] = step_in;
        pipe_next[1].valid = step_in.valid && step_in.kind != STEP_SWEEP;
        pipe_next[2] = pipe[1];
        pipe_next[2].bin = slot_bin(pipe[1].count[8:0]);
        pipe_next[2].part_bit = slot_part_bit(pipe[1].count[8:0]);
        pipe_next[2].present_pair = {present[1][pipe[1].count[8:0]], present[0][pipe[1].count[8:0]]};
        pipe_next[3] = pipe[2];
        pipe_next[3].ok = pipe[2].present_pair[half] && part_en_sides[pipe[2].part_bit];
        for (int k = 4; k <= DEPTH; k++) begin
            pipe_next[k] = pipe[k-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= DEPTH; k++) begin
                pipe_valid[k] <= 1'b0;
            end
        end else begin
            for (int k = 1; k <= DEPTH; k++) begin
                pipe_valid[k] <= pipe_next[k].valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k <= DEPTH; k++) begin
            pipe_body[k] <= pipe_next[k];
        end
    end

    // Read side: lane addresses, then the lane of each bank
    // The digit codes are decoded a cycle ahead, from a pass number that is stable by then.
    // Drain addresses are formed beside the pass addresses and chosen last.
    digit_codes_t         rd_codes;
    logic [PPC-1:0]       rd_lane_en;
    logic [PPC-1:0][2:0]  rd_lane_bank;
    logic [PPC-1:0][8:0]  rd_lane_row;
    logic                 rd_pass;
    logic [11:0]          rd_drain_address;

    assign rd_pass = seq_valid && seq_kind == STEP_PASS;
    assign rd_drain_address = rev(drain_count);

    always_ff @(posedge clk) begin
        rd_codes <= digit_codes(seq_dir, seq_pass);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_lane_en <= '0;
        end else begin
            for (int lane = 0; lane < PPC; lane++) begin
                rd_lane_en[lane] <= rd_pass || (drain_valid && lane == 0);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < PPC; lane++) begin
            if (drain_valid && lane == 0) begin
                rd_lane_bank[lane] <= bank_of(rd_drain_address);
                rd_lane_row[lane] <= row_of(rd_drain_address);
            end else begin
                rd_lane_bank[lane] <= bank_of(lane_pass_address(rd_codes, seq_count, lane));
                rd_lane_row[lane] <= row_of(lane_pass_address(rd_codes, seq_count, lane));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                rd_en[bank] <= 1'b0;
                for (int lane = 0; lane < PPC; lane++) begin
                    if (rd_lane_en[lane] && rd_lane_bank[lane] == 3'(bank)) begin
                        rd_en[bank] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            rd_row[bank] <= '0;
            for (int lane = 0; lane < PPC; lane++) begin
                if (rd_lane_en[lane] && rd_lane_bank[lane] == 3'(bank)) begin
                    rd_row[bank] <= rd_lane_row[lane];
                end
            end
        end
    end

    // Delay the crossbar selects to the read data
    logic [PPC-1:0][2:0] rd_sel_delay [2:5];

    always_ff @(posedge clk) begin
        rd_sel_delay[2] <= rd_lane_bank;
        for (int k = 3; k <= 5; k++) begin
            rd_sel_delay[k] <= rd_sel_delay[k-1];
        end
    end

    assign rd_sel = rd_sel_delay[5];

    // Butterflies, lanes and drain samples
    assign bfly_dir = pipe[6].dir;
    assign lane_clip = pipe[8].valid && pipe[8].clip;
    assign clip_ahead = pipe[7].valid && pipe[7].clip;
    assign out_valid = pipe[6].valid && pipe[6].kind == STEP_DRAIN;
    assign out_last = pipe[6].last;
    assign clip_valid = pipe[15].valid && pipe[15].kind == STEP_PASS && pipe[15].clip;

    // Twiddle request
    // The exponent is formed from the step one cycle ahead of the request, and its
    // multiples in the next cycle.
    step_t        tw_step;
    digit_codes_t tw_codes;
    logic [11:0]  exponent;
    logic [1:0]   tw_paired;
    logic         tw_valid;
    logic         tw_step_dir;
    logic         tw_step_pass0;
    logic [11:0]  tw_exponent;

    always_ff @(posedge clk) begin
        tw_codes <= digit_codes(pipe[TW_TAP-2].dir, pipe[TW_TAP-2].pass);
    end

    assign tw_step = pipe[TW_TAP-1];

    // Take the twiddles of a butterfly at j + 512 in pass 0 from the rotated outputs.
    // At PPC 8 that butterfly is always the second; at PPC 4 it is the one butterfly
    // when the high bit of its paired digit is set.
    assign tw_paired = count_paired(PPC, tw_step.count, 0) & {tw_step.pass != 3'd0, 1'b1};
    assign exponent = twiddle_exponent(tw_step.dir, tw_step.pass,
                                       place_digits(tw_codes, count_others(PPC, tw_step.count), tw_paired, 2'd0));
    always_ff @(posedge clk) begin
        lane_rotate <= (PPC == 4) && pipe[11].pass == 3'd0 && count_paired(PPC, pipe[11].count, 0) >= 2'd2;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_valid <= 1'b0;
            tw_req <= 1'b0;
        end else begin
            tw_valid <= tw_step.valid && tw_step.kind == STEP_PASS;
            tw_req <= tw_valid;
        end
    end

    always_ff @(posedge clk) begin
        tw_step_dir <= tw_step.dir;
        tw_step_pass0 <= (tw_step.pass == 3'd0);
        tw_exponent <= exponent;
        tw_dir <= tw_step_dir;
        tw_pass0 <= tw_step_pass0;
        tw_e1 <= tw_exponent;
        tw_e2 <= tw_exponent << 1;
        tw_e3 <= tw_exponent + (tw_exponent << 1);
    end

    // Intake reads: original values for projection, carriers for the load
    // Upper-sideband bins of a projection cycle read slot {0, low} on port 0 and
    // lower-sideband bins slot {1, -low} on port 1. The load reads one cycle later
    // than projection because its data goes straight to the write crossbar.
    logic [1:0] x0_windows;
    logic [7:0] x0_low;
    logic       x0_proj;
    logic       x0_load;

    always_comb begin
        x0_windows = '0;
        for (int lane = 0; lane < PPC; lane++) begin
            x0_windows = x0_windows | lane_window(pipe[11].count, lane);
        end
    end

    assign x0_low = count_others(PPC, pipe[11].count);
    assign x0_proj = pipe[11].valid && pipe[11].kind == STEP_PASS && pipe[11].proj;
    assign x0_load = pipe[12].valid && pipe[12].kind == STEP_LOAD && pipe[12].ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x0_en0 <= 1'b0;
            x0_en1 <= 1'b0;
            x0_addr0 <= '0;
            x0_addr1 <= '0;
        end else begin
            x0_en0 <= x0_proj && x0_windows[0];
            x0_en1 <= (x0_proj && x0_windows[1]) || x0_load;
            x0_addr0 <= {1'b0, x0_low};
            x0_addr1 <= x0_load ? pipe[12].count[8:0] : {1'b1, 8'd0 - x0_low};
        end
    end

    // Projection: form the two slots, look them up, then classify each lane
    // Only output 0 of a butterfly meets the upper window and only output 3 the lower
    // one, so lane 4b reads port 0 and lane 4b + 3 port 1.
    logic                 low_active;
    logic [PPC-1:0][1:0]  low_window;
    logic [7:0]           upper_low;
    logic [7:0]           lower_low;
    logic                 slot_active;
    logic [PPC-1:0][1:0]  slot_window;
    logic [1:0]           upper_pair;
    logic [1:0]           lower_pair;
    logic                 upper_type;
    logic                 lower_type;
    logic [4:0]           upper_part_bit;
    logic [4:0]           lower_part_bit;
    logic                 class_active;
    logic [PPC-1:0][1:0]  class_window;
    logic                 upper_present;
    logic                 upper_enabled;
    logic                 upper_reference;
    logic                 lower_present;
    logic                 lower_enabled;
    logic                 lower_reference;

    always_ff @(posedge clk) begin
        low_active <= pipe[11].valid && pipe[11].kind == STEP_PASS && pipe[11].proj;
        for (int lane = 0; lane < PPC; lane++) begin
            low_window[lane] <= lane_window(pipe[11].count, lane);
        end
        upper_low <= count_others(PPC, pipe[11].count);
        lower_low <= 8'd0 - count_others(PPC, pipe[11].count);
    end

    // Look up both halves, and pick the symbol's half in the next stage
    always_ff @(posedge clk) begin
        slot_active <= low_active;
        slot_window <= low_window;
        upper_pair <= {present[1][{1'b0, upper_low}], present[0][{1'b0, upper_low}]};
        lower_pair <= {present[1][{1'b1, lower_low}], present[0][{1'b1, lower_low}]};
        upper_type <= carrier_type[{1'b0, upper_low}];
        lower_type <= carrier_type[{1'b1, lower_low}];
        upper_part_bit <= slot_part_bit({1'b0, upper_low});
        lower_part_bit <= slot_part_bit({1'b1, lower_low});
    end

    always_ff @(posedge clk) begin
        class_active <= slot_active;
        class_window <= slot_window;
        upper_present <= upper_pair[half];
        upper_enabled <= part_en_sides[upper_part_bit];
        upper_reference <= upper_type;
        lower_present <= lower_pair[half];
        lower_enabled <= part_en_sides[lower_part_bit];
        lower_reference <= lower_type;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < PPC; lane++) begin
            if (!class_active) begin
                proj_mode[lane] <= PROJECT_PASS;
            end else if (class_window[lane][0]) begin
                if (!upper_present || !upper_enabled) begin
                    proj_mode[lane] <= PROJECT_ZERO;
                end else begin
                    proj_mode[lane] <= upper_reference ? PROJECT_RESTORE : PROJECT_DATA;
                end
            end else if (class_window[lane][1]) begin
                if (!lower_present || !lower_enabled) begin
                    proj_mode[lane] <= PROJECT_ZERO;
                end else begin
                    proj_mode[lane] <= lower_reference ? PROJECT_RESTORE : PROJECT_DATA;
                end
            end else begin
                proj_mode[lane] <= PROJECT_ZERO;
            end
        end
    end

    // Write side: the same addresses fourteen cycles later, or the sweep at once
    step_t               wr_step;
    digit_codes_t        wr_codes;
    logic [PPC-1:0]      wr_lane_en;
    logic [PPC-1:0][2:0] wr_lane_bank;
    logic [PPC-1:0][8:0] wr_lane_row;
    logic                wr_sweep;
    logic                wr_zero_data;
    logic                wr_load_data;
    logic [8:0]          wr_sweep_row;
    logic [11:0]         wr_address [PPC];

    assign wr_step = pipe[14];

    always_ff @(posedge clk) begin
        wr_codes <= digit_codes(pipe[13].dir, pipe[13].pass);
    end

    always_comb begin
        for (int lane = 0; lane < PPC; lane++) begin
            case (wr_step.kind)
                STEP_DRAIN: wr_address[lane] = rev(wr_step.count);
                STEP_LOAD:  wr_address[lane] = wr_step.bin;
                default:    wr_address[lane] = lane_pass_address(wr_codes, wr_step.count, lane);
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_lane_en <= '0;
            wr_sweep <= 1'b0;
        end else begin
            for (int lane = 0; lane < PPC; lane++) begin
                case (wr_step.kind)
                    STEP_PASS:  wr_lane_en[lane] <= wr_step.valid;
                    STEP_DRAIN: wr_lane_en[lane] <= wr_step.valid && lane == 0;
                    STEP_LOAD:  wr_lane_en[lane] <= wr_step.valid && wr_step.ok && lane == 0;
                    default:    wr_lane_en[lane] <= 1'b0;
                endcase
            end
            wr_sweep <= seq_valid && seq_kind == STEP_SWEEP;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < PPC; lane++) begin
            wr_lane_bank[lane] <= bank_of(wr_address[lane]);
            wr_lane_row[lane] <= row_of(wr_address[lane]);
        end
        wr_sweep_row <= seq_count[8:0];
        wr_zero_data <= (wr_step.kind == STEP_DRAIN) || (seq_valid && seq_kind == STEP_SWEEP);
        wr_load_data <= (wr_step.kind == STEP_LOAD);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                wr_en[bank] <= wr_sweep;
                for (int lane = 0; lane < PPC; lane++) begin
                    if (wr_lane_en[lane] && wr_lane_bank[lane] == 3'(bank)) begin
                        wr_en[bank] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            wr_row[bank] <= wr_sweep_row;
            wr_sel[bank] <= '0;
            wr_zero[bank] <= wr_zero_data;
            wr_load[bank] <= wr_load_data;
            for (int lane = 0; lane < PPC; lane++) begin
                if (wr_lane_en[lane] && wr_lane_bank[lane] == 3'(bank)) begin
                    wr_row[bank] <= wr_lane_row[lane];
                    wr_sel[bank] <= 3'(lane);
                end
            end
        end
    end

endmodule
