module ase_part_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cap_valid,
    input  logic        cap_first,
    input  logic [63:0] cap_data,
    output logic        first_valid,
    output logic        second_valid,
    output logic [9:0]  sample,
    output logic [63:0] data
);

    logic       valid_q;
    logic       first_q;
    logic       half_q;
    logic [9:0] sample_q;
    logic       half;

    // boundary registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            valid_q <= cap_valid;
            first_q <= cap_first;
        end
    end

    always_ff @(posedge clk) begin
        data <= cap_data;
    end

    // half beat and sample count
    assign half   = first_q ? 1'b0 : half_q;
    assign sample = first_q ? 10'd0 : sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_q   <= 1'b0;
            sample_q <= '0;
        end else if (valid_q) begin
            half_q   <= !half;
            sample_q <= sample + 10'(half);
        end
    end

    assign first_valid  = valid_q && !half;
    assign second_valid = valid_q && half;

endmodule
