module ase_median (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       start,
    input  logic [6:0] tolerance,
    input  logic [7:0] entry_0,
    input  logic [7:0] entry_1,
    input  logic [7:0] entry_2,
    input  logic [7:0] entry_62,
    input  logic [7:0] entry_63,
    output logic       ring_shift,
    output logic [8:0] ring_entry,
    output logic [6:0] accepted_count,
    output logic       solvable,
    output logic       done
);

    logic gated_clk;
    logic active;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active | done),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // column x sits at entry 0, x+1 and x+2 ahead of it, and x-1 and x-2 have
    // already gone round to the end of the ring
    logic [5:0] column;
    logic       decide;
    logic [6:0] value [4];
    logic [3:0] used;

    assign value[0] = entry_62[6:0];
    assign value[1] = entry_63[6:0];
    assign value[2] = entry_1[6:0];
    assign value[3] = entry_2[6:0];
    assign used[0]  = entry_62[7] && column >= 6'd2;
    assign used[1]  = entry_63[7] && column >= 6'd1;
    assign used[2]  = entry_1[7] && column <= 6'd62;
    assign used[3]  = entry_2[7] && column <= 6'd61;

    // rank of each neighbour among the used ones, ties broken by position
    logic [2:0] count;
    logic [1:0] middle;
    logic [1:0] rank [4];
    logic [3:0] chosen;
    logic [6:0] median;

    always_comb begin
        count = 3'(used[0]) + 3'(used[1]) + 3'(used[2]) + 3'(used[3]);
        middle = (count == 3'd3 || count == 3'd4) ? 2'd1 : 2'd0;
        median = '0;
        for (int j = 0; j < 4; j++) begin
            rank[j] = '0;
            for (int i = 0; i < 4; i++) begin
                if (i < j && used[i] && value[i] <= value[j]) begin
                    rank[j] = rank[j] + 2'd1;
                end
                if (i > j && used[i] && value[i] < value[j]) begin
                    rank[j] = rank[j] + 2'd1;
                end
            end
            chosen[j] = used[j] && rank[j] == middle;
            if (chosen[j]) begin
                median = median | value[j];
            end
        end
    end

    logic [6:0] median_q;
    logic       alone_q;

    always_ff @(posedge gated_clk) begin
        if (!decide) begin
            median_q <= median;
            alone_q  <= count == 3'd0;
        end
    end

    // accept when no neighbour was found or the distance is within tolerance
    logic [6:0] distance;
    logic       accept;

    assign distance = entry_0[6:0] >= median_q ? entry_0[6:0] - median_q : median_q - entry_0[6:0];
    assign accept   = entry_0[7] && (alone_q || distance <= tolerance);

    assign ring_shift = active && decide;
    assign ring_entry = {accept, entry_0[7:0]};

    // a frame is solved when its accepted columns span at least 8
    logic [5:0] first_accepted;
    logic [5:0] last_accepted;

    assign solvable = accepted_count != 7'd0 && last_accepted - first_accepted >= 6'd8;

    always_ff @(posedge gated_clk) begin
        if (active && decide && accept) begin
            last_accepted <= column;
            if (accepted_count == 7'd0) begin
                first_accepted <= column;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            decide         <= 1'b0;
            column         <= '0;
            accepted_count <= '0;
            done           <= 1'b0;
        end else if (start) begin
            active         <= 1'b1;
            decide         <= 1'b0;
            column         <= '0;
            accepted_count <= '0;
            done           <= 1'b0;
        end else if (active) begin
            decide <= !decide;
            if (decide) begin
                column         <= column + 6'd1;
                accepted_count <= accepted_count + 7'(accept);
                active         <= column != 6'd63;
                done           <= column == 6'd63;
            end
        end else begin
            done <= 1'b0;
        end
    end

endmodule
