module ase_serial_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [39:0] multiplicand,
    input  logic signed [39:0] multiplier,
    input  logic [5:0]         shift,
    output logic               done,
    output logic signed [39:0] result
);

    // one radix-4 Booth digit a cycle from the bottom, then two cycles to round
    // the product to the nearest at the given shift, halves up: the window is
    // selected in the first and incremented in the second. each digit is
    // decoded a cycle ahead to keep the decode out of the adder's path.
    logic signed [39:0] operand;
    logic [39:0]        digits;
    logic [5:0]         shift_q;
    logic signed [40:0] high;
    logic [39:0]        low;
    logic [4:0]         steps;
    logic               running;
    logic               rounding;
    logic               finishing;

    logic               next_high;
    logic               next_middle;
    logic               next_low;
    logic               negative;
    logic               single;
    logic               double;
    logic [42:0]        partial;
    logic signed [42:0] sum;

    assign next_high   = start ? multiplier[1] : digits[3];
    assign next_middle = start ? multiplier[0] : digits[2];
    assign next_low    = start ? 1'b0 : digits[1];

    always_ff @(posedge clk) begin
        if (start || running) begin
            negative <= next_high && !(next_middle && next_low);
            single   <= next_middle ^ next_low;
            double   <= (next_high && !next_middle && !next_low) || (!next_high && next_middle && next_low);
        end
    end

    assign partial = (single ? 43'(operand) : (double ? 43'(operand) << 1 : 43'd0)) ^ {43{negative}};
    assign sum     = 43'(high) + $signed(partial) + 43'(negative);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            rounding  <= 1'b0;
            finishing <= 1'b0;
            done      <= 1'b0;
            steps     <= '0;
        end else begin
            done      <= finishing;
            finishing <= rounding;
            rounding  <= running && steps == 5'd19;
            if (start) begin
                running <= 1'b1;
                steps   <= '0;
            end else if (running) begin
                steps   <= steps + 5'd1;
                running <= steps != 5'd19;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            operand <= multiplicand;
            digits  <= multiplier;
            shift_q <= shift;
            high    <= '0;
        end else if (running) begin
            digits <= digits >> 2;
            high   <= sum[42:2];
            low    <= {sum[1:0], low[39:2]};
        end
    end

    // the product's bits from shift-1 up, plus one, then halved
    logic [71:0]        product;
    logic [40:0]        window;
    logic [40:0]        window_q;

    assign product = {high[31:0], low};

    always_comb begin
        case (shift_q)
            6'd19:   window = product[58:18];
            6'd20:   window = product[59:19];
            6'd30:   window = product[69:29];
            6'd32:   window = product[71:31];
            default: window = {product[39:0], 1'b0};
        endcase
    end

    always_ff @(posedge clk) begin
        if (rounding) begin
            window_q <= window;
        end
        if (finishing) begin
            result <= 40'((window_q + 41'd1) >> 1);
        end
    end

endmodule
