module ase_spline (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [15:0] lambda,
    input  logic        weight,
    input  logic [6:0]  depth,
    output logic        ring_shift,
    output logic        active,
    output logic        done,
    output logic        mem_request,
    output logic        mem_write,
    output logic [5:0]  mem_address,
    output logic [63:0] mem_write_data,
    output logic [63:0] mem_write_mask,
    input  logic        mem_read_valid,
    input  logic [63:0] mem_read_data
);

    typedef enum logic [4:0] {
        IDLE,
        MU_START,
        MU_WAIT,
        ROW,
        E1_START,
        E1_WAIT,
        D_START,
        D_WAIT,
        Y_START,
        Y_WAIT,
        DATA_START,
        DATA_WAIT,
        U_START,
        U_WAIT,
        TAIL_START,
        TAIL_WAIT,
        FACTOR_WRITE,
        BACK_READ,
        BACK_WAIT,
        BACK_FIRST,
        BACK_SECOND,
        SURFACE_WRITE
    } state_t;

    state_t     state;
    logic [5:0] row;
    logic       gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active | done),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign active = state != IDLE;

    // penalty matrix D'D: diagonal c and first sub-diagonal b of row i
    logic [2:0]         penalty_diagonal;
    logic signed [2:0]  penalty_first;

    always_comb begin
        if (row == 6'd0 || row == 6'd63) begin
            penalty_diagonal = 3'd1;
        end else if (row == 6'd1 || row == 6'd62) begin
            penalty_diagonal = 3'd5;
        end else begin
            penalty_diagonal = 3'd6;
        end

        if (row == 6'd0) begin
            penalty_first = 3'sd0;
        end else if (row == 6'd1 || row == 6'd63) begin
            penalty_first = -3'sd2;
        end else begin
            penalty_first = -3'sd4;
        end
    end

    // one multiplier and one divider, shared by every step
    logic               multiply_start;
    logic signed [39:0] multiplicand;
    logic signed [39:0] multiplier;
    logic [5:0]         multiply_shift;
    logic               multiply_done;
    logic signed [39:0] product;

    ase_serial_multiplier u_multiplier (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .start        (multiply_start),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .shift        (multiply_shift),
        .done         (multiply_done),
        .result       (product)
    );

    // quotients are rounded to the nearest, halves away from zero: the divider
    // gives floor(2|n| / m), and (that + 1) / 2 is the rounded magnitude
    logic        divide_request;
    logic [65:0] dividend;
    logic [35:0] divisor;
    logic        divide_negative;
    logic        overflow;
    logic        divide_done;
    logic [31:0] quotient;

    // The request passes two registers before the divider starts: the signed operand
    // is taken first and negated in the next cycle, and the overflow compare follows in
    // the cycle after. Every step waits on the division, so the extra cycle needs no other change.
    logic        dividend_negate;
    logic        prepare;
    logic        launch;
    logic [65:0] operand_q;
    logic        negate_q;
    logic [35:0] operand_divisor_q;
    logic [65:0] dividend_q;
    logic [35:0] divisor_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare <= 1'b0;
            launch  <= 1'b0;
        end else begin
            prepare <= divide_request;
            launch  <= prepare;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (divide_request) begin
            operand_q         <= dividend;
            negate_q          <= dividend_negate;
            operand_divisor_q <= divisor;
        end
        if (prepare) begin
            dividend_q <= negate_q ? -operand_q : operand_q;
            divisor_q  <= operand_divisor_q;
        end
    end

    assign overflow = {2'b0, dividend_q[65:32]} >= divisor_q;

    ase_serial_divider #(
        .DIVIDEND_WIDTH (66),
        .DIVISOR_WIDTH  (36),
        .QUOTIENT_WIDTH (32)
    ) u_divider (
        .clk      (gated_clk),
        .rst_n    (rst_n),
        .start    (launch && !overflow),
        .dividend (dividend_q),
        .divisor  (divisor_q),
        .done     (divide_done),
        .quotient (quotient)
    );

    logic        divided;
    logic        saturated;
    logic        negative;
    logic [32:0] magnitude;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            divided   <= 1'b0;
            saturated <= 1'b0;
            negative  <= 1'b0;
        end else if (divide_request) begin
            divided   <= 1'b0;
            saturated <= 1'b0;
            negative  <= divide_negative;
        end else if (launch) begin
            divided   <= overflow;
            saturated <= overflow;
        end else if (divide_done) begin
            divided <= 1'b1;
        end
    end

    // The rounded magnitude is registered. It is read only once divided is set, a cycle
    // after the last quotient bit, and the quotient holds still until the next start.
    always_ff @(posedge gated_clk) begin
        magnitude <= ({1'b0, quotient} + 33'd1) >> 1;
    end

    // e1_63 lies in [-2^31, 0], the tails u_62 and u_63 in 32 bits
    logic signed [31:0] e1_last;
    logic signed [31:0] tail;
    logic signed [31:0] e1_last_q;
    logic signed [31:0] tail_q;
    logic               result_ready;

    always_comb begin
        if (!negative || magnitude == 33'd0) begin
            e1_last = '0;
        end else if (saturated || magnitude[32:31] != 2'b00) begin
            e1_last = 32'sh8000_0000;
        end else begin
            e1_last = -$signed(magnitude[31:0]);
        end

        if (saturated && negative) begin
            tail = 32'sh8000_0000;
        end else if (saturated) begin
            tail = 32'sh7FFF_FFFF;
        end else if (negative && magnitude[32:31] != 2'b00) begin
            tail = 32'sh8000_0000;
        end else if (negative) begin
            tail = -$signed(magnitude[31:0]);
        end else if (magnitude[32:31] != 2'b00) begin
            tail = 32'sh7FFF_FFFF;
        end else begin
            tail = $signed(magnitude[31:0]);
        end
    end

    // The negated magnitude is registered too, and every step waits on result_ready, a
    // cycle after divided, so the negation has a cycle of its own.
    always_ff @(posedge gated_clk) begin
        e1_last_q <= e1_last;
        tail_q    <= tail;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ready <= 1'b0;
        end else begin
            result_ready <= divided && !divide_request;
        end
    end

    // forward pass values, with e2_i = r_(i-2) read straight from r_second
    logic [31:0]        mu;
    logic signed [35:0] t;
    logic signed [31:0] e1;
    logic signed [31:0] e1_previous;
    logic signed [35:0] d;
    logic signed [39:0] y;
    logic signed [36:0] u_previous;
    logic signed [36:0] u_second;
    logic [31:0]        r;
    logic [31:0]        r_previous;
    logic [31:0]        r_second;

    // the diagonal term in carry-save form: the two subtrahends enter inverted, and
    // the constant 2 restores them
    logic [35:0] diagonal_terms [5];
    logic [35:0] diagonal;

    assign diagonal_terms[0] = 36'(penalty_diagonal) << 32;
    assign diagonal_terms[1] = weight ? 36'(mu) << 2 : 36'd0;
    assign diagonal_terms[2] = ~36'(product);
    assign diagonal_terms[3] = ~(36'(r_second) << 2);
    assign diagonal_terms[4] = 36'd2;

    ase_carry_save_sum #(
        .COUNT (5),
        .WIDTH (36)
    ) u_diagonal (
        .operand (diagonal_terms),
        .sum     (diagonal)
    );

    // stored fields
    logic signed [22:0] u_rounded;
    logic signed [20:0] field_e1;
    logic [20:0]        field_e2;
    logic signed [21:0] field_u;

    assign field_e1  = 21'((33'(e1) + 33'sd1024) >>> 11);
    assign field_e2  = 21'((31'(r_second) + 31'd512) >> 10);
    assign u_rounded = 23'((38'(u_previous) + 38'sd16384) >>> 15);

    always_comb begin
        if (row >= 6'd62) begin
            field_u = '0;
        end else if (u_rounded > 23'sd2097151) begin
            field_u = 22'sd2097151;
        end else if (u_rounded < -23'sd2097152) begin
            field_u = -22'sd2097152;
        end else begin
            field_u = 22'(u_rounded);
        end
    end

    // backward pass values
    logic signed [31:0] f;
    logic signed [31:0] f_next;
    logic signed [31:0] f_second;
    logic signed [20:0] e1_next;
    logic [20:0]        e2_next;
    logic [20:0]        e2_second;
    logic signed [21:0] u_here;
    logic signed [33:0] partial;
    logic signed [24:0] f_rounded;
    logic signed [15:0] surface;

    assign f_rounded = 25'((33'(f) + 33'sd128) >>> 8);
    assign u_here    = mem_read_data[63:42];

    always_comb begin
        if (f_rounded > 25'sd32767) begin
            surface = 16'sd32767;
        end else if (f_rounded < -25'sd32768) begin
            surface = -16'sd32768;
        end else begin
            surface = 16'(f_rounded);
        end
    end

    // operands of each step
    always_comb begin
        multiply_start  = 1'b0;
        multiplicand    = 40'(t);
        multiplier      = 40'($signed(r_previous));
        multiply_shift  = 6'd32;
        divide_request  = 1'b0;
        dividend        = 66'd1 << 63;
        divisor         = 36'(d);
        divide_negative = 1'b0;
        dividend_negate = 1'b0;
        case (state)
            MU_START: begin
                divide_request = 1'b1;
                dividend       = 66'd1 << 39;
                divisor        = lambda < 16'h0100 ? 36'h100 : 36'(lambda);
            end
            E1_START: begin
                multiply_start  = row != 6'd63;
                divide_request  = row == 6'd63;
                dividend        = 66'(t) << 31;
                divide_negative = t[35];
                dividend_negate = t[35];
            end
            D_START: begin
                multiply_start = 1'b1;
                multiplier     = 40'(e1);
                multiply_shift = 6'd30;
            end
            DATA_START: begin
                multiply_start = 1'b1;
                multiplicand   = 40'($signed(mu));
                multiplier     = 40'($signed({1'b0, depth}));
                multiply_shift = 6'd0;
            end
            Y_START: begin
                multiply_start = 1'b1;
                divide_request = row <= 6'd61;
                if (row == 6'd63) begin
                    multiplicand   = y;
                    multiplier     = 40'(e1);
                    multiply_shift = 6'd30;
                end else begin
                    multiplier = 40'(u_previous);
                end
            end
            U_START: begin
                multiply_start = result_ready;
                multiplicand   = y;
                multiplier     = 40'($signed(magnitude[31:0]));
                multiply_shift = 6'd30;
            end
            TAIL_START: begin
                divide_request  = 1'b1;
                dividend        = 66'(y) << 19;
                divide_negative = y[39];
                dividend_negate = y[39];
            end
            BACK_WAIT: begin
                multiply_start = mem_read_valid && row != 6'd63;
                multiplicand   = 40'(f_next);
                multiplier     = 40'(e1_next);
                multiply_shift = 6'd19;
            end
            BACK_FIRST: begin
                multiply_start = multiply_done && row != 6'd62;
                multiplicand   = 40'(f_second);
                multiplier     = 40'($signed({1'b0, e2_second}));
                multiply_shift = 6'd20;
            end
            default: begin
            end
        endcase
    end

    // memory: the forward pass writes factor words, the backward pass reads
    // them from row 63 down and leaves the depth of each row in its word
    always_comb begin
        mem_request    = state == FACTOR_WRITE || state == BACK_READ || state == SURFACE_WRITE;
        mem_write      = state != BACK_READ;
        mem_address    = row;
        mem_write_mask = state == SURFACE_WRITE ? 64'h0000_0000_0000_FFFF : '1;
        mem_write_data = state == SURFACE_WRITE ? {48'd0, surface} : {field_u, field_e2, field_e1};
    end

    assign ring_shift = state == FACTOR_WRITE;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            row   <= '0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MU_START;
                        row   <= '0;
                    end
                end
                MU_START: begin
                    state <= MU_WAIT;
                end
                MU_WAIT: begin
                    if (result_ready) begin
                        state <= ROW;
                    end
                end
                ROW: begin
                    state <= E1_START;
                end
                E1_START: begin
                    state <= E1_WAIT;
                end
                E1_WAIT: begin
                    if (row == 6'd63 ? result_ready : multiply_done) begin
                        state <= D_START;
                    end
                end
                D_START: begin
                    state <= D_WAIT;
                end
                D_WAIT: begin
                    if (multiply_done) begin
                        state <= Y_START;
                    end
                end
                Y_START: begin
                    state <= Y_WAIT;
                end
                Y_WAIT: begin
                    if (multiply_done) begin
                        state <= DATA_START;
                    end
                end
                DATA_START: begin
                    state <= DATA_WAIT;
                end
                DATA_WAIT: begin
                    if (multiply_done) begin
                        if (row <= 6'd61) begin
                            state <= U_START;
                        end else begin
                            state <= TAIL_START;
                        end
                    end
                end
                U_START: begin
                    if (result_ready) begin
                        state <= U_WAIT;
                    end
                end
                U_WAIT: begin
                    if (multiply_done) begin
                        state <= FACTOR_WRITE;
                    end
                end
                TAIL_START: begin
                    state <= TAIL_WAIT;
                end
                TAIL_WAIT: begin
                    if (result_ready) begin
                        state <= FACTOR_WRITE;
                    end
                end
                FACTOR_WRITE: begin
                    if (row == 6'd63) begin
                        state <= BACK_READ;
                    end else begin
                        state <= ROW;
                        row   <= row + 6'd1;
                    end
                end
                BACK_READ: begin
                    state <= BACK_WAIT;
                end
                BACK_WAIT: begin
                    if (mem_read_valid) begin
                        if (row == 6'd63) begin
                            state <= SURFACE_WRITE;
                        end else begin
                            state <= BACK_FIRST;
                        end
                    end
                end
                BACK_FIRST: begin
                    if (multiply_done) begin
                        if (row == 6'd62) begin
                            state <= SURFACE_WRITE;
                        end else begin
                            state <= BACK_SECOND;
                        end
                    end
                end
                BACK_SECOND: begin
                    if (multiply_done) begin
                        state <= SURFACE_WRITE;
                    end
                end
                SURFACE_WRITE: begin
                    if (row == 6'd0) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end else begin
                        state <= BACK_READ;
                        row   <= row - 6'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // forward and backward pass registers, each loaded when its step finishes.
    // y is built from its two products, the one with y_62 first, because row 63
    // multiplies y_62 before y_63 replaces it.
    always_ff @(posedge gated_clk) begin
        case (state)
            IDLE: begin
                e1_previous <= '0;
                r_previous  <= '0;
                r_second    <= '0;
                u_previous  <= '0;
                u_second    <= '0;
            end
            MU_WAIT: begin
                mu <= magnitude[31:0];
            end
            ROW: begin
                t <= (36'(penalty_first) <<< 32) - (36'(e1_previous) <<< 2);
            end
            E1_WAIT: begin
                if (row == 6'd63) begin
                    e1 <= e1_last_q;
                end else if (multiply_done) begin
                    e1 <= product[31:0];
                end
            end
            D_WAIT: begin
                if (multiply_done) begin
                    d <= $signed(diagonal);
                end
            end
            Y_WAIT: begin
                if (multiply_done) begin
                    y <= -product - 40'(u_second);
                end
            end
            DATA_WAIT: begin
                if (multiply_done && weight) begin
                    y <= y + product;
                end
            end
            U_START: begin
                r <= magnitude[31:0];
            end
            U_WAIT: begin
                if (multiply_done) begin
                    u_second   <= u_previous;
                    u_previous <= product[36:0];
                end
            end
            TAIL_WAIT: begin
                if (row == 6'd62) begin
                    f_next <= tail_q;
                end else begin
                    f <= tail_q;
                end
            end
            FACTOR_WRITE: begin
                e1_previous <= e1;
                r_second    <= r_previous;
                r_previous  <= r;
                if (row >= 6'd62) begin
                    u_second   <= u_previous;
                    u_previous <= '0;
                end
            end
            BACK_FIRST: begin
                if (multiply_done && row == 6'd62) begin
                    f <= f_second - product[31:0];
                end else if (multiply_done) begin
                    partial <= (34'(u_here) <<< 1) - 34'(product);
                end
            end
            BACK_SECOND: begin
                if (multiply_done) begin
                    f <= 32'(partial - 34'(product));
                end
            end
            SURFACE_WRITE: begin
                f_second  <= f_next;
                f_next    <= f;
                e2_second <= e2_next;
                e2_next   <= mem_read_data[41:21];
                e1_next   <= mem_read_data[20:0];
            end
            default: begin
            end
        endcase
    end

endmodule
