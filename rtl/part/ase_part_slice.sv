module ase_part_slice (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              shift,
    input  logic              swap,
    input  logic              load,
    input  logic [15:0]       chain_in,
    input  logic [15:0]       shadow_in,
    output logic [15:0]       chain_out,
    output logic [15:0]       shadow_out,
    input  logic [17:0]       tx_delay,
    input  logic [8:1]        pixel_stage,
    input  logic              capture_valid,
    input  logic [9:0]        capture_sample,
    input  logic [31:0]       capture_data,
    output logic signed [9:0] partial_sum
);

    logic        chain_clk;
    logic        shadow_clk;
    logic        offset_clk;
    logic        read_clk;
    logic [15:0] chain [4];
    logic [15:0] shadow [4];
    logic [9:0]  sample_index [4];
    logic [3:0]  sample_valid;
    logic [3:0]  phase;
    logic [1:0]  read_lane;
    logic        read_request;
    logic [8:0]  read_address;
    logic [2:0]  read_byte;
    logic        write_busy;
    logic [8:0]  write_address;
    logic [15:0] write_data;
    logic [3:0]  write_mask;
    logic        bank_enable;
    logic        bank_write;
    logic        bank_read;
    logic [8:0]  bank_address;
    logic        write_clk;
    logic [15:0] bank_data;
    logic [3:0]  bank_mask;
    logic [63:0] bank_read_data;
    logic        use_address;
    logic        use_macro;
    logic        use_read;
    logic [2:0]  byte_address;
    logic [2:0]  byte_macro;
    logic [2:0]  byte_read;
    logic [63:0] read_word;
    logic [7:0]  sample;

    // lane clocks
    ase_clock_gate u_gate_chain (
        .clk         (clk),
        .enable      (shift || swap),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    ase_clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    ase_clock_gate u_gate_offset (
        .clk         (clk),
        .enable      (pixel_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    ase_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (|pixel_stage[8:2]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // lanes
    ase_part_lane u_lane0 (
        .chain_clk    (chain_clk),
        .shadow_clk   (shadow_clk),
        .offset_clk   (offset_clk),
        .swap         (swap),
        .chain_in     (chain_in),
        .shadow_in    (shadow_in),
        .tx_delay     (tx_delay),
        .chain        (chain[0]),
        .shadow       (shadow[0]),
        .sample_index (sample_index[0]),
        .sample_valid (sample_valid[0])
    );

    ase_part_lane u_lane1 (
        .chain_clk    (chain_clk),
        .shadow_clk   (shadow_clk),
        .offset_clk   (offset_clk),
        .swap         (swap),
        .chain_in     (chain[0]),
        .shadow_in    (shadow[0]),
        .tx_delay     (tx_delay),
        .chain        (chain[1]),
        .shadow       (shadow[1]),
        .sample_index (sample_index[1]),
        .sample_valid (sample_valid[1])
    );

    ase_part_lane u_lane2 (
        .chain_clk    (chain_clk),
        .shadow_clk   (shadow_clk),
        .offset_clk   (offset_clk),
        .swap         (swap),
        .chain_in     (chain[1]),
        .shadow_in    (shadow[1]),
        .tx_delay     (tx_delay),
        .chain        (chain[2]),
        .shadow       (shadow[2]),
        .sample_index (sample_index[2]),
        .sample_valid (sample_valid[2])
    );

    ase_part_lane u_lane3 (
        .chain_clk    (chain_clk),
        .shadow_clk   (shadow_clk),
        .offset_clk   (offset_clk),
        .swap         (swap),
        .chain_in     (chain[2]),
        .shadow_in    (shadow[2]),
        .tx_delay     (tx_delay),
        .chain        (chain[3]),
        .shadow       (shadow[3]),
        .sample_index (sample_index[3]),
        .sample_valid (sample_valid[3])
    );

    assign chain_out  = chain[3];
    assign shadow_out = shadow[3];

    // capture writes
    ase_part_packer u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .capture_valid  (capture_valid),
        .capture_sample (capture_sample),
        .capture_data   (capture_data),
        .write_busy     (write_busy),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_mask     (write_mask)
    );

    // lane 0 to 3 of a pixel take the bank in stages 2 to 5
    assign phase = pixel_stage[5:2];

    assign read_lane    = {phase[3] || phase[2], phase[3] || phase[1]};
    assign read_request = (|phase) && sample_valid[read_lane];
    assign read_address = {read_lane, sample_index[read_lane][9:3]};
    assign read_byte    = sample_index[read_lane][2:0];

    // macro pin registers, no logic may follow them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 1'b0;
            bank_write  <= 1'b0;
            bank_read   <= 1'b0;
        end else begin
            bank_enable <= write_busy || read_request;
            bank_write  <= write_busy;
            bank_read   <= read_request;
        end
    end

    always_ff @(posedge clk) begin
        bank_address <= write_busy ? write_address : read_address;
    end

    // synthesis merges replicated pin registers, so data and mask fan out to 4 and 16 pins
    ase_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_busy),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        bank_data <= write_data;
        bank_mask <= write_mask;
    end

    ase_sram_512x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .read       (bank_read),
        .address    (bank_address),
        .write_data ({4{bank_data}}),
        .write_mask ({{16{bank_mask[3]}}, {16{bank_mask[2]}}, {16{bank_mask[1]}}, {16{bank_mask[0]}}}),
        .read_data  (bank_read_data)
    );

    // byte select follows the read
    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            use_address <= 1'b0;
            use_macro   <= 1'b0;
            use_read    <= 1'b0;
        end else begin
            use_address <= read_request;
            use_macro   <= use_address;
            use_read    <= use_macro;
        end
    end

    always_ff @(posedge read_clk) begin
        byte_address <= read_byte;
        byte_macro   <= byte_address;
        byte_read    <= byte_macro;
    end

    // read data goes straight into its register, the access leaves about 1 ns
    always_ff @(posedge read_clk) begin
        read_word <= bank_read_data;
    end

    assign sample = use_read ? read_word[8*byte_read +: 8] : 8'd0;

    // lane 0 of a pixel reaches this stage in stage 5
    always_ff @(posedge read_clk) begin
        partial_sum <= (pixel_stage[5] ? 10'sd0 : partial_sum) + 10'(signed'(sample));
    end

endmodule
