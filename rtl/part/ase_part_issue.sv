module ase_part_issue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dly_shift,
    input  logic        dly_swap,
    input  logic        dly_load,
    input  logic        pix_valid,
    input  logic [17:0] pix_tx_delay,
    output logic        shift,
    output logic        swap,
    output logic        load,
    output logic [17:0] tx_delay,
    output logic [9:1]  pixel_stage
);

    // boundary registers, then the pixel's stage in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift       <= 1'b0;
            swap        <= 1'b0;
            load        <= 1'b0;
            pixel_stage <= '0;
        end else begin
            shift       <= dly_shift;
            swap        <= dly_swap;
            load        <= dly_load;
            pixel_stage <= {pixel_stage[8:1], pix_valid};
        end
    end

    always_ff @(posedge clk) begin
        tx_delay <= pix_tx_delay;
    end

endmodule
