`timescale 1ns / 1ps

module delay_gen_tb;

    import ase_pkg::SQRT_LATENCY;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    // delay generator and square root, as the top connects them

    logic        start = 1'b0;
    logic        go = 1'b0;
    logic        env_busy = 1'b0;
    logic [11:0] pitch = '0;
    logic [15:0] row_base = '0;
    logic [11:0] row_step = '0;
    logic [9:0]  gate_start = '0;
    logic [5:0]  tx_element = '0;
    logic        sqrt_valid;
    logic [37:0] sqrt_arg;
    logic        root_valid;
    logic [18:0] root;
    logic        pix_valid;
    logic [17:0] pix_tx_delay;
    logic        dly_shift;
    logic        dly_swap;
    logic        dly_load;
    logic [15:0] dly_feed;
    logic [15:0] dly_shadow_feed;

    ase_delay_gen dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .go              (go),
        .env_busy        (env_busy),
        .pitch           (pitch),
        .row_base        (row_base),
        .row_step        (row_step),
        .gate_start      (gate_start),
        .tx_element      (tx_element),
        .sqrt_valid      (sqrt_valid),
        .sqrt_arg        (sqrt_arg),
        .sqrt_root       (root),
        .pix_valid       (pix_valid),
        .pix_tx_delay    (pix_tx_delay),
        .dly_shift       (dly_shift),
        .dly_swap        (dly_swap),
        .dly_load        (dly_load),
        .dly_feed        (dly_feed),
        .dly_shadow_feed (dly_shadow_feed)
    );

    ase_sqrt u_sqrt (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .arg_valid  (sqrt_valid && !env_busy),
        .arg        (sqrt_arg),
        .root_valid (root_valid),
        .root       (root)
    );

    // the top's boundary and hop registers and four partitions' chains as the partition
    // ports are specified: a strobe seen in cycle t loads lane 0 from the input of cycle
    // t+1, and a pixel seen in cycle t uses the chain as it is in cycle t+1

    logic        port_shift;
    logic        port_swap;
    logic        port_load;
    logic        port_pix;
    logic [17:0] port_tx_delay;
    logic [15:0] port_in [4];
    logic [15:0] port_shadow_in [4];
    logic [3:0]  lane_shift;
    logic [3:0]  lane_swap;
    logic [3:0]  lane_load;
    logic [15:0] chain [64];
    logic [15:0] shadow [64];

    always @(posedge clk) begin
        port_shift        <= dly_shift;
        port_swap         <= dly_swap;
        port_load         <= dly_load;
        port_pix          <= pix_valid;
        port_tx_delay     <= pix_tx_delay;
        port_in[0]        <= dly_feed;
        port_shadow_in[0] <= dly_shadow_feed;
        for (int p = 1; p < 4; p++) begin
            port_in[p]        <= chain[16 * p - 1];
            port_shadow_in[p] <= shadow[16 * p - 1];
        end
        lane_shift <= {4{port_shift}};
        lane_swap  <= {4{port_swap}};
        lane_load  <= {4{port_load}};
        for (int p = 0; p < 4; p++) begin
            for (int l = 15; l >= 0; l--) begin
                if (lane_swap[p])
                    chain[16 * p + l] <= shadow[16 * p + l];
                else if (lane_shift[p])
                    chain[16 * p + l] <= l == 0 ? port_in[p] : chain[16 * p + l - 1];
                if (lane_load[p])
                    shadow[16 * p + l] <= l == 0 ? port_shadow_in[p] : shadow[16 * p + l - 1];
            end
        end
    end

    // reference

    int errors = 0;
    int corrupt = 0;
    int pixel = 0;
    int element = 0;
    int first_pixel_after_go = -1;
    longint cycle = 0;
    longint go_cycle = 0;
    logic pixel_seen = 1'b0;
    logic [17:0] pixel_tx_delay;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL at cycle %0d: %s", cycle, message);
    endfunction

    function automatic longint isqrt(longint value);
        longint r;
        r = longint'($sqrt(real'(value)));
        while (r * r > value)
            r--;
        while ((r + 1) * (r + 1) <= value)
            r++;
        return r;
    endfunction

    function automatic longint table_entry(int row, int k);
        longint depth;
        longint value;
        depth = longint'(row_base) + longint'(row) * longint'(row_step);
        if (depth > 65535)
            depth = 65535;
        value = isqrt((longint'(k) * longint'(pitch)) ** 2 + depth * depth);
        return value > 65535 ? 65535 : value;
    endfunction

    function automatic int distance(int a, int b);
        return a > b ? a - b : b - a;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        pixel_seen <= port_pix;
        pixel_tx_delay <= port_tx_delay;
        if (go)
            go_cycle <= cycle;
        if (port_pix && pixel == 0)
            first_pixel_after_go = int'(cycle - go_cycle);
    end

    always @(negedge clk) begin
        if (pixel_seen) begin
            int row;
            int column;
            longint want;
            row = pixel / 64;
            column = pixel % 64;
            want = table_entry(row, distance(column, element)) - 16 * longint'(gate_start);
            if (longint'($signed(pixel_tx_delay)) != want)
                fail($sformatf("pixel (%0d, %0d): transmit delay %0d, expected %0d", column, row,
                    $signed(pixel_tx_delay), want));
            for (int e = 0; e < 64; e++) begin
                want = table_entry(row, distance(column, e));
                if (longint'(chain[e]) != want)
                    fail($sformatf("pixel (%0d, %0d): lane %0d holds %0d, expected %0d", column, row, e,
                        chain[e], want));
            end
            pixel++;
        end
    end

    // strobe rules at the partition ports

    logic [3:0] chain_history = '0;
    logic [3:0] load_history = '0;
    logic [3:0] pixel_history = '0;

    always @(posedge clk) begin
        chain_history <= {chain_history[2:0], port_shift || port_swap};
        load_history  <= {load_history[2:0], port_load};
        pixel_history <= {pixel_history[2:0], port_pix};
        if (port_shift && port_swap)
            fail("dly_shift and dly_swap together");
        if (port_swap && port_load)
            fail("dly_swap and dly_load together");
        if ((port_shift || port_swap) && chain_history[0])
            fail("chain strobes one cycle apart");
        if (port_load && load_history[0])
            fail("shadow loads one cycle apart");
        if (port_pix && pixel_history[2:0] != 3'b000)
            fail("pixels less than four cycles apart");
        if (env_busy && sqrt_valid)
            fail("square root taken while the envelope pass owns it");
    end

    task automatic transmit(input int pitch_value, input int base, input int step, input int gate,
                            input int tx, input int busy_cycles);
        @(negedge clk);
        pitch = 12'(pitch_value);
        row_base = 16'(base);
        row_step = 12'(step);
        gate_start = 10'(gate);
        tx_element = 6'(tx);
        element = tx + corrupt;
        corrupt = 0;
        pixel = 0;
        env_busy = busy_cycles > 0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (busy_cycles)
            @(negedge clk);
        env_busy = 1'b0;
        // a capture is at least 2,046 cycles, and the envelope pass ends 254 before it does
        repeat (2046 - busy_cycles)
            @(negedge clk);
        go = 1'b1;
        @(negedge clk);
        go = 1'b0;
        repeat (64 * 96 * 4 + 40)
            @(negedge clk);
        if (pixel != 64 * 96)
            fail($sformatf("%0d pixels, expected %0d", pixel, 64 * 96));
        $display("transmit a=%0d b0=%0d step=%0d gate=%0d t=%0d: %0d pixels, first %0d cycles after go",
            pitch_value, base, step, gate, tx, pixel, first_pixel_after_go);
    endtask

    initial begin
        if ($value$plusargs("corrupt=%d", corrupt) == 0)
            corrupt = 0;
        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (3)
            @(negedge clk);
        transmit(37, 800, 23, 40, 0, 0);
        transmit(160, 2400, 16, 100, 63, 1792);
        transmit(4095, 65000, 4095, 1023, 63, 300);
        transmit(4095, 0, 700, 0, 31, 0);
        transmit(0, 0, 0, 0, 17, 10);
        transmit(1, 65535, 0, 512, 1, 1);
        transmit(2731, 1234, 321, 77, 45, 200);
        $display("delay_gen: %0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
