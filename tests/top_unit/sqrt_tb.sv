`timescale 1ns / 1ps

module sqrt_tb;

    import ase_pkg::SQRT_LATENCY;

    localparam longint EXHAUSTIVE = 64'd1 << 20;
    localparam longint RANDOM     = 64'd1 << 20;
    localparam longint TOP        = (64'd1 << 38) - 1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        arg_valid = 1'b0;
    logic [37:0] arg = '0;
    logic        root_valid;
    logic [18:0] root;

    ase_sqrt dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .arg_valid  (arg_valid),
        .arg        (arg),
        .root_valid (root_valid),
        .root       (root)
    );

    always #4.1665 clk = ~clk;

    longint      expected [$];
    longint      sent;
    longint      checked;
    int          errors;
    int          corrupt_at;
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
    logic [SQRT_LATENCY:0] valid_history;

    function automatic longint reference_root(longint value);
        longint r;
        r = longint'($sqrt(real'(value)));
        while (r * r > value)
            r--;
        while ((r + 1) * (r + 1) <= value)
            r++;
        return r;
    endfunction

    function automatic logic [63:0] next_random();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    endfunction

    task automatic send(input longint value);
        @(negedge clk);
        arg_valid = 1'b1;
        arg = value[37:0];
        expected.push_back(reference_root(value) ^ ((sent == longint'(corrupt_at)) ? 1 : 0));
        sent++;
        // a gap now and then, so the clock gate closes and opens
        if (next_random() % 64 == 0) begin
            @(negedge clk);
            arg_valid = 1'b0;
        end
    endtask

    // the root leaves exactly SQRT_LATENCY cycles after its argument
    always @(posedge clk) begin
        valid_history <= {valid_history[SQRT_LATENCY-1:0], arg_valid};
        if (rst_n && valid_history[SQRT_LATENCY-1] !== root_valid) begin
            errors++;
            if (errors < 10)
                $display("latency: root_valid %b, argument valid %0d cycles before %b", root_valid, SQRT_LATENCY,
                    valid_history[SQRT_LATENCY-1]);
        end
        if (root_valid) begin
            longint want;
            want = expected.pop_front();
            checked++;
            if (longint'(root) != want) begin
                errors++;
                if (errors < 10)
                    $display("root %0d, expected %0d", root, want);
            end
        end
    end

    initial begin
        if ($value$plusargs("corrupt=%d", corrupt_at) == 0)
            corrupt_at = -1;
        valid_history = '0;
        sent = 0;
        checked = 0;
        errors = 0;
        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;

        for (longint value = 0; value < EXHAUSTIVE; value++)
            send(value);

        // every square and its neighbours at the top of the range
        for (longint r = 262143; r >= 262143 - 4096; r--) begin
            send(r * r);
            send(r * r - 1);
            if (r * r + 2 * r <= TOP)
                send(r * r + 2 * r);
        end
        send(TOP);

        for (longint i = 0; i < RANDOM; i++)
            send(longint'(next_random() & TOP));

        @(negedge clk);
        arg_valid = 1'b0;
        repeat (SQRT_LATENCY + 2)
            @(negedge clk);
        if (checked != sent)
            errors++;
        $display("sqrt: %0d arguments sent, %0d roots checked, %0d errors", sent, checked, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
