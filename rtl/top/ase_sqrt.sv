module ase_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        arg_valid,
    input  logic [37:0] arg,
    output logic        root_valid,
    output logic [18:0] root
);

    localparam int STEPS = 19;

    // root bits 0 to 9 are taken two a stage and bits 10 to 18 one a stage, so that no
    // stage has more than about 24 bits of carry chain
    function automatic bit stage_end(int step);
        return step >= 9 || step % 2 == 1;
    endfunction

    logic [STEPS-1:0] busy;
    logic             gated_clk;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (arg_valid || (|busy) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // digit-by-digit root: step i knows i root bits and a remainder of at most i+1 bits,
    // brings down the next pair of argument bits and decides one more root bit
    for (genvar i = 0; i < STEPS; i++) begin : step
        localparam int LEFT = 36 - 2 * i;

        logic             valid_in;
        logic [LEFT+1:0]  pending_in;
        logic [i+2:0]     candidate;
        logic [i+1:0]     trial;
        logic             taken;
        logic [i:0]       root_next;
        logic             valid_out;
        logic [i:0]       root_out;

        if (i == 0) begin : first
            assign valid_in   = arg_valid;
            assign pending_in = arg;
            assign candidate  = {1'b0, pending_in[37:36]};
            assign trial      = 2'b01;
            assign root_next  = taken;
        end else begin : later
            assign valid_in   = step[i-1].valid_out;
            assign pending_in = step[i-1].carry.pending_out;
            assign candidate  = {step[i-1].carry.remainder_out, pending_in[LEFT+1:LEFT]};
            assign trial      = {step[i-1].root_out, 2'b01};
            assign root_next  = {step[i-1].root_out, taken};
        end

        assign taken = candidate >= {1'b0, trial};

        if (stage_end(i)) begin : stage
            logic          valid;
            logic [i:0]    root_bits;

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= valid_in;
                end
            end

            always_ff @(posedge gated_clk) begin
                root_bits <= root_next;
            end

            assign valid_out = valid;
            assign root_out  = root_bits;
            assign busy[i]   = valid;
        end else begin : through
            assign valid_out = valid_in;
            assign root_out  = root_next;
            assign busy[i]   = 1'b0;
        end

        if (i < STEPS - 1) begin : carry
            logic [i+1:0]    remainder_next;
            logic [i+1:0]    remainder_out;
            logic [LEFT-1:0] pending_out;

            assign remainder_next = taken ? (i+2)'(candidate - {1'b0, trial}) : (i+2)'(candidate);

            if (stage_end(i)) begin : stage
                logic [i+1:0]    remainder;
                logic [LEFT-1:0] pending;

                always_ff @(posedge gated_clk) begin
                    remainder <= remainder_next;
                    pending   <= pending_in[LEFT-1:0];
                end

                assign remainder_out = remainder;
                assign pending_out   = pending;
            end else begin : through
                assign remainder_out = remainder_next;
                assign pending_out   = pending_in[LEFT-1:0];
            end
        end
    end

    assign root_valid = step[STEPS-1].valid_out;
    assign root       = step[STEPS-1].root_out;

endmodule
