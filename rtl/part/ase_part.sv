module ase_part (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cap_valid,
    input  logic        cap_first,
    input  logic [63:0] cap_data,
    input  logic        dly_shift,
    input  logic        dly_swap,
    input  logic        dly_load,
    input  logic [15:0] dly_in,
    input  logic [15:0] dly_shadow_in,
    output logic [15:0] dly_out,
    output logic [15:0] dly_shadow_out,
    input  logic        pix_valid,
    input  logic [17:0] pix_tx_delay,
    output logic        psum_valid,
    output logic [11:0] psum_data,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic              first_valid;
    logic              second_valid;
    logic [9:0]        capture_sample;
    logic [63:0]       capture_data;
    logic              shift;
    logic              swap;
    logic              load;
    logic [17:0]       tx_delay;
    logic [9:1]        pixel_stage;
    logic [15:0]       chain [3];
    logic [15:0]       shadow [3];
    logic signed [9:0] partial_sum [4];

    ase_part_capture u_capture (
        .clk          (clk),
        .rst_n        (rst_n),
        .cap_valid    (cap_valid),
        .cap_first    (cap_first),
        .cap_data     (cap_data),
        .first_valid  (first_valid),
        .second_valid (second_valid),
        .sample       (capture_sample),
        .data         (capture_data)
    );

    ase_part_issue u_issue (
        .clk          (clk),
        .rst_n        (rst_n),
        .dly_shift    (dly_shift),
        .dly_swap     (dly_swap),
        .dly_load     (dly_load),
        .pix_valid    (pix_valid),
        .pix_tx_delay (pix_tx_delay),
        .shift        (shift),
        .swap         (swap),
        .load         (load),
        .tx_delay     (tx_delay),
        .pixel_stage  (pixel_stage)
    );

    // north edge: banks 0 and 1 take the first half beat (channels 0 to 7)
    ase_part_slice u_slice0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .shift          (shift),
        .swap           (swap),
        .load           (load),
        .chain_in       (dly_in),
        .shadow_in      (dly_shadow_in),
        .chain_out      (chain[0]),
        .shadow_out     (shadow[0]),
        .tx_delay       (tx_delay),
        .pixel_stage    (pixel_stage[8:1]),
        .capture_valid  (first_valid),
        .capture_sample (capture_sample),
        .capture_data   (capture_data[31:0]),
        .partial_sum    (partial_sum[0])
    );

    ase_part_slice u_slice1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .shift          (shift),
        .swap           (swap),
        .load           (load),
        .chain_in       (chain[0]),
        .shadow_in      (shadow[0]),
        .chain_out      (chain[1]),
        .shadow_out     (shadow[1]),
        .tx_delay       (tx_delay),
        .pixel_stage    (pixel_stage[8:1]),
        .capture_valid  (first_valid),
        .capture_sample (capture_sample),
        .capture_data   (capture_data[63:32]),
        .partial_sum    (partial_sum[1])
    );

    // south edge: banks 2 and 3 take the second half beat (channels 8 to 15)
    ase_part_slice u_slice2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .shift          (shift),
        .swap           (swap),
        .load           (load),
        .chain_in       (chain[1]),
        .shadow_in      (shadow[1]),
        .chain_out      (chain[2]),
        .shadow_out     (shadow[2]),
        .tx_delay       (tx_delay),
        .pixel_stage    (pixel_stage[8:1]),
        .capture_valid  (second_valid),
        .capture_sample (capture_sample),
        .capture_data   (capture_data[31:0]),
        .partial_sum    (partial_sum[2])
    );

    ase_part_slice u_slice3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .shift          (shift),
        .swap           (swap),
        .load           (load),
        .chain_in       (chain[2]),
        .shadow_in      (shadow[2]),
        .chain_out      (dly_out),
        .shadow_out     (dly_shadow_out),
        .tx_delay       (tx_delay),
        .pixel_stage    (pixel_stage[8:1]),
        .capture_valid  (second_valid),
        .capture_sample (capture_sample),
        .capture_data   (capture_data[63:32]),
        .partial_sum    (partial_sum[3])
    );

    ase_part_sum u_sum (
        .clk        (clk),
        .rst_n      (rst_n),
        .sum_valid  (pixel_stage[9]),
        .slice0_sum (partial_sum[0]),
        .slice1_sum (partial_sum[1]),
        .slice2_sum (partial_sum[2]),
        .slice3_sum (partial_sum[3]),
        .psum_valid (psum_valid),
        .psum_data  (psum_data)
    );

    // chains are stitched by the flow
    assign scan_out = '0;

endmodule
