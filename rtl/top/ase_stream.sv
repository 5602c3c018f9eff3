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

    // words issued and not yet seen taken: the output register and two skid
    // entries. A transfer is counted one cycle late, so srf_ready only has to
    // reach the output and skid registers.
    localparam int CREDITS = 3;

    logic gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // read issue
    logic [6:0] issued;
    logic [1:0] credit;
    logic       taken;
    logic       last_taken;

    assign mem_request = active && !issued[6] && credit != 2'(CREDITS);
    assign mem_address = issued[5:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            issued     <= '0;
            credit     <= '0;
            taken      <= 1'b0;
            last_taken <= 1'b0;
        end else if (start) begin
            active     <= 1'b1;
            issued     <= '0;
            credit     <= '0;
            taken      <= 1'b0;
            last_taken <= 1'b0;
        end else begin
            taken      <= srf_valid && srf_ready;
            last_taken <= srf_valid && srf_ready && srf_last;
            if (mem_request && mem_grant) begin
                issued <= issued + 7'd1;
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

    // skid entries, entry 0 is the oldest
    logic [64:0] skid [2];
    logic [1:0]  held;
    logic        advance;
    logic        pop;
    logic [64:0] incoming;

    assign incoming = {returned == 6'd63, mem_read_data};
    assign advance  = !srf_valid || srf_ready;
    assign pop      = advance && held != 2'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (start) begin
            held <= '0;
        end else begin
            held <= held + 2'(mem_read_valid) - 2'(pop);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            skid[0] <= skid[1];
        end

        if (mem_read_valid && (held == 2'd0 || (held == 2'd1 && pop))) begin
            skid[0] <= incoming;
        end else if (mem_read_valid) begin
            skid[1] <= incoming;
        end
    end

    // output registers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            srf_valid <= 1'b0;
            srf_last  <= 1'b0;
        end else if (advance) begin
            srf_valid <= held != 2'd0;
            srf_last  <= held != 2'd0 && skid[0][64];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            srf_data <= skid[0][63:0];
        end
    end

    // a word can only arrive while a skid entry is free or one leaves
    always_ff @(posedge gated_clk) begin
        if (mem_read_valid && held == 2'd2) begin
            assert (pop);
        end
    end

endmodule
