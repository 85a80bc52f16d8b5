// Engine package

package par_pkg;

    // Sizes
    localparam int POINTS = 4096;
    localparam int BANKS = 8;
    localparam int ROWS = 512;
    localparam int SLOTS = 512;
    localparam int TW_LATENCY = par_datapath_pkg::TW_LATENCY;

    // Cycles from a step to its write at the bank macro pins, 15 after its read
    localparam int WRITE_OFFSET = 18;

    // Sequencing
    localparam int LOAD_CYCLES = SLOTS + 16;
    localparam int SWEEP_CYCLES = ROWS + 8;
    localparam int OUTPUT_DEPTH = 16;

    function automatic int pass_steps(input int ppc);
        return POINTS / ppc;
    endfunction

    function automatic int pass_cycles(input int ppc);
        return POINTS / ppc + 16;
    endfunction

    // Step kinds
    typedef enum logic [1:0] {
        STEP_SWEEP = 2'd0,
        STEP_LOAD  = 2'd1,
        STEP_PASS  = 2'd2,
        STEP_DRAIN = 2'd3
    } step_kind_t;

    // Projection modes
    localparam logic [1:0] PROJECT_PASS    = 2'd0;
    localparam logic [1:0] PROJECT_ZERO    = 2'd1;
    localparam logic [1:0] PROJECT_RESTORE = 2'd2;
    localparam logic [1:0] PROJECT_DATA    = 2'd3;

    // Digits, banks and rows
    function automatic logic [2:0] bank_of(input logic [11:0] n);
        logic       high;
        logic [1:0] sum;
        high = n[1] ^ n[5] ^ n[7] ^ n[11];
        sum = n[1:0] + n[3:2] + n[5:4] + n[7:6] + n[9:8] + n[11:10];
        return {high, sum};
    endfunction

    function automatic logic [8:0] row_of(input logic [11:0] n);
        return n[8:0];
    endfunction

    function automatic logic [11:0] rev(input logic [11:0] n);
        return {n[1:0], n[3:2], n[5:4], n[7:6], n[9:8], n[11:10]};
    endfunction

    // Pass tables
    function automatic logic [2:0] varied_digit(input logic dir, input logic [2:0] pass);
        return dir ? pass : 3'd5 - pass;
    endfunction

    function automatic logic [2:0] pairing_digit(input logic dir, input logic [2:0] pass);
        logic [2:0] q;
        case ({dir, pass})
            4'b0_000: q = 3'd4;
            4'b0_001: q = 3'd5;
            4'b0_010: q = 3'd4;
            4'b0_011: q = 3'd4;
            4'b0_100: q = 3'd5;
            4'b0_101: q = 3'd4;
            4'b1_000: q = 3'd1;
            4'b1_001: q = 3'd0;
            4'b1_010: q = 3'd1;
            4'b1_011: q = 3'd1;
            4'b1_100: q = 3'd0;
            default:  q = 3'd4;
        endcase
        return q;
    endfunction

    // Source of each address digit in a pass: 0 to 3 pick one of the other four digits
    // in ascending order of digit number, 4 is the varied digit m, 5 the paired digit.
    typedef logic [5:0][2:0] digit_codes_t;

    localparam logic [2:0] CODE_VARIED = 3'd4;
    localparam logic [2:0] CODE_PAIRED = 3'd5;

    function automatic digit_codes_t digit_codes(input logic dir, input logic [2:0] pass);
        digit_codes_t codes;
        logic [2:0]   v;
        logic [2:0]   q;
        logic [2:0]   next;
        v = varied_digit(dir, pass);
        q = pairing_digit(dir, pass);
        next = '0;
        for (int i = 0; i < 6; i++) begin
            if (i == int'(v)) begin
                codes[i] = CODE_VARIED;
            end else if (i == int'(q)) begin
                codes[i] = CODE_PAIRED;
            end else begin
                codes[i] = next;
                next = next + 3'd1;
            end
        end
        return codes;
    endfunction

    function automatic logic [11:0] place_digits(
        input digit_codes_t codes,
        input logic [7:0]   others,
        input logic [1:0]   paired,
        input logic [1:0]   m
    );
        logic [11:0] n;
        for (int i = 0; i < 6; i++) begin
            case (codes[i])
                3'd0:        n[2*i +: 2] = others[1:0];
                3'd1:        n[2*i +: 2] = others[3:2];
                3'd2:        n[2*i +: 2] = others[5:4];
                3'd3:        n[2*i +: 2] = others[7:6];
                CODE_VARIED: n[2*i +: 2] = m;
                default:     n[2*i +: 2] = paired;
            endcase
        end
        return n;
    endfunction

    // Cycle count of a pass split into the paired digit and the other four digits
    function automatic logic [7:0] count_others(input int ppc, input logic [11:0] count);
        return (ppc == 8) ? count[8:1] : count[9:2];
    endfunction

    function automatic logic [1:0] count_paired(input int ppc, input logic [11:0] count, input int butterfly);
        return (ppc == 8) ? {butterfly[0], count[0]} : count[1:0];
    endfunction

    // Twiddle exponent of output 1 of the butterfly whose base address (digit v zero) is n
    function automatic logic [11:0] twiddle_exponent(input logic dir, input logic [2:0] pass, input logic [11:0] n);
        logic [11:0] j;
        j = dir ? rev(n) : n;
        return j << (2 * pass);
    endfunction

    // Slots, bins and partitions
    function automatic logic [8:0] slot_offset(input logic [7:0] low);
        return (low >= 8'd35) ? {1'b0, low} : {1'b1, low};
    endfunction

    function automatic logic [11:0] slot_bin(input logic [8:0] slot);
        logic [11:0] magnitude;
        magnitude = 12'd256 + 12'(slot_offset(slot[7:0]));
        return slot[8] ? 12'd0 - magnitude : magnitude;
    endfunction

    // Partition of a slot, min(13, (|k| - 280) / 19), as a table of the low eight slot bits
    function automatic logic [255:0][3:0] partition_table();
        logic [255:0][3:0] table_out;
        int                offset;
        for (int low = 0; low < 256; low++) begin
            offset = (low >= 35) ? low : low + 256;
            table_out[low] = 4'((offset - 24) / 19 > 13 ? 13 : (offset - 24) / 19);
        end
        return table_out;
    endfunction

    localparam logic [255:0][3:0] PARTITION_TABLE = partition_table();

    function automatic logic [3:0] slot_partition(input logic [7:0] low);
        return PARTITION_TABLE[low];
    endfunction

    // Bit of a slot in the PART_EN word padded to 16 bits a side
    function automatic logic [4:0] slot_part_bit(input logic [8:0] slot);
        return {slot[8], slot_partition(slot[7:0])};
    endfunction

    function automatic logic [31:0] padded_part_en(input logic [27:0] part_en);
        return {2'b00, part_en[27:14], 2'b00, part_en[13:0]};
    endfunction

endpackage
