`timescale 1ns / 1ps

module tb_normals;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = !clk;

    string       folder;
    logic [15:0] depth [64];
    logic [11:0] ring [64];
    logic [7:0]  frame_file [1];
    logic [63:0] solved [64];
    logic [63:0] skipped [64];
    int          errors = 0;

    logic        start = 1'b0;
    logic        skip = 1'b0;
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

    ase_normals u_normals (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .skipped        (skip),
        .frame          (frame_file[0][6:0]),
        .entry_0        (entry_0),
        .ring_shift     (ring_shift),
        .active         (active),
        .done           (done),
        .mem_request    (mem_request),
        .mem_write      (mem_write),
        .mem_address    (mem_address),
        .mem_write_data (mem_write_data),
        .mem_write_mask (mem_write_mask),
        .mem_read_valid (mem_read_valid),
        .mem_read_depth (read_word[15:0])
    );

    // factor memory as the post block presents it: data three cycles after a read
    logic [63:0] memory [64];
    logic [2:0]  read_pipe = '0;
    logic [63:0] read_stage [2];

    always @(posedge clk) begin
        read_pipe     <= {read_pipe[1:0], mem_request && !mem_write};
        read_stage[0] <= memory[mem_address];
        read_stage[1] <= read_stage[0];
        read_word     <= read_stage[1];
        if (mem_request && mem_write) begin
            memory[mem_address] <= (memory[mem_address] & ~mem_write_mask) | (mem_write_data & mem_write_mask);
        end
    end

    assign mem_read_valid = read_pipe[2];

    task automatic run(input bit skipped_frame, input string name);
        for (int x = 0; x < 64; x++) begin
            memory[x] = {48'h5A5A_5A5A_5A5A, depth[x]};
        end
        @(negedge clk);
        skip  = skipped_frame;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        wait (done);
        @(negedge clk);
        for (int x = 0; x < 64; x++) begin
            logic [63:0] expected;
            expected = skipped_frame ? skipped[x] : solved[x];
            if (memory[x] != expected) begin
                if (errors < 10) begin
                    $display("FAIL %s point %0d: %h, expected %h", name, x, memory[x], expected);
                end
                errors++;
            end
        end
    endtask

    int cycles;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case given");
        end
        $readmemh({folder, "/depth.hex"}, depth);
        $readmemh({folder, "/ring.hex"}, ring);
        $readmemh({folder, "/frame.hex"}, frame_file);
        $readmemh({folder, "/solved.hex"}, solved);
        $readmemh({folder, "/skipped.hex"}, skipped);
        if ($test$plusargs("corrupt")) begin
            solved[9][17] = !solved[9][17];
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int x = 0; x < 64; x++) begin
            load       = 1'b1;
            load_entry = ring[x][8:0];
            @(negedge clk);
        end
        load = 1'b0;

        cycles = 0;
        fork
            run(1'b0, "solved");
            while (!done) begin
                @(negedge clk);
                cycles++;
            end
        join
        run(1'b1, "skipped");
        run(1'b0, "solved again");

        if (errors == 0) begin
            $display("PASS %s normals in %0d cycles", folder, cycles);
            $finish;
        end else begin
            $fatal(1, "FAIL %s: %0d errors", folder, errors);
        end
    end

endmodule
