module ase_envelope #(
    parameter int TAPS = 15
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic [4:0]         shift,
    input  logic [23:0]        digits_i [(TAPS+1)/2],
    input  logic [23:0]        digits_q [1:(TAPS-1)/2],
    output logic               busy,
    output logic [12:0]        remaining,
    output logic               image_read,
    output logic [1:0]         image_bank,
    output logic [8:0]         image_word,
    input  logic [63:0]        image_data,
    output logic               sqrt_valid,
    output logic [37:0]        sqrt_arg
);

    localparam int HALF = (TAPS - 1) / 2;

    // pixels reach the delay line 5 cycles after start, then pre-add, products,
    // sum, saturate, square and sum, then the shared square root
    localparam int PIXELS      = ase_pkg::ROWS * ase_pkg::COLUMNS;
    localparam int PASS_CYCLES = PIXELS + 12 + HALF + ase_pkg::SQRT_LATENCY;

    logic gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // pass length
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            remaining <= '0;
        end else if (start) begin
            busy      <= 1'b1;
            remaining <= 13'(PASS_CYCLES);
        end else if (busy) begin
            busy      <= remaining != 13'd1;
            remaining <= remaining - 13'd1;
        end
    end

    // image reads, one word every fourth cycle, column by column
    logic       reading;
    logic [1:0] read_phase;
    logic [5:0] read_column;
    logic [2:0] read_offset;
    logic       last_word;

    assign last_word = read_column == 6'd63 && image_bank == 2'd2 && read_offset == 3'd7;
    assign image_word = {read_column, read_offset};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading     <= 1'b0;
            image_read  <= 1'b0;
            read_phase  <= '0;
            read_column <= '0;
            read_offset <= '0;
            image_bank  <= '0;
        end else if (start) begin
            reading     <= 1'b1;
            image_read  <= 1'b1;
            read_phase  <= '0;
            read_column <= '0;
            read_offset <= '0;
            image_bank  <= '0;
        end else if (reading) begin
            read_phase <= read_phase + 2'd1;
            image_read <= read_phase == 2'd3;
            if (read_phase == 2'd3) begin
                read_offset <= read_offset + 3'd1;
                if (read_offset == 3'd7) begin
                    image_bank <= image_bank == 2'd2 ? 2'd0 : image_bank + 2'd1;
                    if (image_bank == 2'd2) begin
                        read_column <= read_column + 6'd1;
                    end
                end
            end
            if (read_phase == 2'd0 && last_word) begin
                reading    <= 1'b0;
                image_read <= 1'b0;
            end
        end else begin
            image_read <= 1'b0;
        end
    end

    // read data returns three cycles after the request
    logic [2:0]  read_pipe;
    logic [63:0] serial;
    logic [3:0]  serial_valid;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe    <= '0;
            serial_valid <= '0;
        end else begin
            read_pipe <= {read_pipe[1:0], image_read};
            if (read_pipe[2]) begin
                serial_valid <= 4'b1111;
            end else begin
                serial_valid <= serial_valid >> 1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_pipe[2]) begin
            serial <= image_data;
        end else begin
            serial <= serial >> 16;
        end
    end

    // column parity of every pixel in the delay line
    logic [6:0] push_row;
    logic       push_parity;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            push_row    <= '0;
            push_parity <= 1'b0;
        end else if (start) begin
            push_row    <= '0;
            push_parity <= 1'b0;
        end else if (serial_valid[0]) begin
            push_row <= push_row == 7'd95 ? 7'd0 : push_row + 7'd1;
            if (push_row == 7'd95) begin
                push_parity <= !push_parity;
            end
        end
    end

    // delay line, slot 0 newest, slot HALF the centre row
    logic signed [15:0] line  [TAPS];
    logic [TAPS-1:0]    line_valid;
    logic [TAPS-1:0]    line_parity;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= '0;
        end else if (start) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[TAPS-2:0], serial_valid[0]};
        end
    end

    always_ff @(posedge gated_clk) begin
        line[0]     <= serial[15:0];
        line_parity <= {line_parity[TAPS-2:0], push_parity};
        for (int k = 1; k < TAPS; k++) begin
            line[k] <= line[k-1];
        end
    end

    // symmetric pre-adds, a pixel of another column counts as zero
    logic signed [15:0] centre;
    logic signed [16:0] pair_sum  [1:HALF];
    logic signed [16:0] pair_diff [1:HALF];
    logic               pair_valid;

    for (genvar k = 1; k <= HALF; k++) begin : g_pair
        logic               older_used;
        logic               newer_used;
        logic signed [15:0] older;
        logic signed [15:0] newer;

        assign older_used = line_valid[HALF+k] && line_parity[HALF+k] == line_parity[HALF];
        assign newer_used = line_valid[HALF-k] && line_parity[HALF-k] == line_parity[HALF];
        assign older      = older_used ? line[HALF+k] : 16'sd0;
        assign newer      = newer_used ? line[HALF-k] : 16'sd0;

        always_ff @(posedge gated_clk) begin
            pair_sum[k]  <= 17'(older) + 17'(newer);
            pair_diff[k] <= 17'(older) - 17'(newer);
        end
    end

    always_ff @(posedge gated_clk) begin
        centre <= line[HALF];
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= line_valid[HALF];
        end
    end

    // The products take the Booth digits under a two-cycle constraint. The digits change only with start, and the
    // pair stage must then be empty and stay so for the next cycle.
    always_ff @(posedge clk) begin
        if (start) begin
            assert (!pair_valid && !line_valid[HALF]);
        end
    end

    // Booth products, two to a group, each group summed in two stages
    localparam int PRODUCTS_I = HALF + 1;
    localparam int PRODUCTS_Q = HALF;
    localparam int GROUPS_I   = (PRODUCTS_I + 1) / 2;
    localparam int GROUPS_Q   = (PRODUCTS_Q + 1) / 2;

    logic [23:0]        factor_i [PRODUCTS_I];
    logic signed [16:0] operand_i [PRODUCTS_I];
    logic [23:0]        factor_q [PRODUCTS_Q];
    logic signed [16:0] operand_q [PRODUCTS_Q];
    logic signed [33:0] group_i [GROUPS_I];
    logic signed [33:0] group_q [GROUPS_Q];
    logic               group_valid;

    assign factor_i[0]  = digits_i[0];
    assign operand_i[0] = 17'(centre);

    for (genvar k = 1; k <= HALF; k++) begin : g_operand
        assign factor_i[k]    = digits_i[k];
        assign operand_i[k]   = pair_sum[k];
        assign factor_q[k-1]  = digits_q[k];
        assign operand_q[k-1] = pair_diff[k];
    end

    for (genvar g = 0; g < GROUPS_I; g++) begin : g_group_i
        localparam int COUNT = (2 * g + 1 < PRODUCTS_I) ? 2 : 1;

        logic [23:0]        factor [COUNT];
        logic signed [16:0] operand [COUNT];

        for (genvar k = 0; k < COUNT; k++) begin : g_member
            assign factor[k]  = factor_i[2*g+k];
            assign operand[k] = operand_i[2*g+k];
        end

        ase_product_sum #(
            .COUNT (COUNT),
            .WIDTH (34)
        ) u_products (
            .clk    (gated_clk),
            .digits (factor),
            .data   (operand),
            .sum    (group_i[g])
        );
    end

    for (genvar g = 0; g < GROUPS_Q; g++) begin : g_group_q
        localparam int COUNT = (2 * g + 1 < PRODUCTS_Q) ? 2 : 1;

        logic [23:0]        factor [COUNT];
        logic signed [16:0] operand [COUNT];

        for (genvar k = 0; k < COUNT; k++) begin : g_member
            assign factor[k]  = factor_q[2*g+k];
            assign operand[k] = operand_q[2*g+k];
        end

        ase_product_sum #(
            .COUNT (COUNT),
            .WIDTH (34)
        ) u_products (
            .clk    (gated_clk),
            .digits (factor),
            .data   (operand),
            .sum    (group_q[g])
        );
    end

    logic product_valid;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            group_valid   <= 1'b0;
        end else begin
            product_valid <= pair_valid;
            group_valid   <= product_valid;
        end
    end

    // filter sums
    logic signed [37:0] sum_i;
    logic signed [37:0] sum_q;
    logic signed [37:0] total_i;
    logic signed [37:0] total_q;
    logic               sum_valid;

    // the groups in carry-save form, then one carry-propagate add each
    logic [37:0] wide_i [GROUPS_I];
    logic [37:0] wide_q [GROUPS_Q];

    for (genvar g = 0; g < GROUPS_I; g++) begin : g_wide_i
        assign wide_i[g] = 38'(group_i[g]);
    end

    for (genvar g = 0; g < GROUPS_Q; g++) begin : g_wide_q
        assign wide_q[g] = 38'(group_q[g]);
    end

    ase_carry_save_sum #(
        .COUNT (GROUPS_I),
        .WIDTH (38)
    ) u_total_i (
        .operand (wide_i),
        .sum     (total_i)
    );

    ase_carry_save_sum #(
        .COUNT (GROUPS_Q),
        .WIDTH (38)
    ) u_total_q (
        .operand (wide_q),
        .sum     (total_q)
    );

    always_ff @(posedge gated_clk) begin
        sum_i <= total_i;
        sum_q <= total_q;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= group_valid;
        end
    end

    // shift, saturate and keep the magnitude, which is all the square needs
    logic signed [37:0] shifted_i;
    logic signed [37:0] shifted_q;
    logic signed [17:0] limited_i;
    logic signed [17:0] limited_q;
    logic [17:0]        level_i;
    logic [17:0]        level_q;
    logic               level_valid;

    assign shifted_i = sum_i >>> shift;
    assign shifted_q = sum_q >>> shift;

    always_comb begin
        if (shifted_i > 38'sd131071) begin
            limited_i = 18'sd131071;
        end else if (shifted_i < -38'sd131072) begin
            limited_i = -18'sd131072;
        end else begin
            limited_i = shifted_i[17:0];
        end

        if (shifted_q > 38'sd131071) begin
            limited_q = 18'sd131071;
        end else if (shifted_q < -38'sd131072) begin
            limited_q = -18'sd131072;
        end else begin
            limited_q = shifted_q[17:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        level_i <= limited_i[17] ? 18'(-limited_i) : 18'(limited_i);
        level_q <= limited_q[17] ? 18'(-limited_q) : 18'(limited_q);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= sum_valid;
        end
    end

    // squares, then their sum is the root's argument
    logic [35:0] square_i;
    logic [35:0] square_q;
    logic        square_valid;

    ase_square u_square_i (
        .clk    (gated_clk),
        .value  (level_i),
        .square (square_i)
    );

    ase_square u_square_q (
        .clk    (gated_clk),
        .value  (level_q),
        .square (square_q)
    );

    always_ff @(posedge gated_clk) begin
        sqrt_arg <= 38'(square_i) + 38'(square_q);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            sqrt_valid   <= 1'b0;
        end else begin
            square_valid <= level_valid;
            sqrt_valid   <= square_valid;
        end
    end

    // the last argument must leave exactly the root's latency before the pass ends
    always_ff @(posedge gated_clk) begin
        if (sqrt_valid && !square_valid && busy) begin
            assert (remaining == 13'(ase_pkg::SQRT_LATENCY + 1));
        end
    end

endmodule
