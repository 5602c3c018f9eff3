module ase_serial_divider #(
    parameter int DIVIDEND_WIDTH = 34,
    parameter int DIVISOR_WIDTH  = 20,
    parameter int QUOTIENT_WIDTH = 15
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      done,
    output logic [QUOTIENT_WIDTH-1:0] quotient
);

    // restoring division, one quotient bit a cycle. the caller guarantees
    // dividend < divisor * 2^QUOTIENT_WIDTH, so the upper part starts below the divisor.
    localparam int UPPER_WIDTH   = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
    localparam int COMPARE_WIDTH = UPPER_WIDTH > DIVISOR_WIDTH ? UPPER_WIDTH : DIVISOR_WIDTH;

    logic [DIVISOR_WIDTH-1:0]  remainder;
    logic [QUOTIENT_WIDTH-1:0] lower;
    logic [DIVISOR_WIDTH-1:0]  divisor_q;
    logic [DIVISOR_WIDTH:0]    widened;
    logic [DIVISOR_WIDTH:0]    trial;
    logic [$clog2(QUOTIENT_WIDTH+1)-1:0] steps;
    logic                      running;

    assign widened = {remainder, lower[QUOTIENT_WIDTH-1]};
    assign trial   = widened - {1'b0, divisor_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            steps   <= '0;
        end else if (start) begin
            running <= 1'b1;
            done    <= 1'b0;
            steps   <= '0;
        end else if (running) begin
            steps   <= steps + 1'b1;
            running <= steps != $bits(steps)'(QUOTIENT_WIDTH - 1);
            done    <= steps == $bits(steps)'(QUOTIENT_WIDTH - 1);
        end else begin
            done <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
            lower     <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_q <= divisor;
        end else if (running) begin
            if (!trial[DIVISOR_WIDTH]) begin
                remainder <= trial[DIVISOR_WIDTH-1:0];
            end else begin
                remainder <= widened[DIVISOR_WIDTH-1:0];
            end
            lower <= {lower[QUOTIENT_WIDTH-2:0], !trial[DIVISOR_WIDTH]};
        end
    end

    assign quotient = lower;

    always_ff @(posedge clk) begin
        if (start) begin
            assert (COMPARE_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]) < COMPARE_WIDTH'(divisor));
        end
    end

endmodule
