`timescale 1ns / 1ps

module tb_front;

    parameter int TAPS = 15;

    localparam int HALF    = (TAPS - 1) / 2;
    localparam int LATENCY = ase_pkg::SQRT_LATENCY;
    localparam int PASS    = 6144 + 12 + HALF + LATENCY;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = !clk;

    // case files
    string      folder;
    logic [63:0] image [3 * 512];
    logic [19:0] settings [28];
    logic [39:0] arguments [6144];
    logic [11:0] columns [64];
    logic [7:0]  accepted_total [1];
    int          errors = 0;

    // settings as copied at start
    logic        [17:0] threshold;
    logic        [4:0]  shift;
    logic        [6:0]  tolerance;
    logic [15:0]        coef_i [HALF+1];
    logic [15:0]        coef_q [1:HALF];
    logic [23:0]        digits_i [HALF+1];
    logic [23:0]        digits_q [1:HALF];

    for (genvar k = 0; k <= HALF; k++) begin : g_digits_i
        ase_booth_digits u_digits (
            .coef   (coef_i[k]),
            .digits (digits_i[k])
        );
    end

    for (genvar k = 1; k <= HALF; k++) begin : g_digits_q
        ase_booth_digits u_digits (
            .coef   (coef_q[k]),
            .digits (digits_q[k])
        );
    end

    logic        start = 1'b0;
    logic        busy;
    logic [12:0] remaining;
    logic        image_read;
    logic [1:0]  image_bank;
    logic [8:0]  image_word;
    logic [63:0] image_data;
    logic        sqrt_valid;
    logic [37:0] sqrt_arg;
    logic        sqrt_result_valid;
    logic [18:0] sqrt_root;

    ase_envelope #(
        .TAPS (TAPS)
    ) u_envelope (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .start      (start),
        .shift      (shift),
        .digits_i   (digits_i),
        .digits_q   (digits_q),
        .busy       (busy),
        .remaining  (remaining),
        .image_read (image_read),
        .image_bank (image_bank),
        .image_word (image_word),
        .image_data (image_data),
        .sqrt_valid (sqrt_valid),
        .sqrt_arg   (sqrt_arg)
    );

    logic       push;
    logic [6:0] push_depth;
    logic       push_found;
    logic       peak_done;

    ase_peak u_peak (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .threshold    (threshold),
        .result_valid (sqrt_result_valid && busy),
        .result       (sqrt_root),
        .push         (push),
        .push_depth   (push_depth),
        .push_found   (push_found),
        .done         (peak_done)
    );

    logic       median_start = 1'b0;
    logic       median_shift;
    logic [8:0] median_entry;
    logic [6:0] accepted_count;
    logic       median_done;
    logic [8:0] entry_0;
    logic [8:0] entry_1;
    logic [8:0] entry_2;
    logic [8:0] entry_62;
    logic [8:0] entry_63;

    ase_column_ring u_ring (
        .clk      (clk),
        .scan_en  (1'b0),
        .shift    (push || median_shift),
        .entry_in (median_shift ? median_entry : {1'b0, push_found, push_depth}),
        .entry_0  (entry_0),
        .entry_1  (entry_1),
        .entry_2  (entry_2),
        .entry_62 (entry_62),
        .entry_63 (entry_63)
    );

    ase_median u_median (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (median_start),
        .tolerance      (tolerance),
        .entry_0        (entry_0[7:0]),
        .entry_1        (entry_1[7:0]),
        .entry_2        (entry_2[7:0]),
        .entry_62       (entry_62[7:0]),
        .entry_63       (entry_63[7:0]),
        .ring_shift     (median_shift),
        .ring_entry     (median_entry),
        .accepted_count (accepted_count),
        .done           (median_done)
    );

    // image banks answer three cycles after the request
    logic [63:0] image_stage [2];

    always_ff @(posedge clk) begin
        image_stage[0] <= image_read ? image[int'(image_bank) * 512 + int'(image_word)] : 64'hx;
        image_stage[1] <= image_stage[0];
        image_data     <= image_stage[1];
    end

    // the shared square root, pipelined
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

    always_ff @(posedge clk) begin
        root_valid[0] <= sqrt_valid;
        root_value[0] <= isqrt(sqrt_arg);
        for (int i = 1; i < LATENCY; i++) begin
            root_valid[i] <= root_valid[i-1];
            root_value[i] <= root_value[i-1];
        end
    end

    assign sqrt_result_valid = root_valid[LATENCY-1];
    assign sqrt_root         = root_value[LATENCY-1];

    // checks
    int cycle_in_pass;
    int argument_index;
    int result_index;
    int read_count;
    int push_index;
    int median_index;

    always @(posedge clk) begin
        if (rst_n) begin
            if (start) begin
                cycle_in_pass <= 0;
            end else if (busy) begin
                cycle_in_pass <= cycle_in_pass + 1;
                if (int'(remaining) != PASS - cycle_in_pass) begin
                    $display("FAIL remaining %0d at pass cycle %0d, expected %0d", remaining, cycle_in_pass, PASS - cycle_in_pass);
                    errors <= errors + 1;
                end
            end else if (remaining != 0) begin
                $display("FAIL remaining %0d while idle", remaining);
                errors <= errors + 1;
            end

            if (image_read) begin
                read_count <= read_count + 1;
                if (!busy) begin
                    $display("FAIL image read outside the pass");
                    errors <= errors + 1;
                end
            end

            if (sqrt_valid) begin
                argument_index <= argument_index + 1;
                if ({2'b0, sqrt_arg} != arguments[argument_index]) begin
                    if (errors < 10) begin
                        $display("FAIL argument %0d: %h, expected %h", argument_index, sqrt_arg, arguments[argument_index]);
                    end
                    errors <= errors + 1;
                end
            end

            if (sqrt_result_valid) begin
                result_index <= result_index + 1;
                if (!busy) begin
                    $display("FAIL root result %0d after the pass", result_index);
                    errors <= errors + 1;
                end
                if (result_index == 6143 && remaining != 13'd1) begin
                    $display("FAIL last root result with %0d cycles left", remaining);
                    errors <= errors + 1;
                end
            end

            if (push) begin
                push_index <= push_index + 1;
                if ({push_found, push_depth} != columns[push_index][7:0]) begin
                    $display("FAIL column %0d: found %0d depth %0d, expected found %0d depth %0d", push_index,
                             push_found, push_depth, columns[push_index][7], columns[push_index][6:0]);
                    errors <= errors + 1;
                end
            end

            if (median_shift) begin
                median_index <= median_index + 1;
                if (median_entry != columns[median_index][8:0]) begin
                    $display("FAIL median column %0d: %h, expected %h", median_index, median_entry, columns[median_index][8:0]);
                    errors <= errors + 1;
                end
            end
        end
    end

    task automatic run_frame();
        cycle_in_pass  = 0;
        argument_index = 0;
        result_index   = 0;
        read_count     = 0;
        push_index     = 0;
        median_index   = 0;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        wait (peak_done);
        @(negedge clk);
        median_start = 1'b1;
        @(negedge clk);
        median_start = 1'b0;
        wait (median_done);
        @(negedge clk);
        if (argument_index != 6144 || result_index != 6144 || read_count != 1536 || push_index != 64 || median_index != 64) begin
            $display("FAIL counts: arguments %0d results %0d reads %0d columns %0d median %0d", argument_index, result_index,
                     read_count, push_index, median_index);
            errors = errors + 1;
        end
        if (accepted_count != 7'(accepted_total[0])) begin
            $display("FAIL accepted %0d, expected %0d", accepted_count, accepted_total[0]);
            errors = errors + 1;
        end
        repeat (5) @(negedge clk);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case given");
        end
        $readmemh({folder, "/image.hex"}, image);
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/arguments.hex"}, arguments);
        $readmemh({folder, "/columns.hex"}, columns);
        $readmemh({folder, "/accepted.hex"}, accepted_total);
        if ($test$plusargs("corrupt")) begin
            arguments[777][3] = !arguments[777][3];
            columns[40][7] = !columns[40][7];
        end

        threshold = settings[0][17:0];
        shift     = settings[1][4:0];
        tolerance = settings[2][6:0];
        for (int k = 0; k <= HALF; k++) begin
            coef_i[k] = settings[4+k][15:0];
        end
        for (int k = 1; k <= HALF; k++) begin
            coef_q[k] = settings[16+k][15:0];
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run_frame();
        run_frame();

        if (errors == 0) begin
            $display("PASS %s taps %0d pass %0d cycles", folder, TAPS, PASS);
            $finish;
        end else begin
            $fatal(1, "FAIL %s: %0d errors", folder, errors);
        end
    end

endmodule
