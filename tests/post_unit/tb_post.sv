`timescale 1ns / 1ps

module tb_post;

    parameter int TAPS = 15;

    localparam int HALF    = (TAPS - 1) / 2;
    localparam int LATENCY = ase_pkg::SQRT_LATENCY;
    localparam int PASS    = 6144 + 12 + HALF + LATENCY;
    localparam int MAX_FRAMES = 130;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = !clk;

    // case files
    string       folder;
    logic [15:0] frame_total [1];
    logic [63:0] image [MAX_FRAMES * 1536];
    logic [19:0] settings [MAX_FRAMES * 28];
    logic [63:0] words [MAX_FRAMES * 64];
    logic [7:0]  status [MAX_FRAMES];
    int          frames;
    int          ready_mode;
    int          reset_cycle;
    int          errors = 0;
    int          cycle = 0;

    // ports
    logic        start = 1'b0;
    logic        busy;
    logic        env_busy;
    logic [12:0] env_remaining;
    logic        solve_busy;
    logic        streaming;
    logic [17:0] threshold;
    logic [4:0]  env_shift;
    logic [15:0] coef_i [12];
    logic [15:0] coef_q [12];
    logic [6:0]  med_tol;
    logic [15:0] lambda;
    logic        image_read;
    logic [1:0]  image_bank;
    logic [8:0]  image_word;
    logic [63:0] image_data;
    logic        sqrt_valid;
    logic [37:0] sqrt_arg;
    logic        sqrt_result_valid;
    logic [18:0] sqrt_root;
    logic        surf_read = 1'b0;
    logic [6:0]  surf_index = '0;
    logic        surf_done;
    logic [31:0] surf_data;
    logic        surf_refused;
    logic        skipped_last;
    logic [6:0]  accepted_last;
    logic [15:0] frames_streamed;
    logic        srf_valid;
    logic        srf_last;
    logic [63:0] srf_data;
    logic        srf_ready = 1'b0;

    ase_post #(
        .ENV_TAPS (TAPS)
    ) u_post (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .start             (start),
        .busy              (busy),
        .env_busy          (env_busy),
        .env_remaining     (env_remaining),
        .solve_busy        (solve_busy),
        .streaming         (streaming),
        .threshold         (threshold),
        .env_shift         (env_shift),
        .coef_i            (coef_i),
        .coef_q            (coef_q),
        .med_tol           (med_tol),
        .lambda            (lambda),
        .image_read        (image_read),
        .image_bank        (image_bank),
        .image_word        (image_word),
        .image_data        (image_data),
        .sqrt_valid        (sqrt_valid),
        .sqrt_arg          (sqrt_arg),
        .sqrt_result_valid (sqrt_result_valid),
        .sqrt_root         (sqrt_root),
        .surf_read         (surf_read),
        .surf_index        (surf_index),
        .surf_done         (surf_done),
        .surf_data         (surf_data),
        .surf_refused      (surf_refused),
        .skipped_last      (skipped_last),
        .accepted_last     (accepted_last),
        .frames_streamed   (frames_streamed),
        .srf_valid         (srf_valid),
        .srf_last          (srf_last),
        .srf_data          (srf_data),
        .srf_ready         (srf_ready)
    );

    // image banks of the current frame, three cycles to data
    int          frame_now = 0;
    logic [63:0] image_stage [2];

    always_ff @(posedge clk) begin
        image_stage[0] <= image_read ? image[frame_now * 1536 + int'(image_bank) * 512 + int'(image_word)] : 64'hx;
        image_stage[1] <= image_stage[0];
        image_data     <= image_stage[1];
    end

    // shared square root; after the pass the delay generator's results show up too
    function automatic logic [18:0] isqrt(input logic [37:0] value);
        logic [37:0] root;
        root = '0;
        for (int bit_index = 18; bit_index >= 0; bit_index--) begin
            logic [37:0] trial;
            trial = root | (38'd1 << bit_index);
            if (trial * trial <= value) begin
                root = trial;
            end
        end
        return root[18:0];
    endfunction

    logic        root_valid [LATENCY];
    logic [18:0] root_value [LATENCY];
    logic        foreign;
    logic        foreign_enable = 1'b0;

    always_ff @(posedge clk) begin
        foreign       <= foreign_enable && !env_busy && !sqrt_valid && ($urandom_range(0, 3) == 0);
        root_valid[0] <= sqrt_valid || foreign;
        root_value[0] <= sqrt_valid ? isqrt(sqrt_arg) : 19'($urandom);
        for (int i = 1; i < LATENCY; i++) begin
            root_valid[i] <= root_valid[i-1];
            root_value[i] <= root_value[i-1];
        end
    end

    assign sqrt_result_valid = root_valid[LATENCY-1];
    assign sqrt_root         = root_value[LATENCY-1];

    // settings follow the case only in the start cycle, to show that they are copied
    task automatic drive_settings(input int frame, input bit from_case);
        int base;
        base = frame * 28;
        threshold = from_case ? settings[base][17:0] : 18'($urandom);
        env_shift = from_case ? settings[base+1][4:0] : 5'($urandom);
        med_tol   = from_case ? settings[base+2][6:0] : 7'($urandom);
        lambda    = from_case ? settings[base+3][15:0] : 16'($urandom);
        for (int k = 0; k < 12; k++) begin
            coef_i[k] = from_case ? settings[base+4+k][15:0] : 16'($urandom);
            coef_q[k] = from_case ? settings[base+16+k][15:0] : 16'($urandom);
        end
    endtask

    // surface stream: any srf_ready pattern, words must come in order, once each
    int   word_index = 0;
    int   frame_streamed = 0;
    int   last_taken_cycle = -10;
    logic held_valid = 1'b0;
    logic held_last;
    logic [63:0] held_data;

    always @(negedge clk) begin
        case (ready_mode)
            0: srf_ready <= 1'b1;
            1: srf_ready <= $urandom_range(0, 1) == 1;
            2: srf_ready <= $urandom_range(0, 9) == 0;
            3: srf_ready <= (cycle / 37) % 3 == 0 ? $urandom_range(0, 3) != 0 : 1'b0;
            default: srf_ready <= cycle % 2 == 0;
        endcase
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            if (held_valid && !(srf_valid && srf_data == held_data && srf_last == held_last)) begin
                $display("FAIL stream word changed or withdrawn before it was taken");
                errors <= errors + 1;
            end
            held_valid <= srf_valid && !srf_ready;
            held_data  <= srf_data;
            held_last  <= srf_last;

            if (srf_valid && srf_ready) begin
                if (srf_data != words[frame_streamed * 64 + word_index] || srf_last != (word_index == 63)) begin
                    if (errors < 10) begin
                        $display("FAIL frame %0d word %0d: %h last %0d, expected %h", frame_streamed, word_index, srf_data,
                                 srf_last, words[frame_streamed * 64 + word_index]);
                    end
                    errors <= errors + 1;
                end
                if (word_index == 63) begin
                    word_index       <= 0;
                    frame_streamed   <= frame_streamed + 1;
                    last_taken_cycle <= cycle;
                end else begin
                    word_index <= word_index + 1;
                end
            end
        end
    end

    // busy and the frame count change two cycles after the last word is taken
    always @(posedge clk) begin
        if (rst_n && cycle == last_taken_cycle + 2) begin
            if (busy || int'(frames_streamed) != frame_streamed) begin
                $display("FAIL busy %0d frames %0d after the last word of frame %0d", busy, frames_streamed, frame_streamed - 1);
                errors <= errors + 1;
            end
        end
        if (rst_n && cycle == last_taken_cycle + 1 && !busy) begin
            $display("FAIL busy fell early");
            errors <= errors + 1;
        end
    end

    // envelope pass length, image and square root use
    int pass_cycle = 0;
    int arguments = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (start) begin
                pass_cycle <= 0;
                arguments  <= 0;
            end else if (env_busy) begin
                pass_cycle <= pass_cycle + 1;
                if (int'(env_remaining) != PASS - pass_cycle) begin
                    $display("FAIL env_remaining %0d at pass cycle %0d", env_remaining, pass_cycle);
                    errors <= errors + 1;
                end
            end else if (env_remaining != 0) begin
                $display("FAIL env_remaining %0d outside the pass", env_remaining);
                errors <= errors + 1;
            end
            if (pass_cycle == PASS && env_busy) begin
                $display("FAIL envelope pass longer than %0d cycles", PASS);
                errors <= errors + 1;
            end
            if ((image_read || sqrt_valid) && !env_busy) begin
                $display("FAIL image or square root used outside the pass");
                errors <= errors + 1;
            end
            if (sqrt_valid) begin
                arguments <= arguments + 1;
            end
        end
    end

    // status at the end of each solve
    int   solved_frame = -1;
    logic solve_was = 1'b0;
    logic env_was = 1'b0;
    int   phase_start;

    always @(posedge clk) begin
        solve_was <= solve_busy;
        env_was   <= env_busy;
        if (start) begin
            phase_start <= cycle;
        end
        if (env_was && !env_busy) begin
            $display("frame %0d: envelope pass ends %0d cycles after start", frame_now, cycle - phase_start);
        end
        if (!solve_was && solve_busy) begin
            $display("frame %0d: solve starts %0d cycles after start", frame_now, cycle - phase_start);
        end
        if (solve_was && !solve_busy) begin
            $display("frame %0d: solve ends %0d cycles after start", frame_now, cycle - phase_start);
        end
        if (rst_n && solve_was && !solve_busy) begin
            solved_frame <= frame_now;
            if ({accepted_last, skipped_last} != status[frame_now]) begin
                $display("FAIL frame %0d status: accepted %0d skipped %0d, expected %0d %0d", frame_now, accepted_last,
                         skipped_last, status[frame_now][7:1], status[frame_now][0]);
                errors <= errors + 1;
            end
            if (!streaming) begin
                $display("FAIL streaming not raised after the solve");
                errors <= errors + 1;
            end
        end
        if (rst_n && solve_busy && (env_busy || streaming)) begin
            $display("FAIL solve overlaps the envelope pass or the stream");
            errors <= errors + 1;
        end
    end

    // surface readback at random times, checked against the last solved frame
    int   readback_wait = 0;
    logic readback_open = 1'b0;
    logic readback_refusal;
    logic [6:0] readback_index;
    int   readback_frame;
    int   readbacks = 0;
    int   refusals = 0;

    always @(negedge clk) begin
        surf_read <= 1'b0;
        if (rst_n && !readback_open && !surf_read && $urandom_range(0, 40) == 0) begin
            surf_read  <= 1'b1;
            surf_index <= 7'($urandom);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            readback_open <= 1'b0;
        end else begin
            if (surf_read) begin
                readback_open    <= 1'b1;
                readback_wait    <= 0;
                readback_index   <= surf_index;
                readback_refusal <= solve_busy;
                readback_frame   <= solve_was && !solve_busy ? frame_now : solved_frame;
            end
            if (surf_done && !readback_open) begin
                $display("FAIL surf_done without a request");
                errors <= errors + 1;
            end
            if (readback_open && !surf_done) begin
                readback_wait <= readback_wait + 1;
                if (readback_wait > 8) begin
                    $display("FAIL readback not answered within 8 cycles");
                    errors <= errors + 1;
                    readback_open <= 1'b0;
                end
            end
            if (readback_open && surf_done) begin
                readback_open <= 1'b0;
                if (surf_refused != readback_refusal) begin
                    $display("FAIL readback refused %0d, expected %0d", surf_refused, readback_refusal);
                    errors <= errors + 1;
                end else if (surf_refused) begin
                    refusals <= refusals + 1;
                    if (surf_data != 0) begin
                        $display("FAIL refused readback data %h", surf_data);
                        errors <= errors + 1;
                    end
                end else if (readback_frame >= 0) begin
                    logic [63:0] expected;
                    readbacks <= readbacks + 1;
                    expected = words[readback_frame * 64 + int'(readback_index[6:1])];
                    if (surf_data != (readback_index[0] ? expected[63:32] : expected[31:0])) begin
                        $display("FAIL readback %0d of frame %0d: %h, expected %h", readback_index, readback_frame, surf_data,
                                 readback_index[0] ? expected[63:32] : expected[31:0]);
                        errors <= errors + 1;
                    end
                end
            end
        end
    end

    task automatic run_frames(input int first, input int count);
        for (int f = first; f < first + count; f++) begin
            while (busy) begin
                @(negedge clk);
            end
            repeat ($urandom_range(0, 2) * $urandom_range(0, 40)) @(negedge clk);
            foreign_enable = 1'b0;
            repeat (LATENCY + 2) @(negedge clk);
            frame_now = f;
            drive_settings(f, 1'b1);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            foreign_enable = 1'b1;
            drive_settings(f, 1'b0);
            if (!busy || !env_busy) begin
                $display("FAIL busy or env_busy not raised after start");
                errors = errors + 1;
            end
            @(negedge clk);
        end
        while (busy) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case given");
        end
        if (!$value$plusargs("ready=%d", ready_mode)) begin
            ready_mode = 0;
        end
        if (!$value$plusargs("reset_at=%d", reset_cycle)) begin
            reset_cycle = 0;
        end
        $readmemh({folder, "/frames.hex"}, frame_total);
        $readmemh({folder, "/image.hex"}, image);
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/words.hex"}, words);
        $readmemh({folder, "/status.hex"}, status);
        frames = int'(frame_total[0]);
        if ($test$plusargs("corrupt")) begin
            words[64 + 17][20] = !words[64 + 17][20];
        end
        drive_settings(0, 1'b0);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // a core reset in the middle of a frame abandons it, and the count starts again
        if (reset_cycle != 0) begin
            fork
                run_frames(0, frames);
            join_none
            repeat (reset_cycle) @(negedge clk);
            disable fork;
            #1;
            rst_n = 1'b0;
            #0.5;
            if (srf_valid || srf_last || busy || env_busy || solve_busy || streaming) begin
                $display("FAIL outputs not cleared at once by reset");
                errors = errors + 1;
            end
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            word_index     = 0;
            frame_streamed = 0;
            solved_frame   = -1;
            start          = 1'b0;
            @(negedge clk);
        end

        run_frames(0, frames);

        if (frame_streamed != frames || arguments != 6144) begin
            $display("FAIL %0d frames streamed of %0d, %0d arguments in the last pass", frame_streamed, frames, arguments);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS %s taps %0d ready mode %0d reset at %0d: %0d frames, %0d readbacks, %0d refused, last at cycle %0d",
                     folder, TAPS, ready_mode, reset_cycle, frames, readbacks, refusals, cycle);
            $finish;
        end else begin
            $fatal(1, "FAIL %s: %0d errors", folder, errors);
        end
    end

endmodule
