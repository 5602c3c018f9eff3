module ase_booth_digits (
    input  logic [15:0] coef,
    output logic [23:0] digits
);

    // radix-4 Booth digit j of the coefficient as {double, single, negative}
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic high;
            logic middle;
            logic low;

            high   = coef[2*j+1];
            middle = coef[2*j];
            low    = j == 0 ? 1'b0 : coef[(2*j+15)%16];

            digits[3*j]   = high && !(middle && low);
            digits[3*j+1] = middle ^ low;
            digits[3*j+2] = (high && !middle && !low) || (!high && middle && low);
        end
    end

endmodule
