module ase_regs #(
    parameter int ENV_TAPS = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,

    input  logic        capturing,
    input  logic        imaging,
    input  logic        frame_waiting,
    input  logic        image_in_use,
    input  logic        env_busy,
    input  logic        solve_busy,
    input  logic        streaming,
    input  logic        skipped_last,
    input  logic [6:0]  accepted_last,
    input  logic [15:0] frames_streamed,
    input  logic        beat_dropped,
    input  logic        beat_first,
    input  logic        beat_spacing,

    output logic        run,
    input  logic        copy,
    output logic [1:0]  frame_tx_count,
    output logic [11:0] frame_pitch,
    output logic [15:0] frame_row_base,
    output logic [11:0] frame_row_step,
    output logic [9:0]  frame_gate_start,
    output logic [5:0]  frame_tx_element [4],

    output logic [17:0] threshold,
    output logic [4:0]  env_shift,
    output logic [15:0] coef_i [12],
    output logic [15:0] coef_q [12],
    output logic [6:0]  med_tol,
    output logic [15:0] lambda,

    output logic        image_read,
    output logic [11:0] image_pair,
    input  logic        image_done,
    input  logic [31:0] image_data,
    output logic        surf_read,
    output logic [6:0]  surf_index,
    input  logic        surf_done,
    input  logic [31:0] surf_data,
    input  logic        surf_refused
);

    localparam int HALF_TAPS = (ENV_TAPS - 1) / 2;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_CTRL       = 8'h01;
    localparam logic [7:0] ADDR_STATUS     = 8'h02;
    localparam logic [7:0] ADDR_ERROR      = 8'h03;
    localparam logic [7:0] ADDR_PITCH      = 8'h04;
    localparam logic [7:0] ADDR_ROW_BASE   = 8'h05;
    localparam logic [7:0] ADDR_ROW_STEP   = 8'h06;
    localparam logic [7:0] ADDR_GATE_START = 8'h07;
    localparam logic [7:0] ADDR_TX_ELEM    = 8'h08;
    localparam logic [7:0] ADDR_THRESHOLD  = 8'h09;
    localparam logic [7:0] ADDR_ENV_SHIFT  = 8'h0A;
    localparam logic [7:0] ADDR_MED_TOL    = 8'h0B;
    localparam logic [7:0] ADDR_LAMBDA     = 8'h0C;
    localparam logic [7:0] ADDR_RB_ADDR    = 8'h0D;
    localparam logic [7:0] ADDR_RB_DATA    = 8'h0E;
    localparam logic [7:0] ADDR_ENV_TAPS   = 8'h0F;
    localparam logic [7:0] ADDR_COEF_I     = 8'h10;
    localparam logic [7:0] ADDR_COEF_Q     = 8'h30;

    localparam logic [14:0] IMAGE_ITEMS   = 15'd6144;
    localparam logic [14:0] SURFACE_ITEMS = 15'd128;

    logic        write;
    logic        readback_start;
    logic        readback_image;
    logic        readback_empty;
    logic        readback_refused;
    logic        readback_waiting;
    logic        readback_from_image;
    logic        readback_finish;
    logic        readback_error;
    logic [31:0] readback_data;
    logic        config_clock_enable;
    logic        config_clk;

    logic [1:0]  tx_count;
    logic [11:0] pitch;
    logic [15:0] row_base;
    logic [11:0] row_step;
    logic [9:0]  gate_start;
    logic [5:0]  tx_element [4];
    logic [15:0] rb_address;
    logic [3:0]  error_flags;
    logic [31:0] read_data;

    assign write = access_valid && access_write;

    // readback

    assign readback_start   = access_valid && !access_write && access_address == ADDR_RB_DATA;
    assign readback_image   = !rb_address[15];
    assign readback_empty   = readback_image ? rb_address[14:0] >= IMAGE_ITEMS : rb_address[14:0] >= SURFACE_ITEMS;
    assign readback_refused = readback_image && !readback_empty && image_in_use;

    assign image_read    = readback_start && readback_image && !readback_empty && !image_in_use;
    assign image_pair    = rb_address[12:1];
    assign surf_read     = readback_start && !readback_image && !readback_empty;
    assign surf_index    = rb_address[6:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_waiting    <= 1'b0;
            readback_from_image <= 1'b0;
        end else begin
            if (image_read || surf_read) begin
                readback_waiting    <= 1'b1;
                readback_from_image <= image_read;
            end else if (image_done || surf_done) begin
                readback_waiting <= 1'b0;
            end
        end
    end

    always_comb begin
        readback_finish = 1'b0;
        readback_error  = 1'b0;
        readback_data   = '0;
        if (readback_start && (readback_empty || readback_refused)) begin
            readback_finish = 1'b1;
            readback_error  = readback_refused;
        end else if (readback_waiting && readback_from_image && image_done) begin
            readback_finish = 1'b1;
            readback_data   = image_data;
        end else if (readback_waiting && !readback_from_image && surf_done) begin
            readback_finish = 1'b1;
            readback_error  = surf_refused;
            readback_data   = surf_refused ? 32'd0 : surf_data;
        end
    end

    assign access_done  = (access_valid && !readback_start) || readback_finish;
    assign access_rdata = readback_finish ? readback_data : read_data;

    // configuration, clocked only while written. the clock also runs in reset, so that a
    // simulation starting with the reset already low still applies the reset values
    assign config_clock_enable = write || copy || readback_finish || !rst_n;

    ase_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            run        <= 1'b0;
            tx_count   <= '0;
            pitch      <= '0;
            row_base   <= '0;
            row_step   <= '0;
            gate_start <= '0;
            threshold  <= 18'h3FFFF;
            env_shift  <= '0;
            med_tol    <= '0;
            lambda     <= 16'h0100;
            for (int k = 0; k < 4; k++) begin
                tx_element[k] <= '0;
            end
        end else if (write) begin
            case (access_address)
                ADDR_CTRL: begin
                    run      <= access_wdata[0];
                    tx_count <= access_wdata[5:4];
                end
                ADDR_PITCH:      pitch      <= access_wdata[11:0];
                ADDR_ROW_BASE:   row_base   <= access_wdata[15:0];
                ADDR_ROW_STEP:   row_step   <= access_wdata[11:0];
                ADDR_GATE_START: gate_start <= access_wdata[9:0];
                ADDR_TX_ELEM: begin
                    for (int k = 0; k < 4; k++) begin
                        tx_element[k] <= access_wdata[8*k +: 6];
                    end
                end
                ADDR_THRESHOLD:  threshold  <= access_wdata[17:0];
                ADDR_ENV_SHIFT:  env_shift  <= access_wdata[4:0];
                ADDR_MED_TOL:    med_tol    <= access_wdata[6:0];
                ADDR_LAMBDA:     lambda     <= access_wdata[15:0];
                default: ;
            endcase
        end
    end

    for (genvar k = 0; k < 12; k++) begin : coefficient
        if (k <= HALF_TAPS) begin : in_phase
            always_ff @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    coef_i[k] <= '0;
                end else if (write && access_address == ADDR_COEF_I + 8'(k)) begin
                    coef_i[k] <= access_wdata[15:0];
                end
            end
        end else begin : in_phase_unused
            assign coef_i[k] = '0;
        end

        if (k >= 1 && k <= HALF_TAPS) begin : quadrature
            always_ff @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    coef_q[k] <= '0;
                end else if (write && access_address == ADDR_COEF_Q + 8'(k)) begin
                    coef_q[k] <= access_wdata[15:0];
                end
            end
        end else begin : quadrature_unused
            assign coef_q[k] = '0;
        end
    end

    // a readback advances the address even when it was refused or read 0
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_address <= '0;
        end else if (write && access_address == ADDR_RB_ADDR) begin
            rb_address <= access_wdata[15:0];
        end else if (readback_finish) begin
            rb_address <= rb_address + (readback_image ? 16'd2 : 16'd1);
        end
    end

    // imaging settings held for the frame
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tx_count   <= '0;
            frame_pitch      <= '0;
            frame_row_base   <= '0;
            frame_row_step   <= '0;
            frame_gate_start <= '0;
            for (int k = 0; k < 4; k++) begin
                frame_tx_element[k] <= '0;
            end
        end else if (copy) begin
            frame_tx_count   <= tx_count;
            frame_pitch      <= pitch;
            frame_row_base   <= row_base;
            frame_row_step   <= row_step;
            frame_gate_start <= gate_start;
            frame_tx_element <= tx_element;
        end
    end

    // error flags: an event in the cycle of a clearing write still sets its flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags <= '0;
        end else begin
            if (write && access_address == ADDR_ERROR) begin
                error_flags <= (error_flags & ~access_wdata[3:0]) | {readback_error, beat_spacing, beat_first, beat_dropped};
            end else begin
                error_flags <= error_flags | {readback_error, beat_spacing, beat_first, beat_dropped};
            end
        end
    end

    // register read
    always_comb begin
        read_data = '0;
        case (access_address)
            ADDR_ID:         read_data = 32'h0A5E_0001;
            ADDR_CTRL:       read_data = {26'd0, tx_count, 3'd0, run};
            ADDR_STATUS:     read_data = {frames_streamed, 1'b0, accepted_last, 1'b0, skipped_last, frame_waiting,
                                          streaming, solve_busy, env_busy, imaging, capturing};
            ADDR_ERROR:      read_data = {28'd0, error_flags};
            ADDR_PITCH:      read_data = {20'd0, pitch};
            ADDR_ROW_BASE:   read_data = {16'd0, row_base};
            ADDR_ROW_STEP:   read_data = {20'd0, row_step};
            ADDR_GATE_START: read_data = {22'd0, gate_start};
            ADDR_TX_ELEM:    read_data = {2'd0, tx_element[3], 2'd0, tx_element[2], 2'd0, tx_element[1], 2'd0, tx_element[0]};
            ADDR_THRESHOLD:  read_data = {14'd0, threshold};
            ADDR_ENV_SHIFT:  read_data = {27'd0, env_shift};
            ADDR_MED_TOL:    read_data = {25'd0, med_tol};
            ADDR_LAMBDA:     read_data = {16'd0, lambda};
            ADDR_RB_ADDR:    read_data = {16'd0, rb_address};
            ADDR_ENV_TAPS:   read_data = 32'(ENV_TAPS);
            default: begin
                for (int k = 0; k < 12; k++) begin
                    if (access_address == ADDR_COEF_I + 8'(k)) begin
                        read_data = {16'd0, coef_i[k]};
                    end
                    if (access_address == ADDR_COEF_Q + 8'(k)) begin
                        read_data = {16'd0, coef_q[k]};
                    end
                end
            end
        endcase
    end

endmodule
