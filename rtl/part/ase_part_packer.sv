module ase_part_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        capture_valid,
    input  logic [9:0]  capture_sample,
    input  logic [31:0] capture_data,
    output logic        write_busy,
    output logic [8:0]  write_address,
    output logic [15:0] write_data,
    output logic [3:0]  write_mask
);

    logic        hold_load;
    logic        piece_load;
    logic        hold_clk;
    logic        piece_clk;
    logic [31:0] hold;
    logic [63:0] piece;
    logic [6:0]  piece_word;
    logic [1:0]  piece_pair;
    logic [1:0]  write_count;

    // even samples wait, odd samples complete a 16-bit piece per channel
    assign hold_load  = capture_valid && !capture_sample[0];
    assign piece_load = capture_valid && capture_sample[0];

    ase_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    ase_clock_gate u_gate_piece (
        .clk         (clk),
        .enable      (piece_load),
        .test_enable (scan_en),
        .gated_clk   (piece_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= capture_data;
    end

    always_ff @(posedge piece_clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            piece[16*channel +: 16] <= {capture_data[8*channel +: 8], hold[8*channel +: 8]};
        end
        piece_word <= capture_sample[9:3];
        piece_pair <= capture_sample[2:1];
    end

    // one channel a cycle, done before the next odd sample can arrive
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy  <= 1'b0;
            write_count <= '0;
        end else if (piece_load) begin
            write_busy  <= 1'b1;
            write_count <= '0;
        end else if (write_busy) begin
            write_busy  <= write_count != 2'd3;
            write_count <= write_count + 2'd1;
        end
    end

    assign write_address = {write_count, piece_word};
    assign write_data    = piece[16*write_count +: 16];
    assign write_mask    = 4'b0001 << piece_pair;

endmodule
