module ase_peak (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [17:0] threshold,
    input  logic        result_valid,
    input  logic [18:0] result,
    output logic        push,
    output logic [6:0]  push_depth,
    output logic        push_found,
    output logic        done
);

    logic gated_clk;
    logic sample_valid;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | result_valid | sample_valid | push),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // magnitude of row r and of the two rows before it
    logic [18:0] sample;
    logic [18:0] previous;
    logic [18:0] earlier;
    logic [6:0]  row;
    logic [5:0]  column;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= result_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (result_valid) begin
            sample <= result;
        end
    end

    // row r-1 is decided when row r arrives, row 95 also against m[96] = 0
    logic over_previous;
    logic peak_previous;
    logic peak_last;
    logic found;
    logic [6:0] depth;

    assign over_previous = previous >= 19'(threshold);
    assign peak_previous = row != 7'd0 && over_previous && (row == 7'd1 || previous >= earlier) && previous > sample;
    assign peak_last     = row == 7'd95 && sample >= 19'(threshold) && sample >= previous && sample != 19'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            row        <= '0;
            column     <= '0;
            found      <= 1'b0;
            depth      <= '0;
            push       <= 1'b0;
            push_depth <= '0;
            push_found <= 1'b0;
            done       <= 1'b0;
        end else if (start) begin
            row    <= '0;
            column <= '0;
            found  <= 1'b0;
            depth  <= '0;
            push   <= 1'b0;
            done   <= 1'b0;
        end else begin
            push <= 1'b0;
            done <= 1'b0;
            if (sample_valid) begin
                row <= row == 7'd95 ? 7'd0 : row + 7'd1;
                if (!found && peak_previous) begin
                    found <= 1'b1;
                    depth <= row - 7'd1;
                end

                if (row == 7'd95) begin
                    column     <= column + 6'd1;
                    found      <= 1'b0;
                    depth      <= '0;
                    push       <= 1'b1;
                    push_found <= found || peak_previous || peak_last;
                    done       <= column == 6'd63;
                    if (found) begin
                        push_depth <= depth;
                    end else if (peak_previous) begin
                        push_depth <= 7'd94;
                    end else if (peak_last) begin
                        push_depth <= 7'd95;
                    end else begin
                        push_depth <= 7'd0;
                    end
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (sample_valid) begin
            earlier   <= previous;
            previous <= sample;
        end
    end

endmodule
