module ase_delay_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        go,
    input  logic        env_busy,
    input  logic [11:0] pitch,
    input  logic [15:0] row_base,
    input  logic [11:0] row_step,
    input  logic [9:0]  gate_start,
    input  logic [5:0]  tx_element,

    output logic        sqrt_valid,
    output logic [37:0] sqrt_arg,
    input  logic [18:0] sqrt_root,

    output logic        pix_valid,
    output logic [17:0] pix_tx_delay,
    output logic        dly_shift,
    output logic        dly_swap,
    output logic        dly_load,
    output logic [15:0] dly_feed,
    output logic [15:0] dly_shadow_feed
);

    import ase_pkg::SQRT_LATENCY;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        WAIT_ROOT,
        LOAD,
        LOAD_END,
        WAIT_GO,
        IMAGE
    } state_t;

    typedef enum logic [2:0] {
        PITCH_SQUARE,
        ELEMENT_LINEAR,
        ELEMENT_SQUARE,
        DEEP_LINEAR,
        DEEP_SQUARE,
        DEPTH_SQUARE
    } product_t;

    typedef enum logic [1:0] {
        SHADOW,
        TRANSMIT,
        FEED
    } sequence_t;

    // tag bits travel beside each root
    localparam int TAG_SHADOW   = 0;
    localparam int TAG_TRANSMIT = 1;
    localparam int TAG_FEED     = 2;
    localparam int TAG_SWAP     = 3;
    localparam int TAG_SHIFT    = 4;

    state_t      state;
    logic        gated_clk;
    logic        go_pending;
    logic [2:0]  setup_step;
    logic [6:0]  row;
    logic [5:0]  column;
    logic [1:0]  phase;
    logic [5:0]  element;
    logic        row_turn;
    logic        row_end;
    logic        last_row;

    logic [15:0] depth;
    logic [16:0] depth_sum;
    logic [15:0] depth_next;
    logic [31:0] image_square;
    logic [31:0] shadow_square;
    logic [31:0] ahead_square;

    logic        multiply_start;
    product_t    multiply_target;
    logic [29:0] multiply_x;
    logic [15:0] multiply_y;
    logic        multiply_busy;
    logic        multiply_done;
    logic [4:0]  multiply_count;
    product_t    product_target;
    logic [15:0] multiplicand;
    logic [15:0] product_high;
    logic [29:0] product_low;
    logic [16:0] product_sum;
    logic [35:0] product;

    logic [23:0] pitch_square;
    logic [29:0] element_linear;
    logic [35:0] element_square;
    logic [29:0] deep_linear;
    logic [35:0] deep_square;

    logic [35:0] square [3];
    logic [29:0] linear [3];
    logic        engine;
    sequence_t   selected;
    logic        upward;
    logic [35:0] square_now;
    logic [29:0] linear_now;
    logic [31:0] depth_now;
    logic [35:0] addend;
    logic [35:0] save_sum;
    logic [35:0] save_carry;
    logic [18:0] square_low;
    logic [15:0] linear_low;
    logic [18:0] arg_low;
    logic [4:0]  issue_tag;

    logic        high_valid;
    sequence_t   high_selected;
    logic [17:0] high_sum;
    logic [17:0] high_carry;
    logic        high_square_carry;
    logic [14:0] high_linear;
    logic [14:0] high_addend;
    logic        high_linear_carry;
    logic [17:0] high_arg_low;
    logic        high_arg_carry;
    logic [4:0]  high_tag;
    logic [13:0] high_depth;

    logic [4:0]  tag [SQRT_LATENCY+1];
    logic        tags_active;
    logic [15:0] delay;

    // clocked from a transmit's acceptance until its last strobe has left
    always_comb begin
        tags_active = high_tag != '0;
        for (int i = 0; i <= SQRT_LATENCY; i++) begin
            tags_active = tags_active || (tag[i] != '0);
        end
    end

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start || state != IDLE || tags_active || pix_valid || dly_shift || dly_swap || dly_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // schedule: setup, row 0's shadow table, then 96 rows of 64 slots of four cycles
    assign last_row = row == 7'd95;
    assign row_end  = state == IMAGE && phase == 2'd3 && column == 6'd63;
    assign row_turn = (state == SETUP && setup_step == 3'd6) || state == LOAD_END || row_end;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            go_pending <= 1'b0;
            setup_step <= '0;
            row        <= '0;
            column     <= '0;
            phase      <= '0;
        end else begin
            if (go) begin
                go_pending <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        setup_step <= '0;
                        go_pending <= 1'b0;
                        state      <= SETUP;
                    end
                end
                SETUP: begin
                    if (multiply_done) begin
                        setup_step <= setup_step + 3'd1;
                    end
                    if (setup_step == 3'd6) begin
                        state <= WAIT_ROOT;
                    end
                end
                WAIT_ROOT: begin
                    column <= '0;
                    phase  <= '0;
                    if (!env_busy) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    phase <= {1'b0, ~phase[0]};
                    if (phase[0]) begin
                        column <= column + 6'd1;
                        if (column == 6'd63) begin
                            state <= LOAD_END;
                        end
                    end
                end
                LOAD_END: begin
                    row   <= '0;
                    state <= WAIT_GO;
                end
                WAIT_GO: begin
                    if (go || go_pending) begin
                        go_pending <= 1'b0;
                        state      <= IMAGE;
                    end
                end
                default: begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3) begin
                        column <= column + 6'd1;
                        if (column == 6'd63) begin
                            row <= row + 7'd1;
                            if (last_row) begin
                                state <= IDLE;
                            end
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            element <= tx_element;
        end
    end

    // row depths: depth is b of the row after the shadow row, squared ahead of its use
    assign depth_sum  = {1'b0, depth} + {5'd0, row_step};
    assign depth_next = depth_sum[16] ? 16'hFFFF : depth_sum[15:0];

    always_ff @(posedge gated_clk) begin
        if (state == IDLE && start) begin
            depth <= row_base;
        end else if (row_turn) begin
            depth <= depth_next;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (row_turn) begin
            image_square  <= shadow_square;
            shadow_square <= ahead_square;
        end
        if (multiply_done && product_target == DEPTH_SQUARE) begin
            ahead_square <= product[31:0];
        end
    end

    // shift-and-add multiplier, 30 steps of a 16-bit addend: a^2, t a^2, t^2 a^2,
    // 63 a^2, 63^2 a^2 once a transmit, then b^2 once a row
    always_comb begin
        multiply_start  = 1'b0;
        multiply_target = DEPTH_SQUARE;
        multiply_x      = {14'd0, depth_next};
        multiply_y      = depth_next;
        if (state == IDLE && start) begin
            multiply_start  = 1'b1;
            multiply_target = PITCH_SQUARE;
            multiply_x      = {18'd0, pitch};
            multiply_y      = {4'd0, pitch};
        end else if (state == SETUP && multiply_done && setup_step <= 3'd4) begin
            multiply_start = 1'b1;
            case (setup_step)
                3'd0: begin
                    multiply_target = ELEMENT_LINEAR;
                    multiply_x      = product[29:0];
                    multiply_y      = {10'd0, element};
                end
                3'd1: begin
                    multiply_target = ELEMENT_SQUARE;
                    multiply_x      = product[29:0];
                    multiply_y      = {10'd0, element};
                end
                3'd2: begin
                    multiply_target = DEEP_LINEAR;
                    multiply_x      = {6'd0, pitch_square};
                    multiply_y      = 16'd63;
                end
                3'd3: begin
                    multiply_target = DEEP_SQUARE;
                    multiply_x      = product[29:0];
                    multiply_y      = 16'd63;
                end
                default: begin
                    multiply_x = {14'd0, depth};
                    multiply_y = depth;
                end
            endcase
        end else if (row_turn) begin
            multiply_start = 1'b1;
        end
    end

    assign product_sum = {1'b0, product_high} + {1'b0, product_low[0] ? multiplicand : 16'd0};
    assign product     = {product_high[5:0], product_low};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_busy  <= 1'b0;
            multiply_done  <= 1'b0;
            multiply_count <= '0;
        end else begin
            multiply_done <= multiply_busy && multiply_count == 5'd29;
            if (multiply_start) begin
                multiply_busy  <= 1'b1;
                multiply_count <= '0;
            end else if (multiply_busy) begin
                multiply_count <= multiply_count + 5'd1;
                if (multiply_count == 5'd29) begin
                    multiply_busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (multiply_start) begin
            product_target <= multiply_target;
            multiplicand   <= multiply_y;
            product_high   <= '0;
            product_low    <= multiply_x;
        end else if (multiply_busy) begin
            product_high <= product_sum[16:1];
            product_low  <= {product_sum[0], product_low[29:1]};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (multiply_done) begin
            case (product_target)
                PITCH_SQUARE:   pitch_square   <= product[23:0];
                ELEMENT_LINEAR: element_linear <= product[29:0];
                ELEMENT_SQUARE: element_square <= product;
                DEEP_LINEAR:    deep_linear    <= product[29:0];
                DEEP_SQUARE:    deep_square    <= product;
                default: ;
            endcase
        end
    end

    // three running sequences of (k a)^2 and k a^2, one step of k a slot:
    // shadow k = 63 - x, transmit k = |x - t|, feed k = x + 1.
    // every add is split at bit 18 (bit 15 for k a^2) over two cycles, low half in the
    // sequence's own phase and high half in the next, because a 37-bit carry chain does
    // not fit the period.
    assign engine   = (state == LOAD && !phase[0]) || (state == IMAGE && phase != 2'd3);
    assign selected = state == IMAGE && phase == 2'd1 ? TRANSMIT : state == IMAGE && phase == 2'd2 ? FEED : SHADOW;
    assign upward   = selected == FEED || (selected == TRANSMIT && column >= element);

    assign square_now = square[selected];
    assign linear_now = linear[selected];
    assign depth_now  = selected == SHADOW ? shadow_square : image_square;

    // a step down adds the complement and a carry in
    assign addend     = {5'd0, linear_now, 1'b0} ^ {36{!upward}};
    assign save_sum   = square_now ^ addend ^ {12'd0, pitch_square};
    assign save_carry = {(square_now[34:0] & addend[34:0]) | (square_now[34:0] & {11'd0, pitch_square})
                         | (addend[34:0] & {11'd0, pitch_square}), 1'b0};
    assign square_low = {1'b0, save_sum[17:0]} + {1'b0, save_carry[17:0]} + {18'd0, !upward};
    assign linear_low = {1'b0, linear_now[14:0]} + {1'b0, pitch_square[14:0] ^ {15{!upward}}} + {15'd0, !upward};
    assign arg_low    = {1'b0, square_now[17:0]} + {1'b0, depth_now[17:0]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
            high_tag   <= '0;
        end else begin
            high_valid <= engine;
            high_tag   <= issue_tag;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (engine) begin
            high_selected     <= selected;
            high_sum          <= save_sum[35:18];
            high_carry        <= save_carry[35:18];
            high_square_carry <= square_low[18];
            high_linear       <= linear_now[29:15];
            high_addend       <= {6'd0, pitch_square[23:15]} ^ {15{!upward}};
            high_linear_carry <= linear_low[15];
            high_arg_low      <= arg_low[17:0];
            high_arg_carry    <= arg_low[18];
            high_depth        <= depth_now[31:18];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (row_turn) begin
            square[SHADOW]   <= deep_square;
            linear[SHADOW]   <= deep_linear;
            square[TRANSMIT] <= element_square;
            linear[TRANSMIT] <= element_linear;
            square[FEED]     <= {12'd0, pitch_square};
            linear[FEED]     <= {6'd0, pitch_square};
        end else begin
            if (engine) begin
                square[selected][17:0] <= square_low[17:0];
                linear[selected][14:0] <= linear_low[14:0];
            end
            if (high_valid) begin
                square[high_selected][35:18] <= high_sum + high_carry + {17'd0, high_square_carry};
                linear[high_selected][29:15] <= high_linear + high_addend + {14'd0, high_linear_carry};
            end
        end
    end

    // the high half of the argument is read before its own step lands
    always_ff @(posedge gated_clk) begin
        if (high_tag[TAG_SHADOW] || high_tag[TAG_TRANSMIT] || high_tag[TAG_FEED]) begin
            sqrt_arg <= {1'b0, {1'b0, square[high_selected][35:18]} + {5'd0, high_depth}
                        + {18'd0, high_arg_carry}, high_arg_low};
        end
    end

    // what each slot issues
    always_comb begin
        issue_tag = '0;
        if (state == LOAD) begin
            issue_tag[TAG_SHADOW] = !phase[0];
        end else if (state == LOAD_END) begin
            issue_tag[TAG_SWAP] = 1'b1;
        end else if (state == IMAGE) begin
            case (phase)
                2'd0: issue_tag[TAG_SHADOW] = !last_row;
                2'd1: begin
                    issue_tag[TAG_TRANSMIT] = 1'b1;
                    issue_tag[TAG_SHIFT]    = column != 6'd63;
                end
                2'd2: begin
                    issue_tag[TAG_FEED] = column != 6'd63;
                    issue_tag[TAG_SWAP] = column == 6'd63 && !last_row;
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i <= SQRT_LATENCY; i++) begin
                tag[i] <= '0;
            end
        end else begin
            tag[0] <= high_tag;
            for (int i = 1; i <= SQRT_LATENCY; i++) begin
                tag[i] <= tag[i-1];
            end
        end
    end

    assign sqrt_valid = tag[0][TAG_SHADOW] || tag[0][TAG_TRANSMIT] || tag[0][TAG_FEED];

    // roots to strobes and values, one register before the boundary
    assign delay = sqrt_root[18:16] != 3'd0 ? 16'hFFFF : sqrt_root[15:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            dly_shift <= 1'b0;
            dly_swap  <= 1'b0;
            dly_load  <= 1'b0;
        end else begin
            pix_valid <= tag[SQRT_LATENCY][TAG_TRANSMIT];
            dly_shift <= tag[SQRT_LATENCY][TAG_SHIFT];
            dly_swap  <= tag[SQRT_LATENCY][TAG_SWAP];
            dly_load  <= tag[SQRT_LATENCY][TAG_SHADOW];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (tag[SQRT_LATENCY][TAG_TRANSMIT]) begin
            pix_tx_delay <= {2'd0, delay} - {4'd0, gate_start, 4'd0};
        end
        if (tag[SQRT_LATENCY][TAG_FEED]) begin
            dly_feed <= delay;
        end
        if (tag[SQRT_LATENCY][TAG_SHADOW]) begin
            dly_shadow_feed <= delay;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) env_busy |-> !sqrt_valid);
    assert property (@(posedge clk) disable iff (!rst_n) row_turn |-> !multiply_busy);
    assert property (@(posedge clk) disable iff (!rst_n) go |-> state == WAIT_GO);

endmodule
