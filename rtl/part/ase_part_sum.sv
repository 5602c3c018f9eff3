module ase_part_sum (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              sum_valid,
    input  logic signed [9:0] slice0_sum,
    input  logic signed [9:0] slice1_sum,
    input  logic signed [9:0] slice2_sum,
    input  logic signed [9:0] slice3_sum,
    output logic              psum_valid,
    output logic [11:0]       psum_data
);

    logic signed [11:0] north;
    logic signed [11:0] south;

    assign north = 12'(slice0_sum) + 12'(slice1_sum);
    assign south = 12'(slice2_sum) + 12'(slice3_sum);

    // boundary registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_valid <= 1'b0;
        end else begin
            psum_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        psum_data <= north + south;
    end

endmodule
