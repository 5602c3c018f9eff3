module ase_serial_root #(
    parameter int WIDTH = 40
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [WIDTH-1:0]   radicand,
    output logic               done,
    output logic [WIDTH/2-1:0] root
);

    // restoring square root, one root bit a cycle from the top pair of bits down.
    // the remainder stays below 2^ROOT_WIDTH until the last step, whose remainder is dropped.
    localparam int ROOT_WIDTH = WIDTH / 2;

    logic [WIDTH-1:0]      pending;
    logic [ROOT_WIDTH-1:0] remainder;
    logic [ROOT_WIDTH+1:0] widened;
    logic [ROOT_WIDTH+1:0] subtrahend;
    logic [ROOT_WIDTH+2:0] trial;
    logic [$clog2(ROOT_WIDTH+1)-1:0] steps;
    logic                  running;

    assign widened    = {remainder, pending[WIDTH-1:WIDTH-2]};
    assign subtrahend = {root, 2'b01};
    assign trial      = {1'b0, widened} - {1'b0, subtrahend};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            steps   <= '0;
        end else if (start) begin
            running <= 1'b1;
            done    <= 1'b0;
            steps   <= '0;
        end else if (running) begin
            steps   <= steps + 1'b1;
            running <= steps != $bits(steps)'(ROOT_WIDTH - 1);
            done    <= steps == $bits(steps)'(ROOT_WIDTH - 1);
        end else begin
            done <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pending   <= radicand;
            remainder <= '0;
            root      <= '0;
        end else if (running) begin
            pending <= pending << 2;
            if (!trial[ROOT_WIDTH+2]) begin
                remainder <= trial[ROOT_WIDTH-1:0];
                root      <= {root[ROOT_WIDTH-2:0], 1'b1};
            end else begin
                remainder <= widened[ROOT_WIDTH-1:0];
                root      <= {root[ROOT_WIDTH-2:0], 1'b0};
            end
        end
    end

endmodule
