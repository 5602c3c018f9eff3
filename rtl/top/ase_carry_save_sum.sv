module ase_carry_save_sum #(
    parameter int COUNT = 3,
    parameter int WIDTH = 34
) (
    input  logic [WIDTH-1:0] operand [COUNT],
    output logic [WIDTH-1:0] sum
);

    // The sum of COUNT operands modulo 2^WIDTH: rows of full adders reduce every three
    // operands to two until two are left, and one carry-propagate adder ends it, so the
    // depth grows with the logarithm of COUNT rather than with COUNT.
    function automatic int count_after(int levels);
        int count;
        count = COUNT;
        for (int l = 0; l < levels; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (count_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();
    localparam int SLOTS  = COUNT > 2 ? COUNT : 2;

    // each level reads only the one before it; split_var lets Verilator see that
    logic [WIDTH-1:0] row [LEVELS+1][SLOTS] /* verilator split_var */;

    for (genvar i = 0; i < SLOTS; i++) begin : g_input
        assign row[0][i] = i < COUNT ? operand[i % COUNT] : '0;
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int IN     = count_after(l);
        localparam int GROUPS = IN / 3;
        localparam int OUT    = count_after(l + 1);

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = row[l][3*g];
            assign b = row[l][3*g+1];
            assign c = row[l][3*g+2];
            assign row[l+1][2*g]   = a ^ b ^ c;
            assign row[l+1][2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                      | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
        end

        for (genvar r = 0; r < IN % 3; r++) begin : g_pass
            assign row[l+1][2*GROUPS+r] = row[l][3*GROUPS+r];
        end

        for (genvar e = OUT; e < SLOTS; e++) begin : g_unused
            assign row[l+1][e] = '0;
        end
    end

    assign sum = row[LEVELS][0] + row[LEVELS][1];

endmodule
