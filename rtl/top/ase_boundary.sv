module ase_boundary (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cap_valid,
    input  logic        cap_first,
    input  logic [63:0] cap_data,
    input  logic        dly_shift,
    input  logic        dly_swap,
    input  logic        dly_load,
    input  logic [15:0] chain_in,
    input  logic [15:0] shadow_in,
    input  logic        pix_valid,
    input  logic [17:0] pix_tx_delay,
    output logic        psum_valid,
    output logic [11:0] psum_data,

    output logic        part_cap_valid,
    output logic        part_cap_first,
    output logic [63:0] part_cap_data,
    output logic        part_dly_shift,
    output logic        part_dly_swap,
    output logic        part_dly_load,
    output logic [15:0] part_dly_in,
    output logic [15:0] part_dly_shadow_in,
    output logic        part_pix_valid,
    output logic [17:0] part_pix_tx_delay,
    input  logic        part_psum_valid,
    input  logic [11:0] part_psum_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_cap_valid <= 1'b0;
            part_cap_first <= 1'b0;
            part_dly_shift <= 1'b0;
            part_dly_swap  <= 1'b0;
            part_dly_load  <= 1'b0;
            part_pix_valid <= 1'b0;
            psum_valid     <= 1'b0;
        end else begin
            part_cap_valid <= cap_valid;
            part_cap_first <= cap_first;
            part_dly_shift <= dly_shift;
            part_dly_swap  <= dly_swap;
            part_dly_load  <= dly_load;
            part_pix_valid <= pix_valid;
            psum_valid     <= part_psum_valid;
        end
    end

    // the chain inputs are the hop registers between partitions
    always_ff @(posedge clk) begin
        part_cap_data      <= cap_data;
        part_dly_in        <= chain_in;
        part_dly_shadow_in <= shadow_in;
        part_pix_tx_delay  <= pix_tx_delay;
        psum_data          <= part_psum_data;
    end

endmodule
