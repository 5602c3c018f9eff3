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

    // four multiplier bits a cycle from the bottom, the top digit signed, then one
    // cycle to round the product to the nearest at the given shift, halves up
    logic signed [39:0] operand;
    logic [39:0]        digits;
    logic [5:0]         shift_q;
    logic signed [40:0] high;
    logic [39:0]        low;
    logic [3:0]         steps;
    logic               running;
    logic               rounding;

    logic signed [4:0]  digit;
    logic signed [44:0] partial;
    logic signed [44:0] sum;

    assign digit   = {steps == 4'd9 && digits[3], digits[3:0]};
    assign partial = 45'(operand) * 45'(digit);
    assign sum     = 45'(high) + partial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            rounding <= 1'b0;
            done     <= 1'b0;
            steps    <= '0;
        end else begin
            done     <= rounding;
            rounding <= running && steps == 4'd9;
            if (start) begin
                running <= 1'b1;
                steps   <= '0;
            end else if (running) begin
                steps   <= steps + 4'd1;
                running <= steps != 4'd9;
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
            digits <= digits >> 4;
            high   <= sum[44:4];
            low    <= {sum[3:0], low[39:4]};
        end
    end

    // the product's bits from shift-1 up, plus one, then halved
    logic [71:0]        product;
    logic [40:0]        window;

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
            result <= 40'((window + 41'd1) >> 1);
        end
    end

endmodule
