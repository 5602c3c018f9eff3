`timescale 1ns / 1ps

module tb_spline;

    localparam int MAX_FRAMES = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = !clk;

    string       folder;
    logic [15:0] frame_total [1];
    logic [15:0] lambda_file [MAX_FRAMES];
    logic [11:0] ring [MAX_FRAMES * 64];
    logic [63:0] factors [MAX_FRAMES * 64];
    logic [15:0] depths [MAX_FRAMES * 64];
    int          frames;
    int          frame;
    int          errors = 0;

    logic        start = 1'b0;
    logic [15:0] lambda;
    logic        load = 1'b0;
    logic [8:0]  load_entry;
    logic        ring_shift;
    logic [8:0]  entry_0;
    logic        active;
    logic        done;
    logic        mem_request;
    logic        mem_write;
    logic [5:0]  mem_address;
    logic [63:0] mem_write_data;
    logic [63:0] mem_write_mask;
    logic        mem_read_valid;
    logic [63:0] read_word;

    ase_column_ring u_ring (
        .clk      (clk),
        .scan_en  (1'b0),
        .shift    (ring_shift || load),
        .entry_in (load ? load_entry : entry_0),
        .entry_0  (entry_0),
        .entry_1  (),
        .entry_2  (),
        .entry_62 (),
        .entry_63 ()
    );

    ase_spline u_spline (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .lambda         (lambda),
        .weight         (entry_0[8]),
        .depth          (entry_0[6:0]),
        .ring_shift     (ring_shift),
        .active         (active),
        .done           (done),
        .mem_request    (mem_request),
        .mem_write      (mem_write),
        .mem_address    (mem_address),
        .mem_write_data (mem_write_data),
        .mem_write_mask (mem_write_mask),
        .mem_read_valid (mem_read_valid),
        .mem_read_data  (read_word)
    );

    // factor memory as the post block presents it: data three cycles after a read,
    // held until the next read
    logic [63:0] memory [64];
    logic [2:0]  read_pipe = '0;
    logic [63:0] read_stage [2];

    always @(posedge clk) begin
        read_pipe     <= {read_pipe[1:0], mem_request && !mem_write};
        read_stage[0] <= memory[mem_address];
        read_stage[1] <= read_stage[0];
        if (read_pipe[1]) begin
            read_word <= read_stage[1];
        end
        if (mem_request && mem_write) begin
            memory[mem_address] <= (memory[mem_address] & ~mem_write_mask) | (mem_write_data & mem_write_mask);
        end
    end

    assign mem_read_valid = read_pipe[2];

    // every factor word in row order, then every depth from row 63 down
    int factor_index;
    int depth_index;

    always @(posedge clk) begin
        if (mem_request && mem_write && mem_write_mask == '1) begin
            if (mem_write_data != factors[frame * 64 + factor_index] || int'(mem_address) != factor_index) begin
                if (errors < 10) begin
                    $display("FAIL frame %0d factor word %0d: %h, expected %h", frame, mem_address, mem_write_data,
                             factors[frame * 64 + factor_index]);
                end
                errors <= errors + 1;
            end
            factor_index <= factor_index + 1;
        end
        if (mem_request && mem_write && mem_write_mask != '1) begin
            if (mem_write_data[15:0] != depths[frame * 64 + 63 - depth_index] || int'(mem_address) != 63 - depth_index) begin
                if (errors < 10) begin
                    $display("FAIL frame %0d depth %0d: %h, expected %h", frame, mem_address, mem_write_data[15:0],
                             depths[frame * 64 + 63 - depth_index]);
                end
                errors <= errors + 1;
            end
            depth_index <= depth_index + 1;
        end
    end

    int cycles;
    int longest = 0;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case given");
        end
        $readmemh({folder, "/frames.hex"}, frame_total);
        $readmemh({folder, "/lambda.hex"}, lambda_file);
        $readmemh({folder, "/ring.hex"}, ring);
        $readmemh({folder, "/factors.hex"}, factors);
        $readmemh({folder, "/depths.hex"}, depths);
        frames = int'(frame_total[0]);
        if ($test$plusargs("corrupt")) begin
            depths[64 * (frames - 1) + 7] = depths[64 * (frames - 1) + 7] ^ 16'h0001;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (frame = 0; frame < frames; frame++) begin
            for (int x = 0; x < 64; x++) begin
                load       = 1'b1;
                load_entry = ring[frame * 64 + x][8:0];
                @(negedge clk);
            end
            load         = 1'b0;
            lambda       = lambda_file[frame];
            factor_index = 0;
            depth_index  = 0;
            start        = 1'b1;
            @(negedge clk);
            start  = 1'b0;
            cycles = 1;
            while (!done) begin
                @(negedge clk);
                cycles++;
            end
            longest = cycles > longest ? cycles : longest;
            @(negedge clk);
            if (factor_index != 64 || depth_index != 64 || entry_0 != ring[frame * 64][8:0]) begin
                $display("FAIL frame %0d: %0d factor words, %0d depths, ring at %h", frame, factor_index, depth_index, entry_0);
                errors++;
            end
        end

        if (errors == 0) begin
            $display("PASS %s: %0d solved frames, longest solve %0d cycles", folder, frames, longest);
            $finish;
        end else begin
            $fatal(1, "FAIL %s: %0d errors", folder, errors);
        end
    end

endmodule
