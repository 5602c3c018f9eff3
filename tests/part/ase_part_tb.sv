module ase_part_tb;

    import ase_pkg::PART_LATENCY;
    import ase_pkg::CAP_SETTLE;

    localparam int SAMPLES = 1024;
    localparam int LANES   = 16;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cap_valid = 1'b0;
    logic        cap_first = 1'b0;
    logic [63:0] cap_data = '0;
    logic        dly_shift = 1'b0;
    logic        dly_swap = 1'b0;
    logic        dly_load = 1'b0;
    logic [15:0] dly_in = '0;
    logic [15:0] dly_shadow_in = '0;
    logic [15:0] dly_out;
    logic [15:0] dly_shadow_out;
    logic        pix_valid = 1'b0;
    logic [17:0] pix_tx_delay = '0;
    logic        psum_valid;
    logic [11:0] psum_data;
    logic [3:0]  scan_out;

    always #4 clk = !clk;

    ase_part dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .cap_valid      (cap_valid),
        .cap_first      (cap_first),
        .cap_data       (cap_data),
        .dly_shift      (dly_shift),
        .dly_swap       (dly_swap),
        .dly_load       (dly_load),
        .dly_in         (dly_in),
        .dly_shadow_in  (dly_shadow_in),
        .dly_out        (dly_out),
        .dly_shadow_out (dly_shadow_out),
        .pix_valid      (pix_valid),
        .pix_tx_delay   (pix_tx_delay),
        .psum_valid     (psum_valid),
        .psum_data      (psum_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'b0000),
        .scan_out       (scan_out)
    );

    // transmit being sent and the one held in the banks
    byte sent [LANES][SAMPLES];
    byte stored [LANES][SAMPLES];

    // chains as the contract defines them
    int  chain [LANES];
    int  shadow [LANES];
    bit  chain_known [LANES];
    bit  shadow_known [LANES];
    bit  pending_shift;
    bit  pending_swap;
    bit  pending_load;

    int  expected_cycle [$];
    int  expected_value [$];

    int  cycle;
    int  errors;
    int  pixels_checked;
    int  chain_checks;
    int  reads_below;
    int  reads_zero;
    int  reads_inside;
    int  reads_last;
    int  reads_above;
    int  pixels_after_strobe;
    int  pixels_with_strobe;
    int  swaps;

    // stimulus state
    bit  capture_active;
    int  capture_beat;
    bit  capture_half;
    int  capture_wait;
    bit  capture_gaps;
    int  last_half_cycle;
    bit  strobes_on;
    bit  settle_chain;
    int  settle_value;
    bit  pixels_on;
    int  pixel_gap;
    int  last_pixel_cycle;
    int  first_pixel_delay;
    bit  chain_previous;
    bit  load_previous;

    function automatic int random_range(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic logic [15:0] random_table_value();
        int choice;
        choice = random_range(0, 99);
        if (choice < 60) begin
            return 16'(random_range(0, 17000));
        end
        if (choice < 85) begin
            return 16'($urandom);
        end
        return 16'(random_range(0, 300));
    endfunction

    function automatic int clamp_delay(int value);
        if (value > 131071) begin
            return 131071;
        end
        if (value < -131072) begin
            return -131072;
        end
        return value;
    endfunction

    function automatic int random_delay();
        int choice;
        int targets [13];
        targets = '{-16, -9, -8, -1, 0, 7, 8, 15, 16368, 16375, 16383, 16384, 16391};
        choice = random_range(0, 99);
        if (choice < 50) begin
            return random_range(-2000, 2000);
        end
        if (choice < 70) begin
            return random_range(-131072, 131071);
        end
        // put one lane exactly on an edge of the gate
        return clamp_delay(targets[random_range(0, 12)] - chain[random_range(0, LANES - 1)] - 8);
    endfunction

    function automatic int reference_sum(int tx_delay);
        int total;
        int index;
        total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            index = (chain[lane] + tx_delay + 8) >>> 4;
            if (index < 0) begin
                reads_below++;
            end else if (index > SAMPLES - 1) begin
                reads_above++;
            end else begin
                total += int'(stored[lane][index]);
                if (index == 0) begin
                    reads_zero++;
                end else if (index == SAMPLES - 1) begin
                    reads_last++;
                end else begin
                    reads_inside++;
                end
            end
        end
        return total;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // model and checks, on the values of the cycle that just ended
    task automatic check_cycle();
        if (!rst_n) begin
            if (psum_valid) begin
                fail("psum_valid during reset");
            end
            expected_cycle.delete();
            expected_value.delete();
            pending_shift = 1'b0;
            pending_swap  = 1'b0;
            pending_load  = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                chain_known[lane]  = 1'b0;
                shadow_known[lane] = 1'b0;
            end
            return;
        end

        if (expected_cycle.size() != 0 && expected_cycle[0] < cycle) begin
            fail("partial sum missing");
            void'(expected_cycle.pop_front());
            void'(expected_value.pop_front());
        end
        if (expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
            if (!psum_valid) begin
                fail("psum_valid low where a partial sum is due");
            end else if (int'($signed(psum_data)) != expected_value[0]) begin
                fail($sformatf("psum_data %0d, expected %0d", $signed(psum_data), expected_value[0]));
            end
            pixels_checked++;
            void'(expected_cycle.pop_front());
            void'(expected_value.pop_front());
        end else if (psum_valid) begin
            fail("psum_valid without a pixel issued PART_LATENCY cycles before");
        end

        if (chain_known[LANES - 1]) begin
            chain_checks++;
            if (int'(dly_out) != chain[LANES - 1]) begin
                fail($sformatf("dly_out %0d, expected %0d", dly_out, chain[LANES - 1]));
            end
        end
        if (shadow_known[LANES - 1] && int'(dly_shadow_out) != shadow[LANES - 1]) begin
            fail($sformatf("dly_shadow_out %0d, expected %0d", dly_shadow_out, shadow[LANES - 1]));
        end

        if (pix_valid && (pending_shift || pending_swap)) begin
            pixels_after_strobe++;
        end
        if (pix_valid && (dly_shift || dly_swap)) begin
            pixels_with_strobe++;
        end

        // strobes of the previous cycle take the chain inputs of this one
        if (pending_shift) begin
            for (int lane = LANES - 1; lane > 0; lane--) begin
                chain[lane]       = chain[lane - 1];
                chain_known[lane] = chain_known[lane - 1];
            end
            chain[0]       = int'(dly_in);
            chain_known[0] = 1'b1;
        end
        if (pending_swap) begin
            swaps++;
            for (int lane = 0; lane < LANES; lane++) begin
                chain[lane]       = shadow[lane];
                chain_known[lane] = shadow_known[lane];
            end
        end
        if (pending_load) begin
            for (int lane = LANES - 1; lane > 0; lane--) begin
                shadow[lane]       = shadow[lane - 1];
                shadow_known[lane] = shadow_known[lane - 1];
            end
            shadow[0]       = int'(dly_shadow_in);
            shadow_known[0] = 1'b1;
        end

        if (pix_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (!chain_known[lane]) begin
                    fail("testbench issued a pixel on an unknown chain");
                end
            end
            expected_cycle.push_back(cycle + PART_LATENCY);
            expected_value.push_back(reference_sum(int'($signed(pix_tx_delay))));
        end

        pending_shift = dly_shift;
        pending_swap  = dly_swap;
        pending_load  = dly_load;
    endtask

    task automatic drive_cycle();
        bit shift_now;
        bit swap_now;
        bit load_now;

        cap_valid     = 1'b0;
        cap_first     = 1'b0;
        cap_data      = {$urandom, $urandom};
        dly_shift     = 1'b0;
        dly_swap      = 1'b0;
        dly_load      = 1'b0;
        dly_in        = random_table_value();
        dly_shadow_in = random_table_value();
        pix_valid     = 1'b0;
        pix_tx_delay  = 18'($urandom);

        if (capture_active) begin
            if (capture_wait > 0) begin
                capture_wait--;
            end else begin
                cap_valid = 1'b1;
                cap_first = capture_beat == 0 && !capture_half;
                for (int channel = 0; channel < 8; channel++) begin
                    cap_data[8*channel +: 8] = sent[8*int'(capture_half) + channel][capture_beat];
                end
                if (capture_half) begin
                    capture_beat++;
                    if (capture_gaps && random_range(0, 4) == 0) begin
                        capture_wait = random_range(1, 3);
                    end
                    if (capture_beat == SAMPLES) begin
                        capture_active  = 1'b0;
                        last_half_cycle = cycle;
                        for (int lane = 0; lane < LANES; lane++) begin
                            for (int sample = 0; sample < SAMPLES; sample++) begin
                                stored[lane][sample] = sent[lane][sample];
                            end
                        end
                    end
                end
                capture_half = !capture_half;
            end
        end

        shift_now = 1'b0;
        swap_now  = 1'b0;
        load_now  = 1'b0;
        if (settle_chain) begin
            // a flat chain lets one pixel read the same sample in every lane
            dly_in    = 16'(settle_value);
            shift_now = capture_active && !chain_previous;
        end else if (strobes_on) begin
            load_now = !load_previous && random_range(0, 2) == 0;
            if (!chain_previous) begin
                if (!load_now && random_range(0, 19) == 0) begin
                    swap_now = 1'b1;
                end else begin
                    shift_now = random_range(0, 2) == 0;
                end
            end
        end
        dly_shift      = shift_now;
        dly_swap       = swap_now;
        dly_load       = load_now;
        chain_previous = shift_now || swap_now;
        load_previous  = load_now;

        if (pixels_on && cycle - last_pixel_cycle >= pixel_gap) begin
            pix_valid        = 1'b1;
            pix_tx_delay     = 18'(first_pixel_delay != 0 ? first_pixel_delay : random_delay());
            first_pixel_delay = 0;
            last_pixel_cycle = cycle;
            pixel_gap        = random_range(0, 9) < 7 ? 4 : random_range(5, 9);
        end
    endtask

    task automatic run(int count);
        repeat (count) begin
            drive_cycle();
            @(posedge clk);
            check_cycle();
            @(negedge clk);
            cycle++;
        end
    endtask

    // full scale 0 keeps every sample random, -1 and 1 set sample 1023 of every lane to -128 or 127
    task automatic new_transmit(int full_scale);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int sample = 0; sample < SAMPLES; sample++) begin
                sent[lane][sample] = byte'($urandom);
            end
            if (full_scale < 0) begin
                sent[lane][SAMPLES - 1] = -8'sd128;
            end
            if (full_scale > 0) begin
                sent[lane][SAMPLES - 1] = 8'sd127;
            end
        end
    endtask

    task automatic start_capture(bit gaps);
        capture_active = 1'b1;
        capture_beat   = 0;
        capture_half   = 1'b0;
        capture_wait   = 0;
        capture_gaps   = gaps;
    endtask

    // capture with strobes running, then a flat chain and a first pixel at CAP_SETTLE reading sample 1023
    task automatic capture_and_image(bit gaps, int full_scale, int pixel_count);
        new_transmit(full_scale);
        start_capture(gaps);
        strobes_on = 1'b1;
        pixels_on  = 1'b0;
        while (capture_active) begin
            if (capture_beat > SAMPLES - 40) begin
                strobes_on   = 1'b0;
                settle_chain = 1'b1;
            end
            run(1);
        end
        run(CAP_SETTLE - 1);
        first_pixel_delay = 16370 - settle_value;
        pixels_on         = 1'b1;
        pixel_gap         = 0;
        if (cycle - last_half_cycle != CAP_SETTLE) begin
            fail("testbench missed the first pixel cycle");
        end
        run(1);
        settle_chain = 1'b0;
        strobes_on   = 1'b1;
        repeat (pixel_count) begin
            run(4);
        end

        // stop right after a pixel, so that the next capture can start at the earliest cycle
        while (last_pixel_cycle != cycle - 1) begin
            run(1);
        end
        pixels_on = 1'b0;
        run(1);
    endtask

    task automatic reset_for(int count);
        #1;
        rst_n = 1'b0;
        pixels_on      = 1'b0;
        strobes_on     = 1'b0;
        capture_active = 1'b0;
        run(count);
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        settle_value     = 1000;
        last_pixel_cycle = -100;
        @(negedge clk);

        reset_for(4);
        rst_n = 1'b1;

        // a capture abandoned by a core reset, then a new one at once
        new_transmit(0);
        start_capture(1'b1);
        strobes_on = 1'b1;
        run(700);
        reset_for(3);
        rst_n = 1'b1;
        capture_and_image(1'b1, -1, 3000);

        // next transmit starts 2 cycles after the last pixel, back to back beats
        capture_and_image(1'b0, 0, 3000);

        // reset with pixels in flight, then the first access in the cycle after release
        pixels_on = 1'b1;
        run(5);
        reset_for(3);
        rst_n = 1'b1;
        capture_and_image(1'b1, 1, 2000);
        run(PART_LATENCY + 4);

        $display("pixels %0d, chain checks %0d", pixels_checked, chain_checks);
        $display("lane reads: below 0 %0d, at 0 %0d, inside %0d, at 1023 %0d, above 1023 %0d",
                 reads_below, reads_zero, reads_inside, reads_last, reads_above);
        $display("swaps %0d, pixels a cycle after a chain strobe %0d, pixels with a chain strobe %0d",
                 swaps, pixels_after_strobe, pixels_with_strobe);
        if (reads_below == 0 || reads_zero == 0 || reads_inside == 0 || reads_last == 0 || reads_above == 0) begin
            fail("a sample index class was never reached");
        end
        if (swaps == 0 || pixels_after_strobe == 0 || pixels_with_strobe == 0) begin
            fail("a strobe order was never reached");
        end
        if (pixels_checked < 5000 || expected_cycle.size() != 0) begin
            fail("not every pixel was checked");
        end
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
