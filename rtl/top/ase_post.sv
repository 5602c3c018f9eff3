module ase_post #(
    parameter int ENV_TAPS = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    output logic        busy,
    output logic        env_busy,
    output logic [12:0] env_remaining,
    output logic        solve_busy,
    output logic        streaming,
    input  logic [17:0] threshold,
    input  logic [4:0]  env_shift,
    input  logic [15:0] coef_i [12],
    input  logic [15:0] coef_q [12],
    input  logic [6:0]  med_tol,
    input  logic [15:0] lambda,
    output logic        image_read,
    output logic [1:0]  image_bank,
    output logic [8:0]  image_word,
    input  logic [63:0] image_data,
    output logic        sqrt_valid,
    output logic [37:0] sqrt_arg,
    input  logic        sqrt_result_valid,
    input  logic [18:0] sqrt_root,
    input  logic        surf_read,
    input  logic [6:0]  surf_index,
    output logic        surf_done,
    output logic [31:0] surf_data,
    output logic        surf_refused,
    output logic        skipped_last,
    output logic [6:0]  accepted_last,
    output logic [15:0] frames_streamed,
    output logic        srf_valid,
    output logic        srf_last,
    output logic [63:0] srf_data,
    input  logic        srf_ready
);

    localparam int HALF = (ENV_TAPS - 1) / 2;

    // settings, copied when the envelope pass starts, the filter coefficients as
    // their Booth digits
    logic        settings_clk;
    logic [17:0] threshold_q;
    logic [4:0]  shift_q;
    logic [23:0] digits_i [HALF+1];
    logic [23:0] digits_q [1:HALF];
    logic [23:0] decoded_i [HALF+1];
    logic [23:0] decoded_q [1:HALF];
    logic [6:0]  tolerance_q;
    logic [15:0] lambda_q;

    for (genvar k = 0; k <= HALF; k++) begin : g_digits_i
        ase_booth_digits u_digits (
            .coef   (coef_i[k]),
            .digits (decoded_i[k])
        );
    end

    for (genvar k = 1; k <= HALF; k++) begin : g_digits_q
        ase_booth_digits u_digits (
            .coef   (coef_q[k]),
            .digits (decoded_q[k])
        );
    end

    ase_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        threshold_q <= threshold;
        shift_q     <= env_shift;
        tolerance_q <= med_tol;
        lambda_q    <= lambda;
        digits_i[0] <= decoded_i[0];
        for (int k = 1; k <= HALF; k++) begin
            digits_i[k] <= decoded_i[k];
            digits_q[k] <= decoded_q[k];
        end
    end

    // envelope and first peak
    ase_envelope #(
        .TAPS (ENV_TAPS)
    ) u_envelope (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (start),
        .shift      (shift_q),
        .digits_i   (digits_i),
        .digits_q   (digits_q),
        .busy       (env_busy),
        .remaining  (env_remaining),
        .image_read (image_read),
        .image_bank (image_bank),
        .image_word (image_word),
        .image_data (image_data),
        .sqrt_valid (sqrt_valid),
        .sqrt_arg   (sqrt_arg)
    );

    logic       peak_push;
    logic [6:0] peak_depth;
    logic       peak_found;
    logic       peak_done;

    ase_peak u_peak (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .threshold    (threshold_q),
        .result_valid (sqrt_result_valid && env_busy),
        .result       (sqrt_root),
        .push         (peak_push),
        .push_depth   (peak_depth),
        .push_found   (peak_found),
        .done         (peak_done)
    );

    // column results, rotated once a column by every pass
    logic       median_shift;
    logic [8:0] median_entry;
    logic       spline_shift;
    logic       normals_shift;
    logic [8:0] entry_0;
    logic [7:0] entry_1;
    logic [7:0] entry_2;
    logic [7:0] entry_62;
    logic [7:0] entry_63;
    logic [8:0] ring_in;

    always_comb begin
        if (median_shift) begin
            ring_in = median_entry;
        end else if (peak_push) begin
            ring_in = {1'b0, peak_found, peak_depth};
        end else begin
            ring_in = entry_0;
        end
    end

    ase_column_ring u_ring (
        .clk      (clk),
        .scan_en  (scan_en),
        .shift    (peak_push | median_shift | spline_shift | normals_shift),
        .entry_in (ring_in),
        .entry_0  (entry_0),
        .entry_1  (entry_1),
        .entry_2  (entry_2),
        .entry_62 (entry_62),
        .entry_63 (entry_63)
    );

    // median test
    logic       median_start;
    logic [6:0] median_accepted;
    logic       median_solvable;
    logic       median_done;

    ase_median u_median (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (median_start),
        .tolerance      (tolerance_q),
        .entry_0        (entry_0[7:0]),
        .entry_1        (entry_1),
        .entry_2        (entry_2),
        .entry_62       (entry_62),
        .entry_63       (entry_63),
        .ring_shift     (median_shift),
        .ring_entry     (median_entry),
        .accepted_count (median_accepted),
        .solvable       (median_solvable),
        .done           (median_done)
    );

    // factor memory port, shared by the solve, the stream and the readback
    logic        spline_start;
    logic        spline_active;
    logic        spline_done;
    logic        spline_request;
    logic        spline_write;
    logic [5:0]  spline_address;
    logic [63:0] spline_write_data;
    logic [63:0] spline_write_mask;

    logic        normals_start;
    logic        normals_active;
    logic        normals_done;
    logic        normals_request;
    logic        normals_write;
    logic [5:0]  normals_address;
    logic [63:0] normals_write_data;
    logic [63:0] normals_write_mask;

    logic        stream_start;
    logic        stream_done;
    logic        stream_request;
    logic [5:0]  stream_address;
    logic        stream_grant;

    logic        readback_pending;
    logic [5:0]  readback_word;
    logic        readback_half;

    localparam logic [1:0] CLIENT_READBACK = 2'd0;
    localparam logic [1:0] CLIENT_SPLINE   = 2'd1;
    localparam logic [1:0] CLIENT_NORMALS  = 2'd2;
    localparam logic [1:0] CLIENT_STREAM   = 2'd3;

    logic        port_request;
    logic        port_write;
    logic [5:0]  port_address;
    logic [63:0] port_write_data;
    logic [63:0] port_write_mask;
    logic [1:0]  port_client;

    // an accepted readback goes first, so it waits at most for the reads in flight
    always_comb begin
        port_write      = 1'b0;
        port_write_data = spline_write_data;
        port_write_mask = spline_write_mask;
        if (readback_pending) begin
            port_request = 1'b1;
            port_address = readback_word;
            port_client  = CLIENT_READBACK;
        end else if (spline_active) begin
            port_request = spline_request;
            port_write   = spline_write;
            port_address = spline_address;
            port_client  = CLIENT_SPLINE;
        end else if (normals_active) begin
            port_request    = normals_request;
            port_write      = normals_write;
            port_address    = normals_address;
            port_write_data = normals_write_data;
            port_write_mask = normals_write_mask;
            port_client     = CLIENT_NORMALS;
        end else begin
            port_request = stream_request;
            port_address = stream_address;
            port_client  = CLIENT_STREAM;
        end
    end

    assign stream_grant = stream_request && !readback_pending && !spline_active && !normals_active;

    // macro inputs straight from registers
    logic        port_clk;
    logic        memory_enable;
    logic        memory_write;
    logic        memory_read;
    logic [5:0]  memory_address;
    logic [63:0] memory_write_data;
    logic [63:0] memory_write_mask;
    logic [63:0] memory_read_data;

    ase_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_request),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            memory_read   <= 1'b0;
        end else begin
            memory_enable <= port_request;
            memory_write  <= port_request && port_write;
            memory_read   <= port_request && !port_write;
        end
    end

    always_ff @(posedge port_clk) begin
        memory_address    <= port_address;
        memory_write_data <= port_write_data;
        memory_write_mask <= port_write_mask;
    end

    ase_sram_64x64 u_factors (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .read       (memory_read),
        .address    (memory_address),
        .write_data (memory_write_data),
        .write_mask (memory_write_mask),
        .read_data  (memory_read_data)
    );

    // read data three cycles after the request, tagged with its client
    logic [2:0] read_valid;
    logic [1:0] read_client [3];
    logic       read_clk;
    logic [63:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], port_request && !port_write};
        end
    end

    always_ff @(posedge clk) begin
        read_client[0] <= port_client;
        read_client[1] <= read_client[0];
        read_client[2] <= read_client[1];
    end

    ase_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= memory_read_data;
    end

    logic readback_return;
    logic spline_return;
    logic normals_return;
    logic stream_return;

    assign readback_return = read_valid[2] && read_client[2] == CLIENT_READBACK;
    assign spline_return   = read_valid[2] && read_client[2] == CLIENT_SPLINE;
    assign normals_return  = read_valid[2] && read_client[2] == CLIENT_NORMALS;
    assign stream_return   = read_valid[2] && read_client[2] == CLIENT_STREAM;

    // spline, normals and stream
    logic skip_frame;

    ase_spline u_spline (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (spline_start),
        .lambda         (lambda_q),
        .weight         (entry_0[8]),
        .depth          (entry_0[6:0]),
        .ring_shift     (spline_shift),
        .active         (spline_active),
        .done           (spline_done),
        .mem_request    (spline_request),
        .mem_write      (spline_write),
        .mem_address    (spline_address),
        .mem_write_data (spline_write_data),
        .mem_write_mask (spline_write_mask),
        .mem_read_valid (spline_return),
        .mem_read_data  (read_data)
    );

    ase_normals u_normals (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (normals_start),
        .skipped        (skip_frame),
        .frame          (frames_streamed[6:0]),
        .entry_0        (entry_0),
        .ring_shift     (normals_shift),
        .active         (normals_active),
        .done           (normals_done),
        .mem_request    (normals_request),
        .mem_write      (normals_write),
        .mem_address    (normals_address),
        .mem_write_data (normals_write_data),
        .mem_write_mask (normals_write_mask),
        .mem_read_valid (normals_return),
        .mem_read_depth (read_data[15:0])
    );

    ase_stream u_stream (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (stream_start),
        .active         (streaming),
        .done           (stream_done),
        .mem_request    (stream_request),
        .mem_address    (stream_address),
        .mem_grant      (stream_grant),
        .mem_read_valid (stream_return),
        .mem_read_data  (read_data),
        .srf_valid      (srf_valid),
        .srf_last       (srf_last),
        .srf_data       (srf_data),
        .srf_ready      (srf_ready)
    );

    // frame sequence, the stream takes over in the cycle the solve ends
    assign stream_start = normals_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            solve_busy      <= 1'b0;
            skip_frame      <= 1'b0;
            median_start    <= 1'b0;
            spline_start    <= 1'b0;
            normals_start   <= 1'b0;
            skipped_last    <= 1'b0;
            accepted_last   <= '0;
            frames_streamed <= '0;
        end else begin
            median_start  <= peak_done;
            spline_start  <= median_done && median_solvable;
            normals_start <= (median_done && !median_solvable) || spline_done;
            if (start) begin
                busy <= 1'b1;
            end
            if (median_done) begin
                solve_busy <= 1'b1;
                skip_frame <= !median_solvable;
            end
            if (normals_done) begin
                solve_busy    <= 1'b0;
                skipped_last  <= skip_frame;
                accepted_last <= median_accepted;
            end
            if (stream_done) begin
                busy            <= 1'b0;
                frames_streamed <= frames_streamed + 16'd1;
            end
        end
    end

    // surface readback, refused while the solve owns the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_pending <= 1'b0;
            surf_done        <= 1'b0;
            surf_refused     <= 1'b0;
        end else begin
            readback_pending <= surf_read && !solve_busy;
            surf_done        <= (surf_read && solve_busy) || readback_return;
            surf_refused     <= surf_read && solve_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (surf_read) begin
            readback_word <= surf_index[6:1];
            readback_half <= surf_index[0];
        end
        if (surf_read && solve_busy) begin
            surf_data <= '0;
        end else if (readback_return) begin
            surf_data <= readback_half ? read_data[63:32] : read_data[31:0];
        end
    end

    // the top starts a frame only when the last one has been streamed, and has
    // one readback outstanding at a time
    logic readback_outstanding;

    assign readback_outstanding = readback_pending
                                  || (read_valid[0] && read_client[0] == CLIENT_READBACK)
                                  || (read_valid[1] && read_client[1] == CLIENT_READBACK)
                                  || readback_return;

    always_ff @(posedge clk) begin
        if (start) begin
            assert (!busy);
        end
        if (surf_read) begin
            assert (!readback_outstanding);
        end
    end

endmodule
