module ase_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    output logic        active,
    output logic        done,
    output logic        mem_request,
    output logic [5:0]  mem_address,
    input  logic        mem_grant,
    input  logic        mem_read_valid,
    input  logic [63:0] mem_read_data,
    output logic        srf_valid,
    output logic        srf_last,
    output logic [63:0] srf_data,
    input  logic        srf_ready
);

    // credits for words requested and not yet seen taken: the output and skid
    // registers. a transfer is counted one cycle late, so srf_ready only has to
    // reach the output registers and the skid register's state.
    localparam int CREDITS = 2;

    logic gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // read requests
    logic [6:0] requested;
    logic [1:0] credit;
    logic       taken;
    logic       last_taken;

    assign mem_request = active && !requested[6] && credit != 2'(CREDITS);
    assign mem_address = requested[5:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            requested  <= '0;
            credit     <= '0;
            taken      <= 1'b0;
            last_taken <= 1'b0;
        end else if (start) begin
            active     <= 1'b1;
            requested  <= '0;
            credit     <= '0;
            taken      <= 1'b0;
            last_taken <= 1'b0;
        end else begin
            taken      <= srf_valid && srf_ready;
            last_taken <= srf_valid && srf_ready && srf_last;
            if (mem_request && mem_grant) begin
                requested <= requested + 7'd1;
            end
            credit <= credit + 2'(mem_request && mem_grant) - 2'(taken);
            if (last_taken) begin
                active <= 1'b0;
            end
        end
    end

    assign done = last_taken;

    // returning words, the 64th is the last
    logic [5:0] returned;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            returned <= '0;
        end else if (start) begin
            returned <= '0;
        end else if (mem_read_valid) begin
            returned <= returned + 6'd1;
        end
    end

    // skid register, filled while the output register waits
    logic [64:0] skid;
    logic        held;
    logic        advance;
    logic        pop;

    assign advance = !srf_valid || srf_ready;
    assign pop     = advance && held;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else if (start) begin
            held <= 1'b0;
        end else if (mem_read_valid || pop) begin
            held <= mem_read_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (mem_read_valid) begin
            skid <= {returned == 6'd63, mem_read_data};
        end
    end

    // output registers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            srf_valid <= 1'b0;
            srf_last  <= 1'b0;
        end else if (advance) begin
            srf_valid <= held;
            srf_last  <= held && skid[64];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            srf_data <= skid[63:0];
        end
    end

    // a word can only arrive while the skid register is free or empties
    always_ff @(posedge gated_clk) begin
        if (mem_read_valid && held) begin
            assert (pop);
        end
    end

endmodule
