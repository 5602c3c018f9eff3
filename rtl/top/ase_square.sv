module ase_square (
    input  logic        clk,
    input  logic [17:0] value,
    output logic [35:0] square
);

    // each cross term a_i a_j appears twice, so it is added once at weight 2^(i+j+1)
    logic [35:0] total;

    always_comb begin
        total = '0;
        for (int i = 0; i < 18; i++) begin
            total = total + (36'(value[i]) << (2 * i));
            for (int j = i + 1; j < 18; j++) begin
                total = total + (36'(value[i] & value[j]) << (i + j + 1));
            end
        end
    end

    always_ff @(posedge clk) begin
        square <= total;
    end

endmodule
