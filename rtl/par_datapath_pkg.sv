// Datapath constants and tables

package par_datapath_pkg;

    // Cycles from a twiddle request to its twiddles
    localparam int TW_LATENCY = 5;

    typedef logic [7:0] log_table_t [256];
    typedef logic [15:0] exp_table_t [256];

    // Return the integer square root of a 128-bit value
    function automatic logic [63:0] isqrt(input logic [127:0] value);
        logic [63:0] root;
        logic [63:0] trial;
        root = '0;
        for (int b = 63; b >= 0; b--) begin
            trial = root | (64'd1 << b);
            if (128'(trial) * 128'(trial) <= value)
                root = trial;
        end
        return root;
    endfunction

    // Return round(256 log2(1 + f/256)) by repeated squaring in Q1.62
    function automatic logic [7:0] log_entry(input int f);
        logic [127:0] x;
        logic [31:0] bits;
        x = 128'(256 + f) << 54;
        bits = '0;
        for (int i = 0; i < 24; i++) begin
            x = (x * x) >> 62;
            bits = bits << 1;
            if (x >= (128'd1 << 63)) begin
                x = x >> 1;
                bits = bits | 32'd1;
            end
        end
        return 8'((bits + 32'd32768) >> 16);
    endfunction

    // Return min(65535, round(65536 2^(-f/256))) from square roots of one half in Q1.62
    function automatic logic [15:0] exp_entry(input int f);
        logic [127:0] root [8];
        logic [127:0] p;
        logic [127:0] value;
        root[7] = 128'(isqrt(128'd1 << 123));
        for (int k = 6; k >= 0; k--)
            root[k] = 128'(isqrt(root[k + 1] << 62));
        p = 128'd1 << 62;
        for (int k = 0; k < 8; k++) begin
            if (f[k])
                p = (p * root[k]) >> 62;
        end
        value = (p + (128'd1 << 45)) >> 46;
        if (value > 128'd65535)
            return 16'd65535;
        return 16'(value);
    endfunction

    function automatic log_table_t make_log_table();
        log_table_t table_out;
        for (int f = 0; f < 256; f++)
            table_out[f] = log_entry(f);
        return table_out;
    endfunction

    function automatic exp_table_t make_exp_table();
        exp_table_t table_out;
        for (int f = 0; f < 256; f++)
            table_out[f] = exp_entry(f);
        return table_out;
    endfunction

    // Logarithm and exponential tables of the clip lanes
    localparam log_table_t LOG_TABLE = make_log_table();
    localparam exp_table_t EXP_TABLE = make_exp_table();

endpackage
