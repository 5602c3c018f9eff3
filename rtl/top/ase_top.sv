module ase_top #(
    parameter int ENV_TAPS = 11
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic         smp_valid,
    input  logic         smp_first,
    input  logic [511:0] smp_data,
    output logic         smp_ready,

    output logic         srf_valid,
    output logic         srf_last,
    output logic [63:0]  srf_data,
    input  logic         srf_ready,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [4:0]   scan_in,
    output logic [4:0]   scan_out
);

    import ase_pkg::PART_LATENCY;
    import ase_pkg::CAP_SETTLE;

    logic        core_rst_n;
    logic        port_rst_n;
    logic        core_alive;

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    logic        run;
    logic        copy;
    logic [1:0]  frame_tx_count;
    logic [11:0] frame_pitch;
    logic [15:0] frame_row_base;
    logic [11:0] frame_row_step;
    logic [9:0]  frame_gate_start;
    logic [5:0]  frame_tx_element [4];
    logic [17:0] threshold;
    logic [4:0]  env_shift;
    logic [15:0] coef_i [12];
    logic [15:0] coef_q [12];
    logic [6:0]  med_tol;
    logic [15:0] lambda;

    logic        ready_allowed;
    logic        transmit_start;
    logic        capture_done;
    logic        capturing;
    logic        beat_dropped;
    logic        beat_first;
    logic        beat_spacing;
    logic        cap_valid;
    logic        cap_first;
    logic [63:0] cap_data [4];

    logic        delay_start;
    logic [1:0]  tx_index;
    logic        first_transmit;
    logic        go;
    logic        imaging;
    logic        frame_waiting;
    logic        image_in_use;
    logic        post_start;
    logic        last_write;

    logic        delay_sqrt_valid;
    logic [37:0] delay_sqrt_arg;
    logic        pix_valid;
    logic [17:0] pix_tx_delay;
    logic        dly_shift;
    logic        dly_swap;
    logic        dly_load;
    logic [15:0] dly_feed;
    logic [15:0] dly_shadow_feed;

    logic        sqrt_valid;
    logic [37:0] sqrt_arg;
    logic        sqrt_result_valid;
    logic [18:0] sqrt_root;

    logic        post_busy;
    logic        env_busy;
    logic [12:0] env_remaining;
    logic        solve_busy;
    logic        streaming;
    logic        post_sqrt_valid;
    logic [37:0] post_sqrt_arg;
    logic        env_read;
    logic [1:0]  env_bank;
    logic [8:0]  env_word;
    logic [63:0] env_data;
    logic        skipped_last;
    logic [6:0]  accepted_last;
    logic [15:0] frames_streamed;

    logic        rb_image_read;
    logic [11:0] rb_image_pair;
    logic        rb_image_done;
    logic [31:0] rb_image_data;
    logic        surf_read;
    logic [6:0]  surf_index;
    logic        surf_done;
    logic [31:0] surf_data;
    logic        surf_refused;

    // partition boundary
    logic [3:0]  part_cap_valid;
    logic [3:0]  part_cap_first;
    logic [63:0] part_cap_data [4];
    logic [3:0]  part_dly_shift;
    logic [3:0]  part_dly_swap;
    logic [3:0]  part_dly_load;
    logic [15:0] part_dly_in [4];
    logic [15:0] part_dly_shadow_in [4];
    logic [3:0]  part_pix_valid;
    logic [17:0] part_pix_tx_delay [4];
    logic [15:0] part_dly_out [4];
    logic [15:0] part_dly_shadow_out [4];
    logic [3:0]  part_psum_valid;
    logic [11:0] part_psum_data [4];
    logic [3:0]  psum_valid;
    logic [3:0]  part_scan_out [4];
    logic [11:0] psum_data [4];

    // resets
    ase_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    ase_reset_sync u_port_reset (
        .clk         (reg_clk),
        .async_rst_n (reg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (port_rst_n)
    );

    // the core reset seen from reg_clk, so that reg_ack never rises while the core is held
    ase_reset_sync u_core_alive (
        .clk         (reg_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_alive)
    );

    // register port
    ase_reg_port u_reg_port (
        .reg_clk        (reg_clk),
        .reg_rst_n      (port_rst_n),
        .core_alive     (core_alive),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    ase_regs #(
        .ENV_TAPS (ENV_TAPS)
    ) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .capturing        (capturing),
        .imaging          (imaging),
        .frame_waiting    (frame_waiting),
        .image_in_use     (image_in_use),
        .env_busy         (env_busy),
        .solve_busy       (solve_busy),
        .streaming        (streaming),
        .skipped_last     (skipped_last),
        .accepted_last    (accepted_last),
        .frames_streamed  (frames_streamed),
        .beat_dropped     (beat_dropped),
        .beat_first       (beat_first),
        .beat_spacing     (beat_spacing),
        .run              (run),
        .copy             (copy),
        .frame_tx_count   (frame_tx_count),
        .frame_pitch      (frame_pitch),
        .frame_row_base   (frame_row_base),
        .frame_row_step   (frame_row_step),
        .frame_gate_start (frame_gate_start),
        .frame_tx_element (frame_tx_element),
        .threshold        (threshold),
        .env_shift        (env_shift),
        .coef_i           (coef_i),
        .coef_q           (coef_q),
        .med_tol          (med_tol),
        .lambda           (lambda),
        .image_read       (rb_image_read),
        .image_pair       (rb_image_pair),
        .image_done       (rb_image_done),
        .image_data       (rb_image_data),
        .surf_read        (surf_read),
        .surf_index       (surf_index),
        .surf_done        (surf_done),
        .surf_data        (surf_data),
        .surf_refused     (surf_refused)
    );

    // sample bus
    ase_sample_in u_sample (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid),
        .smp_first      (smp_first),
        .smp_data       (smp_data),
        .smp_ready      (smp_ready),
        .ready_allowed  (ready_allowed),
        .transmit_start (transmit_start),
        .capture_done   (capture_done),
        .capturing      (capturing),
        .cap_valid      (cap_valid),
        .cap_first      (cap_first),
        .cap_data       (cap_data),
        .beat_dropped   (beat_dropped),
        .beat_first     (beat_first),
        .beat_spacing   (beat_spacing)
    );

    ase_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .run            (run),
        .transmit_start (transmit_start),
        .capture_done   (capture_done),
        .capturing      (capturing),
        .frame_tx_count (frame_tx_count),
        .last_write     (last_write),
        .env_busy       (env_busy),
        .env_remaining  (env_remaining),
        .post_busy      (post_busy),
        .ready_allowed  (ready_allowed),
        .copy           (copy),
        .delay_start    (delay_start),
        .tx_index       (tx_index),
        .first_transmit (first_transmit),
        .go             (go),
        .imaging        (imaging),
        .frame_waiting  (frame_waiting),
        .image_in_use   (image_in_use),
        .post_start     (post_start)
    );

    // delays
    ase_delay_gen u_delay (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (delay_start),
        .go              (go),
        .env_busy        (env_busy),
        .pitch           (frame_pitch),
        .row_base        (frame_row_base),
        .row_step        (frame_row_step),
        .gate_start      (frame_gate_start),
        .tx_element      (frame_tx_element[tx_index]),
        .sqrt_valid      (delay_sqrt_valid),
        .sqrt_arg        (delay_sqrt_arg),
        .sqrt_root       (sqrt_root),
        .pix_valid       (pix_valid),
        .pix_tx_delay    (pix_tx_delay),
        .dly_shift       (dly_shift),
        .dly_swap        (dly_swap),
        .dly_load        (dly_load),
        .dly_feed        (dly_feed),
        .dly_shadow_feed (dly_shadow_feed)
    );

    // the envelope pass owns the square root while env_busy is high
    assign sqrt_valid = env_busy ? post_sqrt_valid : delay_sqrt_valid;
    assign sqrt_arg   = env_busy ? post_sqrt_arg : delay_sqrt_arg;

    ase_sqrt u_sqrt (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .arg_valid  (sqrt_valid),
        .arg        (sqrt_arg),
        .root_valid (sqrt_result_valid),
        .root       (sqrt_root)
    );

    // image
    ase_image u_image (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pixel_issue    (pix_valid),
        .first_transmit (first_transmit),
        .psum_valid     (psum_valid),
        .psum_data      (psum_data),
        .last_write     (last_write),
        .env_read       (env_read),
        .env_bank       (env_bank),
        .env_word       (env_word),
        .env_data       (env_data),
        .rb_read        (rb_image_read),
        .rb_pair        (rb_image_pair),
        .rb_done        (rb_image_done),
        .rb_data        (rb_image_data)
    );

    // post-processing
    ase_post #(
        .ENV_TAPS (ENV_TAPS)
    ) u_post (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .start             (post_start),
        .busy              (post_busy),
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
        .image_read        (env_read),
        .image_bank        (env_bank),
        .image_word        (env_word),
        .image_data        (env_data),
        .sqrt_valid        (post_sqrt_valid),
        .sqrt_arg          (post_sqrt_arg),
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

    // boundary registers, one stage each way for every partition, each set beside its own
    // partition's pins. the chain hop is lane 15 of partition p-1, one top register and
    // lane 0 of partition p.

    ase_boundary u_boundary0 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cap_valid          (cap_valid),
        .cap_first          (cap_first),
        .cap_data           (cap_data[0]),
        .dly_shift          (dly_shift),
        .dly_swap           (dly_swap),
        .dly_load           (dly_load),
        .chain_in           (dly_feed),
        .shadow_in          (dly_shadow_feed),
        .pix_valid          (pix_valid),
        .pix_tx_delay       (pix_tx_delay),
        .psum_valid         (psum_valid[0]),
        .psum_data          (psum_data[0]),
        .part_cap_valid     (part_cap_valid[0]),
        .part_cap_first     (part_cap_first[0]),
        .part_cap_data      (part_cap_data[0]),
        .part_dly_shift     (part_dly_shift[0]),
        .part_dly_swap      (part_dly_swap[0]),
        .part_dly_load      (part_dly_load[0]),
        .part_dly_in        (part_dly_in[0]),
        .part_dly_shadow_in (part_dly_shadow_in[0]),
        .part_pix_valid     (part_pix_valid[0]),
        .part_pix_tx_delay  (part_pix_tx_delay[0]),
        .part_psum_valid    (part_psum_valid[0]),
        .part_psum_data     (part_psum_data[0])
    );

    ase_boundary u_boundary1 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cap_valid          (cap_valid),
        .cap_first          (cap_first),
        .cap_data           (cap_data[1]),
        .dly_shift          (dly_shift),
        .dly_swap           (dly_swap),
        .dly_load           (dly_load),
        .chain_in           (part_dly_out[0]),
        .shadow_in          (part_dly_shadow_out[0]),
        .pix_valid          (pix_valid),
        .pix_tx_delay       (pix_tx_delay),
        .psum_valid         (psum_valid[1]),
        .psum_data          (psum_data[1]),
        .part_cap_valid     (part_cap_valid[1]),
        .part_cap_first     (part_cap_first[1]),
        .part_cap_data      (part_cap_data[1]),
        .part_dly_shift     (part_dly_shift[1]),
        .part_dly_swap      (part_dly_swap[1]),
        .part_dly_load      (part_dly_load[1]),
        .part_dly_in        (part_dly_in[1]),
        .part_dly_shadow_in (part_dly_shadow_in[1]),
        .part_pix_valid     (part_pix_valid[1]),
        .part_pix_tx_delay  (part_pix_tx_delay[1]),
        .part_psum_valid    (part_psum_valid[1]),
        .part_psum_data     (part_psum_data[1])
    );

    ase_boundary u_boundary2 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cap_valid          (cap_valid),
        .cap_first          (cap_first),
        .cap_data           (cap_data[2]),
        .dly_shift          (dly_shift),
        .dly_swap           (dly_swap),
        .dly_load           (dly_load),
        .chain_in           (part_dly_out[1]),
        .shadow_in          (part_dly_shadow_out[1]),
        .pix_valid          (pix_valid),
        .pix_tx_delay       (pix_tx_delay),
        .psum_valid         (psum_valid[2]),
        .psum_data          (psum_data[2]),
        .part_cap_valid     (part_cap_valid[2]),
        .part_cap_first     (part_cap_first[2]),
        .part_cap_data      (part_cap_data[2]),
        .part_dly_shift     (part_dly_shift[2]),
        .part_dly_swap      (part_dly_swap[2]),
        .part_dly_load      (part_dly_load[2]),
        .part_dly_in        (part_dly_in[2]),
        .part_dly_shadow_in (part_dly_shadow_in[2]),
        .part_pix_valid     (part_pix_valid[2]),
        .part_pix_tx_delay  (part_pix_tx_delay[2]),
        .part_psum_valid    (part_psum_valid[2]),
        .part_psum_data     (part_psum_data[2])
    );

    ase_boundary u_boundary3 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cap_valid          (cap_valid),
        .cap_first          (cap_first),
        .cap_data           (cap_data[3]),
        .dly_shift          (dly_shift),
        .dly_swap           (dly_swap),
        .dly_load           (dly_load),
        .chain_in           (part_dly_out[2]),
        .shadow_in          (part_dly_shadow_out[2]),
        .pix_valid          (pix_valid),
        .pix_tx_delay       (pix_tx_delay),
        .psum_valid         (psum_valid[3]),
        .psum_data          (psum_data[3]),
        .part_cap_valid     (part_cap_valid[3]),
        .part_cap_first     (part_cap_first[3]),
        .part_cap_data      (part_cap_data[3]),
        .part_dly_shift     (part_dly_shift[3]),
        .part_dly_swap      (part_dly_swap[3]),
        .part_dly_load      (part_dly_load[3]),
        .part_dly_in        (part_dly_in[3]),
        .part_dly_shadow_in (part_dly_shadow_in[3]),
        .part_pix_valid     (part_pix_valid[3]),
        .part_pix_tx_delay  (part_pix_tx_delay[3]),
        .part_psum_valid    (part_psum_valid[3]),
        .part_psum_data     (part_psum_data[3])
    );

    ase_part u_part0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cap_valid      (part_cap_valid[0]),
        .cap_first      (part_cap_first[0]),
        .cap_data       (part_cap_data[0]),
        .dly_shift      (part_dly_shift[0]),
        .dly_swap       (part_dly_swap[0]),
        .dly_load       (part_dly_load[0]),
        .dly_in         (part_dly_in[0]),
        .dly_shadow_in  (part_dly_shadow_in[0]),
        .dly_out        (part_dly_out[0]),
        .dly_shadow_out (part_dly_shadow_out[0]),
        .pix_valid      (part_pix_valid[0]),
        .pix_tx_delay   (part_pix_tx_delay[0]),
        .psum_valid     (part_psum_valid[0]),
        .psum_data      (part_psum_data[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[0])
    );

    ase_part u_part1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cap_valid      (part_cap_valid[1]),
        .cap_first      (part_cap_first[1]),
        .cap_data       (part_cap_data[1]),
        .dly_shift      (part_dly_shift[1]),
        .dly_swap       (part_dly_swap[1]),
        .dly_load       (part_dly_load[1]),
        .dly_in         (part_dly_in[1]),
        .dly_shadow_in  (part_dly_shadow_in[1]),
        .dly_out        (part_dly_out[1]),
        .dly_shadow_out (part_dly_shadow_out[1]),
        .pix_valid      (part_pix_valid[1]),
        .pix_tx_delay   (part_pix_tx_delay[1]),
        .psum_valid     (part_psum_valid[1]),
        .psum_data      (part_psum_data[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[1])
    );

    ase_part u_part2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cap_valid      (part_cap_valid[2]),
        .cap_first      (part_cap_first[2]),
        .cap_data       (part_cap_data[2]),
        .dly_shift      (part_dly_shift[2]),
        .dly_swap       (part_dly_swap[2]),
        .dly_load       (part_dly_load[2]),
        .dly_in         (part_dly_in[2]),
        .dly_shadow_in  (part_dly_shadow_in[2]),
        .dly_out        (part_dly_out[2]),
        .dly_shadow_out (part_dly_shadow_out[2]),
        .pix_valid      (part_pix_valid[2]),
        .pix_tx_delay   (part_pix_tx_delay[2]),
        .psum_valid     (part_psum_valid[2]),
        .psum_data      (part_psum_data[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[2])
    );

    ase_part u_part3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cap_valid      (part_cap_valid[3]),
        .cap_first      (part_cap_first[3]),
        .cap_data       (part_cap_data[3]),
        .dly_shift      (part_dly_shift[3]),
        .dly_swap       (part_dly_swap[3]),
        .dly_load       (part_dly_load[3]),
        .dly_in         (part_dly_in[3]),
        .dly_shadow_in  (part_dly_shadow_in[3]),
        .dly_out        (part_dly_out[3]),
        .dly_shadow_out (part_dly_shadow_out[3]),
        .pix_valid      (part_pix_valid[3]),
        .pix_tx_delay   (part_pix_tx_delay[3]),
        .psum_valid     (part_psum_valid[3]),
        .psum_data      (part_psum_data[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[3])
    );

    // scan chains are stitched after synthesis
    assign scan_out = '0;

    // partial sums return exactly PART_LATENCY cycles after the pixel, in all four at once.
    // a core reset inside the window clears the partition's pipeline, so the forward check
    // waits until the reset has been released for the whole window.
    for (genvar p = 0; p < 4; p++) begin : latency_check
        assert property (@(posedge clk) disable iff (!core_rst_n)
            part_psum_valid[p] |-> $past(part_pix_valid[p], PART_LATENCY));
        assert property (@(posedge clk) disable iff (!core_rst_n)
            $past(part_pix_valid[p], PART_LATENCY) && $past(core_rst_n, 1) && $past(core_rst_n, 2)
            && $past(core_rst_n, 3) && $past(core_rst_n, 4) && $past(core_rst_n, 5) && $past(core_rst_n, 6)
            && (PART_LATENCY < 7 || $past(core_rst_n, 7)) && (PART_LATENCY < 8 || $past(core_rst_n, 8))
            && (PART_LATENCY < 9 || $past(core_rst_n, 9)) && (PART_LATENCY < 10 || $past(core_rst_n, 10))
            && (PART_LATENCY < 11 || $past(core_rst_n, 11)) && (PART_LATENCY < 12 || $past(core_rst_n, 12))
            |-> part_psum_valid[p]);
    end

    assert property (@(posedge clk) disable iff (!core_rst_n)
        part_psum_valid == 4'h0 || part_psum_valid == 4'hF);

    // chain strobes two cycles apart on each chain, pixels four apart, none during capture
    assert property (@(posedge clk) disable iff (!core_rst_n)
        !(part_dly_shift[0] && part_dly_swap[0]) && !(part_dly_swap[0] && part_dly_load[0]));
    assert property (@(posedge clk) disable iff (!core_rst_n)
        (part_dly_shift[0] || part_dly_swap[0]) |=> !(part_dly_shift[0] || part_dly_swap[0]));
    assert property (@(posedge clk) disable iff (!core_rst_n)
        part_dly_load[0] |=> !part_dly_load[0]);
    assert property (@(posedge clk) disable iff (!core_rst_n)
        part_pix_valid[0] |-> !$past(part_pix_valid[0], 1) && !$past(part_pix_valid[0], 2) && !$past(part_pix_valid[0], 3));

    assert property (@(posedge clk) disable iff (!core_rst_n) part_pix_valid[0] |-> !part_cap_valid[0]);

    for (genvar d = 1; d <= CAP_SETTLE; d++) begin : settle_check
        assert property (@(posedge clk) disable iff (!core_rst_n)
            part_pix_valid[0] |-> !$past(part_cap_valid[0], d));
    end

    // the filter length is odd, 11 to 23
    assert property (@(posedge clk) ENV_TAPS % 2 == 1 && ENV_TAPS >= 11 && ENV_TAPS <= 23);

    // the delay generator never takes the square root from the envelope pass
    assert property (@(posedge clk) disable iff (!core_rst_n) env_busy |-> !delay_sqrt_valid);
    assert property (@(posedge clk) disable iff (!core_rst_n) $past(post_start, 2) |-> env_busy);

endmodule
