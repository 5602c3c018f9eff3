module ase_product_sum #(
    parameter int COUNT = 2,
    parameter int WIDTH = 34
) (
    input  logic                    clk,
    input  logic [23:0]             digits [COUNT],
    input  logic signed [16:0]      data [COUNT],
    output logic signed [WIDTH-1:0] sum
);

    // eight radix-4 Booth digits of each coefficient, decoded when the settings are copied
    localparam int DIGITS = 8;

    // a negative row is added as its ones' complement plus one, so every row
    // fits 18 bits. rows go in with their sign bits inverted, which keeps them
    // unextended, and one constant takes back the inverted signs.
    localparam longint ROW_BIAS   = longint'(COUNT) * 21845 * (longint'(1) << 17);
    localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-ROW_BIAS);

    // each product's rows are summed in the first stage, the products and the
    // correction in the second, both in carry-save form before one carry-propagate add.
    // The eight negative-row increments sit at bits 0, 2, ..., 14 and never overlap, so
    // they travel as one operand.
    logic [WIDTH-1:0] partial [COUNT];
    logic [WIDTH-1:0] product [COUNT];
    logic [WIDTH-1:0] terms [COUNT+1];
    logic [WIDTH-1:0] total;

    for (genvar k = 0; k < COUNT; k++) begin : g_rows
        logic [WIDTH-1:0] rows [DIGITS+1];

        always_comb begin
            rows[DIGITS] = '0;
            for (int j = 0; j < DIGITS; j++) begin
                logic        negative;
                logic        single;
                logic        double;
                logic [17:0] magnitude;
                logic [17:0] row;

                negative = digits[k][3*j];
                single   = digits[k][3*j+1];
                double   = digits[k][3*j+2];

                magnitude = single ? 18'(data[k]) : (double ? 18'(data[k]) << 1 : 18'd0);
                row       = magnitude ^ {18{negative}};
                row[17]   = !row[17];
                rows[j]   = WIDTH'(row) << (2 * j);
                rows[DIGITS][2*j] = negative;
            end
        end

        ase_carry_save_sum #(
            .COUNT (DIGITS + 1),
            .WIDTH (WIDTH)
        ) u_rows (
            .operand (rows),
            .sum     (partial[k])
        );
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < COUNT; k++) begin
            product[k] <= partial[k];
        end
    end

    always_comb begin
        terms[COUNT] = CORRECTION;
        for (int k = 0; k < COUNT; k++) begin
            terms[k] = product[k];
        end
    end

    ase_carry_save_sum #(
        .COUNT (COUNT + 1),
        .WIDTH (WIDTH)
    ) u_products (
        .operand (terms),
        .sum     (total)
    );

    always_ff @(posedge clk) begin
        sum <= total;
    end

endmodule
