module ase_normals (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        skipped,
    input  logic [6:0]  frame,
    input  logic [8:0]  entry_0,
    output logic        ring_shift,
    output logic        active,
    output logic        done,
    output logic        mem_request,
    output logic        mem_write,
    output logic [5:0]  mem_address,
    output logic [63:0] mem_write_data,
    output logic [63:0] mem_write_mask,
    input  logic        mem_read_valid,
    input  logic [15:0] mem_read_depth
);

    typedef enum logic [3:0] {
        IDLE,
        FILL,
        FETCH,
        WAIT,
        SLOPE,
        SQUARE,
        ROOT,
        DIVIDE_Z,
        DIVIDE_X,
        WRITE,
        SKIP
    } state_t;

    state_t state;
    logic   gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active | done),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign active = state != IDLE;

    // depths of the last three words read: f(x-1), f(x), f(x+1)
    logic signed [15:0] depth_before;
    logic signed [15:0] depth_here;
    logic signed [15:0] depth_after;
    logic [5:0]         point;
    logic               filling;
    logic               shift_window;

    assign shift_window = (state == WAIT && mem_read_valid) || (state == FETCH && point == 6'd63);

    always_ff @(posedge gated_clk) begin
        if (shift_window) begin
            depth_before <= depth_here;
            depth_here   <= depth_after;
            depth_after  <= mem_read_depth;
        end
    end

    // slope in 1/256 row per column, one-sided at both ends
    logic signed [16:0] difference;
    logic signed [16:0] slope;
    logic [15:0]        magnitude;
    logic               negative;

    always_comb begin
        if (point == 6'd0) begin
            difference = 17'(depth_after) - 17'(depth_here);
        end else if (point == 6'd63) begin
            difference = 17'(depth_here) - 17'(depth_before);
        end else begin
            difference = 17'(depth_after) - 17'(depth_before);
        end
        slope = (point == 6'd0 || point == 6'd63) ? difference : difference >>> 1;
    end

    always_ff @(posedge gated_clk) begin
        if (state == SLOPE) begin
            magnitude <= slope[16] ? 16'(-slope) : slope[15:0];
            negative  <= slope[16];
        end
    end

    // serial square of the slope, one multiplier bit a cycle
    logic [31:0] square;
    logic [3:0]  square_steps;
    logic [16:0] square_sum;

    assign square_sum = {1'b0, square[31:16]} + (square[0] ? {1'b0, magnitude} : 17'd0);

    always_ff @(posedge gated_clk) begin
        if (state == SLOPE) begin
            square       <= {16'd0, slope[16] ? 16'(-slope) : slope[15:0]};
            square_steps <= '0;
        end else if (state == SQUARE) begin
            square       <= {square_sum, square[15:1]};
            square_steps <= square_steps + 4'd1;
        end
    end

    // R = isqrt((65536 + g^2) << 16), then both quotients by R
    logic        root_start;
    logic        root_done;
    logic [23:0] root;
    logic [47:0] radicand;

    assign root_start = state == SQUARE && square_steps == 4'd15;
    assign radicand   = {square_sum, square[15:1], 16'd0} + 48'h1_0000_0000;

    ase_serial_root #(
        .WIDTH (48)
    ) u_root (
        .clk      (gated_clk),
        .rst_n    (rst_n),
        .start    (root_start),
        .radicand (radicand),
        .done     (root_done),
        .root     (root)
    );

    logic        divide_start;
    logic        divide_done;
    logic [37:0] dividend;
    logic [14:0] quotient;
    logic [14:0] normal_z;

    assign divide_start = (state == ROOT && root_done) || (state == DIVIDE_Z && divide_done);
    assign dividend     = state == ROOT ? 38'h0_4000_0000 : {magnitude, 22'd0};

    ase_serial_divider #(
        .DIVIDEND_WIDTH (38),
        .DIVISOR_WIDTH  (24),
        .QUOTIENT_WIDTH (15)
    ) u_divider (
        .clk      (gated_clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (dividend),
        .divisor  (root),
        .done     (divide_done),
        .quotient (quotient)
    );

    always_ff @(posedge gated_clk) begin
        if (state == DIVIDE_Z && divide_done) begin
            normal_z <= quotient;
        end
    end

    // surface word fields above the depth
    logic [15:0] normal_x;
    logic [15:0] skip_depth;
    logic [47:0] upper;

    assign normal_x   = negative ? 16'(quotient) : -16'(quotient);
    assign skip_depth = entry_0[8] ? {1'b0, entry_0[6:0], 8'd0} : 16'd0;
    assign upper      = {frame, 1'b0, entry_0[7], entry_0[8], point, 16'(normal_z), normal_x};

    always_comb begin
        mem_request    = 1'b0;
        mem_write      = 1'b0;
        mem_address    = point;
        mem_write_data = {upper, 16'd0};
        mem_write_mask = 64'hFFFF_FFFF_FFFF_0000;
        ring_shift     = 1'b0;
        case (state)
            FILL: begin
                mem_request = 1'b1;
                mem_address = 6'd0;
            end
            FETCH: begin
                mem_request = point != 6'd63;
                mem_address = point + 6'd1;
            end
            DIVIDE_X: begin
                mem_request = divide_done;
                mem_write   = 1'b1;
                ring_shift  = divide_done;
            end
            SKIP: begin
                mem_request    = 1'b1;
                mem_write      = 1'b1;
                mem_write_data = {frame, 1'b1, entry_0[7], entry_0[8], point, 16'd16384, 16'd0, skip_depth};
                mem_write_mask = '1;
                ring_shift     = 1'b1;
            end
            default: begin
            end
        endcase
    end

    // sequence for each point: fetch the next depth, slope, square, root, two divisions, write
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            point         <= '0;
            filling       <= 1'b0;
            done          <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (skipped) begin
                            state <= SKIP;
                        end else begin
                            state <= FILL;
                        end
                        point   <= '0;
                        filling <= !skipped;
                    end
                end
                FILL: begin
                    state <= WAIT;
                end
                FETCH: begin
                    if (point == 6'd63) begin
                        state <= SLOPE;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (mem_read_valid) begin
                        if (filling) begin
                            state <= FETCH;
                        end else begin
                            state <= SLOPE;
                        end
                        filling <= 1'b0;
                    end
                end
                SLOPE: begin
                    state <= SQUARE;
                end
                SQUARE: begin
                    if (square_steps == 4'd15) begin
                        state <= ROOT;
                    end
                end
                ROOT: begin
                    if (root_done) begin
                        state <= DIVIDE_Z;
                    end
                end
                DIVIDE_Z: begin
                    if (divide_done) begin
                        state <= DIVIDE_X;
                    end
                end
                DIVIDE_X: begin
                    if (divide_done) begin
                        point <= point + 6'd1;
                        if (point == 6'd63) begin
                            state <= IDLE;
                        end else begin
                            state <= FETCH;
                        end
                        done  <= point == 6'd63;
                    end
                end
                SKIP: begin
                    point <= point + 6'd1;
                    if (point == 6'd63) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
