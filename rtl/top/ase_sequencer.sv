module ase_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run,
    input  logic        transmit_start,
    input  logic        capture_done,
    input  logic        capturing,
    input  logic [1:0]  frame_tx_count,
    input  logic        last_write,
    input  logic        env_busy,
    input  logic [12:0] env_remaining,
    input  logic        post_busy,

    output logic        ready_allowed,
    output logic        copy,
    output logic        delay_start,
    output logic [1:0]  tx_index,
    output logic        first_transmit,
    output logic        go,
    output logic        imaging,
    output logic        frame_waiting,
    output logic        image_in_use,
    output logic        post_start
);

    import ase_pkg::CAP_SETTLE;
    import ase_pkg::SQRT_LATENCY;
    import ase_pkg::ENV_READY_LEAD;

    // the first pixel reaches the partitions SQRT_LATENCY + 6 cycles after the last half
    // beat when go leaves at once, so only a longer capture settle needs a wait
    localparam int GO_WAIT = (CAP_SETTLE > SQRT_LATENCY + 6) ? CAP_SETTLE - SQRT_LATENCY - 6 : 0;

    logic [1:0] next_index;
    logic       frame_active;
    logic       post_starting;
    logic       frame_end;
    logic       image_free;
    logic       settling;
    logic [5:0] settle_count;

    assign frame_end  = tx_index == frame_tx_count;
    assign copy       = transmit_start && next_index == 2'd0;
    assign image_free = !frame_waiting && !post_starting && (!env_busy || env_remaining <= 13'(ENV_READY_LEAD));

    // smp_ready rule
    always_comb begin
        ready_allowed = 1'b0;
        if (run && !capturing && !transmit_start) begin
            if (imaging) begin
                ready_allowed = last_write && !frame_end;
            end else begin
                ready_allowed = next_index != 2'd0 || image_free;
            end
        end
    end

    // transmits and frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index     <= '0;
            tx_index       <= '0;
            first_transmit <= 1'b0;
            delay_start    <= 1'b0;
            frame_active   <= 1'b0;
            imaging        <= 1'b0;
        end else begin
            delay_start <= transmit_start;
            if (transmit_start) begin
                tx_index       <= next_index;
                first_transmit <= next_index == 2'd0;
            end
            if (copy) begin
                frame_active <= 1'b1;
            end
            if (capture_done) begin
                imaging <= 1'b1;
            end
            if (last_write) begin
                imaging    <= 1'b0;
                next_index <= frame_end ? 2'd0 : tx_index + 2'd1;
                if (frame_end) begin
                    frame_active <= 1'b0;
                end
            end
        end
    end

    // row 0 waits for the partitions to settle after the last half beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settling     <= 1'b0;
            settle_count <= '0;
            go           <= 1'b0;
        end else begin
            go <= settling && settle_count == 6'd0;
            if (capture_done) begin
                settling     <= 1'b1;
                settle_count <= 6'(GO_WAIT);
            end else if (settling) begin
                if (settle_count == 6'd0) begin
                    settling <= 1'b0;
                end else begin
                    settle_count <= settle_count - 6'd1;
                end
            end
        end
    end

    // envelope pass, one frame waiting at most
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_waiting <= 1'b0;
            post_start    <= 1'b0;
            post_starting <= 1'b0;
        end else begin
            post_start <= frame_waiting && !post_busy;
            if (last_write && frame_end) begin
                frame_waiting <= 1'b1;
            end else if (frame_waiting && !post_busy) begin
                frame_waiting <= 1'b0;
            end
            if (frame_waiting && !post_busy) begin
                post_starting <= 1'b1;
            end else if (env_busy) begin
                post_starting <= 1'b0;
            end
        end
    end

    assign image_in_use = frame_active || frame_waiting || post_starting || env_busy;

    assert property (@(posedge clk) disable iff (!rst_n) last_write |-> imaging);
    assert property (@(posedge clk) disable iff (!rst_n) post_start |-> !post_busy);

endmodule
