module ase_sum_tree #(
    parameter int COUNT  = 8,
    parameter int WIDTH  = 38,
    parameter int LEVELS = $clog2(COUNT)
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] in_terms [COUNT],
    output logic signed [WIDTH-1:0] out_sum
);

    localparam int SPAN = 1 << LEVELS;

    // one adder level per stage, missing terms are zero
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        logic signed [WIDTH-1:0] node [SPAN >> level];

        for (genvar i = 0; i < (SPAN >> level); i++) begin : g_node
            logic signed [WIDTH-1:0] left;
            logic signed [WIDTH-1:0] right;

            if (level == 1 && 2 * i + 1 < COUNT) begin : g_pair
                assign left  = in_terms[2*i];
                assign right = in_terms[2*i+1];
            end else if (level == 1 && 2 * i < COUNT) begin : g_single
                assign left  = in_terms[2*i];
                assign right = '0;
            end else if (level == 1) begin : g_empty
                assign left  = '0;
                assign right = '0;
            end else begin : g_inner
                assign left  = g_level[level-1].node[2*i];
                assign right = g_level[level-1].node[2*i+1];
            end

            always_ff @(posedge clk) begin
                node[i] <= left + right;
            end
        end
    end

    assign out_sum = g_level[LEVELS].node[0];

endmodule
