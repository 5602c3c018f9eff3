module ase_part_lane (
    input  logic        chain_clk,
    input  logic        shadow_clk,
    input  logic        offset_clk,
    input  logic        swap,
    input  logic [15:0] chain_in,
    input  logic [15:0] shadow_in,
    input  logic [17:0] tx_delay,
    output logic [15:0] chain,
    output logic [15:0] shadow,
    output logic [9:0]  sample_index,
    output logic        sample_valid
);

    logic signed [14:0] position;

    // the gated clocks carry the strobes, so no register recirculates its value
    always_ff @(posedge chain_clk) begin
        chain <= swap ? shadow : chain_in;
    end

    always_ff @(posedge shadow_clk) begin
        shadow <= shadow_in;
    end

    // nearest sample, halves up
    assign position = 15'(($signed({3'b000, chain}) + $signed({tx_delay[17], tx_delay}) + 19'sd8) >>> 4);

    always_ff @(posedge offset_clk) begin
        sample_index <= position[9:0];
        sample_valid <= position[14:10] == 5'd0;
    end

endmodule
