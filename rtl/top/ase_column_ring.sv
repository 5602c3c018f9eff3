module ase_column_ring (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       shift,
    input  logic [8:0] entry_in,
    output logic [8:0] entry_0,
    output logic [7:0] entry_1,
    output logic [7:0] entry_2,
    output logic [7:0] entry_62,
    output logic [7:0] entry_63
);

    // one entry a column: {accepted, found, depth}. every pass shifts exactly 64
    // times, so entry 0 holds column 0 again at the end of each pass
    logic       gated_clk;
    logic [8:0] entry [64];

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 63; i++) begin
            entry[i] <= entry[i+1];
        end
        entry[63] <= entry_in;
    end

    assign entry_0  = entry[0];
    assign entry_1  = entry[1][7:0];
    assign entry_2  = entry[2][7:0];
    assign entry_62 = entry[62][7:0];
    assign entry_63 = entry[63][7:0];

endmodule
