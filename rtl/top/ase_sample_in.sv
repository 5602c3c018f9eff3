module ase_sample_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         smp_valid,
    input  logic         smp_first,
    input  logic [511:0] smp_data,
    output logic         smp_ready,

    input  logic         ready_allowed,
    output logic         transmit_start,
    output logic         capture_done,
    output logic         capturing,

    output logic         cap_valid,
    output logic         cap_first,
    output logic [63:0]  cap_data [4],

    output logic         beat_dropped,
    output logic         beat_first,
    output logic         beat_spacing
);

    import ase_pkg::BEATS;

    logic         upper_clk;
    logic         valid_q;
    logic         first_q;
    logic [255:0] lower_q;
    logic [255:0] upper_q;
    logic         previous_q;
    logic         ready_q;
    logic         second_q;
    logic [9:0]   beat_count;
    logic         beat;
    logic         spaced;
    logic         in_transmit;
    logic         forward;

    // pin registers. the upper half of each share is held through the cycle after a
    // beat, when it is forwarded, so its clock stops while a beat sits in the registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            valid_q <= smp_valid;
            first_q <= smp_first;
        end
    end

    ase_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (!valid_q),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    for (genvar p = 0; p < 4; p++) begin : share
        always_ff @(posedge clk) begin
            lower_q[64*p +: 64] <= smp_data[128*p +: 64];
        end

        always_ff @(posedge upper_clk) begin
            upper_q[64*p +: 64] <= smp_data[128*p+64 +: 64];
        end
    end

    // ready is dropped in the cycle after a first beat takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
            ready_q   <= 1'b0;
        end else begin
            smp_ready <= ready_allowed && !(smp_ready && smp_valid && smp_first && !valid_q);
            ready_q   <= smp_ready;
        end
    end

    // beat checks
    assign beat           = valid_q && !previous_q;
    assign spaced         = valid_q && previous_q;
    assign transmit_start = beat && first_q && ready_q;
    assign in_transmit    = beat && capturing;
    assign forward        = transmit_start || in_transmit;
    assign capture_done   = in_transmit && beat_count == 10'(BEATS - 1);

    assign beat_dropped = beat && !forward;
    assign beat_first   = in_transmit && first_q;
    assign beat_spacing = spaced;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_q <= 1'b0;
            capturing  <= 1'b0;
            beat_count <= '0;
            second_q   <= 1'b0;
        end else begin
            previous_q <= valid_q;
            second_q   <= forward;
            if (transmit_start) begin
                capturing  <= 1'b1;
                beat_count <= 10'd1;
            end else if (in_transmit) begin
                beat_count <= beat_count + 10'd1;
                if (capture_done) begin
                    capturing <= 1'b0;
                end
            end
        end
    end

    // half beats to the partitions, channels 0 to 7 of each share first
    assign cap_valid = forward || second_q;
    assign cap_first = transmit_start;

    for (genvar p = 0; p < 4; p++) begin : half
        assign cap_data[p] = second_q ? upper_q[64*p +: 64] : lower_q[64*p +: 64];
    end

endmodule
