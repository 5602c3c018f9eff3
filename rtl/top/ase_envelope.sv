module ase_envelope #(
    parameter int TAPS = 15
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic [4:0]         shift,
    input  logic signed [15:0] coef_i [(TAPS+1)/2],
    input  logic signed [15:0] coef_q [1:(TAPS-1)/2],
    output logic               busy,
    output logic [12:0]        remaining,
    output logic               image_read,
    output logic [1:0]         image_bank,
    output logic [8:0]         image_word,
    input  logic [63:0]        image_data,
    output logic               sqrt_valid,
    output logic [37:0]        sqrt_arg
);

    localparam int HALF   = (TAPS - 1) / 2;
    localparam int LEVELS = $clog2(HALF + 1);

    // pixels reach the delay line 5 cycles after start, then pre-add, multiply,
    // the tree, saturate, square and sum, then the shared square root
    localparam int PIXELS       = ase_pkg::ROWS * ase_pkg::COLUMNS;
    localparam int PASS_CYCLES  = PIXELS + 10 + HALF + LEVELS + ase_pkg::SQRT_LATENCY;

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

    // multipliers
    logic signed [32:0] product_i [HALF+1];
    logic signed [32:0] product_q [HALF];
    logic signed [37:0] term_i    [HALF+1];
    logic signed [37:0] term_q    [HALF];
    logic               product_valid;

    always_ff @(posedge gated_clk) begin
        product_i[0] <= 33'(coef_i[0]) * 33'(centre);
        for (int k = 1; k <= HALF; k++) begin
            product_i[k]   <= 33'(coef_i[k]) * 33'(pair_sum[k]);
            product_q[k-1] <= 33'(coef_q[k]) * 33'(pair_diff[k]);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= pair_valid;
        end
    end

    for (genvar k = 0; k <= HALF; k++) begin : g_term_i
        assign term_i[k] = 38'(product_i[k]);
    end

    for (genvar k = 0; k < HALF; k++) begin : g_term_q
        assign term_q[k] = 38'(product_q[k]);
    end

    // adder trees, equal depth for both filters
    logic signed [37:0] sum_i;
    logic signed [37:0] sum_q;
    logic               sum_valid;

    logic [LEVELS-1:0]  tree_valid;

    ase_sum_tree #(
        .COUNT  (HALF + 1),
        .WIDTH  (38),
        .LEVELS (LEVELS)
    ) u_tree_i (
        .clk      (gated_clk),
        .in_terms (term_i),
        .out_sum  (sum_i)
    );

    ase_sum_tree #(
        .COUNT  (HALF),
        .WIDTH  (38),
        .LEVELS (LEVELS)
    ) u_tree_q (
        .clk      (gated_clk),
        .in_terms (term_q),
        .out_sum  (sum_q)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid <= '0;
        end else begin
            tree_valid <= {tree_valid[LEVELS-2:0], product_valid};
        end
    end

    assign sum_valid = tree_valid[LEVELS-1];

    // shift and saturate
    logic signed [37:0] shifted_i;
    logic signed [37:0] shifted_q;
    logic signed [17:0] level_i;
    logic signed [17:0] level_q;
    logic               level_valid;

    assign shifted_i = sum_i >>> shift;
    assign shifted_q = sum_q >>> shift;

    always_ff @(posedge gated_clk) begin
        if (shifted_i > 38'sd131071) begin
            level_i <= 18'sd131071;
        end else if (shifted_i < -38'sd131072) begin
            level_i <= -18'sd131072;
        end else begin
            level_i <= shifted_i[17:0];
        end

        if (shifted_q > 38'sd131071) begin
            level_q <= 18'sd131071;
        end else if (shifted_q < -38'sd131072) begin
            level_q <= -18'sd131072;
        end else begin
            level_q <= shifted_q[17:0];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= sum_valid;
        end
    end

    // squares, then their sum is the root's argument
    logic signed [35:0] square_i;
    logic signed [35:0] square_q;
    logic               square_valid;

    always_ff @(posedge gated_clk) begin
        square_i <= 36'(level_i) * 36'(level_i);
        square_q <= 36'(level_q) * 36'(level_q);
        sqrt_arg <= 38'(unsigned'(square_i)) + 38'(unsigned'(square_q));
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
