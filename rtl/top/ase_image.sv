module ase_image (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pixel_issue,
    input  logic        first_transmit,
    input  logic [3:0]  psum_valid,
    input  logic [11:0] psum_data [4],
    output logic        last_write,

    input  logic        env_read,
    input  logic [1:0]  env_bank,
    input  logic [8:0]  env_word,
    output logic [63:0] env_data,

    input  logic        rb_read,
    input  logic [11:0] rb_pair,
    output logic        rb_done,
    output logic [31:0] rb_data
);

    import ase_pkg::PART_LATENCY;

    // pixel_issue comes one cycle ahead of pix_valid at the partitions, whose sum is in
    // the boundary registers PART_LATENCY + 1 cycles after pix_valid. The stored pixel is
    // read three cycles ahead of its write: the read register holds the word one cycle
    // before the write, and the stored field is registered from it in that cycle.
    localparam int READ_AHEAD = PART_LATENCY - 2;
    localparam int WRITE_AT   = PART_LATENCY + 1;

    logic [WRITE_AT:1] issue_pipe;
    logic              pixel_read;
    logic              pixel_write;
    logic [6:0]        row;
    logic [5:0]        column;
    logic [8:0]        pixel_word;

    logic              request_valid;
    logic              request_write;
    logic [1:0]        request_bank;
    logic [8:0]        request_word;

    logic [2:0]        bank_enable;
    logic [2:0]        bank_write;
    logic [2:0]        bank_read;
    logic [8:0]        bank_address [3];
    logic [63:0]       bank_data [3];
    logic [63:0]       read_data [3];
    logic              read_capture;
    logic              read_clk;
    logic [1:0]        read_bank [3];

    logic [1:0]        write_field;
    logic [63:0]       read_word;
    logic [15:0]       stored;
    logic [15:0]       operand [5];
    logic [15:0]       sum_1;
    logic [15:0]       carry_1;
    logic [15:0]       sum_2;
    logic [15:0]       carry_2;
    logic [15:0]       sum_3;
    logic [15:0]       carry_3;
    logic [15:0]       pixel;
    logic [63:0]       write_data;
    logic [63:0]       write_mask;

    logic [5:1]        readback_pipe;
    logic [11:0]       readback_pair;
    logic [5:0]        readback_column;
    logic [5:0]        readback_row_pair;
    logic              readback_half;

    // pixel order: issue, read ahead, write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pipe <= '0;
        end else begin
            issue_pipe <= {issue_pipe[WRITE_AT-1:1], pixel_issue};
        end
    end

    assign pixel_read  = issue_pipe[READ_AHEAD] && !first_transmit;
    assign pixel_write = issue_pipe[WRITE_AT];
    assign pixel_word  = {column, row[4:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row        <= '0;
            column     <= '0;
            last_write <= 1'b0;
        end else begin
            last_write <= pixel_write && row == 7'd95 && column == 6'd63;
            if (pixel_write) begin
                column <= column + 6'd1;
                if (column == 6'd63) begin
                    row <= row == 7'd95 ? 7'd0 : row + 7'd1;
                end
            end
        end
    end

    // the stored field is taken from the read register in the cycle of the write request,
    // while row still names this pixel; the first transmit of a frame adds to zero
    always_ff @(posedge clk) begin
        if (pixel_write) begin
            write_field <= row[1:0];
            stored      <= first_transmit ? 16'd0 : read_word[16*row[1:0] +: 16];
        end
    end

    // one access a cycle: imaging, envelope pass and readback never overlap
    always_comb begin
        request_valid = 1'b1;
        request_write = 1'b0;
        request_bank  = row[6:5];
        request_word  = pixel_word;
        if (pixel_write) begin
            request_write = 1'b1;
        end else if (pixel_read) begin
            request_write = 1'b0;
        end else if (env_read) begin
            request_bank = env_bank;
            request_word = env_word;
        end else if (readback_pipe[2]) begin
            request_bank = readback_row_pair[5:4];
            request_word = {readback_column, readback_row_pair[3:1]};
        end else begin
            request_valid = 1'b0;
        end
    end

    // enables and address beside each macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= '0;
            bank_read   <= '0;
        end else begin
            for (int b = 0; b < 3; b++) begin
                bank_enable[b] <= request_valid && request_bank == 2'(b);
                bank_write[b]  <= request_valid && request_write && request_bank == 2'(b);
                bank_read[b]   <= request_valid && !request_write && request_bank == 2'(b);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 3; b++) begin
            if (request_valid && request_bank == 2'(b)) begin
                bank_address[b] <= request_word;
            end
        end
    end

    // rows 0-31, 32-63 and 64-95
    ase_sram_512x64 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .read       (bank_read[0]),
        .address    (bank_address[0]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_data[0])
    );

    ase_sram_512x64 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .read       (bank_read[1]),
        .address    (bank_address[1]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_data[1])
    );

    ase_sram_512x64 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .read       (bank_read[2]),
        .address    (bank_address[2]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_data[2])
    );

    // read registers at the macro pins, clocked in the cycle the read data arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= 1'b0;
        end else begin
            read_capture <= |bank_read;
        end
    end

    ase_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int b = 0; b < 3; b++) begin
            read_data[b] <= bank_data[b];
        end
    end

    always_ff @(posedge clk) begin
        read_bank[0] <= request_bank;
        read_bank[1] <= read_bank[0];
        read_bank[2] <= read_bank[1];
    end

    assign read_word = read_data[read_bank[2]];
    assign env_data  = read_word;

    // combine: the registered stored pixel meets the four partial sums in the boundary
    // registers, and the sum goes to the macro's data pins in the same cycle

    for (genvar p = 0; p < 4; p++) begin : extend
        assign operand[p] = {{4{psum_data[p][11]}}, psum_data[p]};
    end
    assign operand[4] = stored;

    assign sum_1   = operand[0] ^ operand[1] ^ operand[2];
    assign carry_1 = {(operand[0][14:0] & operand[1][14:0]) | (operand[0][14:0] & operand[2][14:0])
                      | (operand[1][14:0] & operand[2][14:0]), 1'b0};
    assign sum_2   = sum_1 ^ carry_1 ^ operand[3];
    assign carry_2 = {(sum_1[14:0] & carry_1[14:0]) | (sum_1[14:0] & operand[3][14:0])
                      | (carry_1[14:0] & operand[3][14:0]), 1'b0};
    assign sum_3   = sum_2 ^ carry_2 ^ operand[4];
    assign carry_3 = {(sum_2[14:0] & carry_2[14:0]) | (sum_2[14:0] & operand[4][14:0])
                      | (carry_2[14:0] & operand[4][14:0]), 1'b0};
    assign pixel   = sum_3 + carry_3;

    assign write_data = {4{pixel}};
    assign write_mask = (&psum_valid) ? 64'hFFFF << (16 * write_field) : 64'd0;

    // readback: the item at 96x + r is pair 48x + r/2, so x = floor((pair / 16) / 3), which
    // is floor((pair / 16) * 171 / 512) below 3,072
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_pipe <= '0;
            rb_done       <= 1'b0;
        end else begin
            readback_pipe <= {readback_pipe[4:1], rb_read};
            rb_done       <= readback_pipe[5];
        end
    end

    always_ff @(posedge clk) begin
        if (rb_read) begin
            readback_pair <= rb_pair;
        end
        if (readback_pipe[1]) begin
            readback_column <= 6'(({7'd0, readback_pair[11:4]} * 15'd171) >> 9);
        end
    end

    assign readback_row_pair = 6'(readback_pair - {readback_column, 5'd0} - {1'd0, readback_column, 4'd0});

    always_ff @(posedge clk) begin
        if (readback_pipe[2]) begin
            readback_half <= readback_row_pair[0];
        end
    end

    always_ff @(posedge clk) begin
        if (readback_pipe[5]) begin
            rb_data <= readback_half ? read_word[63:32] : read_word[31:0];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !(pixel_write && (pixel_read || env_read || readback_pipe[2])));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(pixel_read && (env_read || readback_pipe[2])) && !(env_read && readback_pipe[2]));
    assert property (@(posedge clk) disable iff (!rst_n) pixel_write |=> psum_valid == 4'hF);
    assert property (@(posedge clk) disable iff (!rst_n) !pixel_write |=> psum_valid == 4'h0);

endmodule
