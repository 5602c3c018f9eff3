`timescale 1ns / 1ps

module reg_port_short_reset_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real REG_PERIOD = 40.0;
    localparam int  PHASES = 24;
    localparam int  TIMEOUT = 200;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = 8'h0E;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        core_rst_n;
    logic        port_rst_n;
    logic        core_alive;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

    ase_reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_n), .test_mode(1'b0), .sync_rst_n(core_rst_n));
    ase_reset_sync u_port_reset (.clk(reg_clk), .async_rst_n(reg_rst_n), .test_mode(1'b0), .sync_rst_n(port_rst_n));
    ase_reset_sync u_core_alive (.clk(reg_clk), .async_rst_n(rst_n), .test_mode(1'b0), .sync_rst_n(core_alive));

    ase_reg_port dut (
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

    // core: each access it takes advances the readback address, as an RB_DATA read does
    int          latency = 1;
    int          wait_count;
    logic        busy;
    logic [15:0] readback_address;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy             <= 1'b0;
            wait_count       <= 0;
            readback_address <= '0;
        end else if (!busy && access_valid) begin
            busy             <= 1'b1;
            wait_count       <= latency;
            readback_address <= readback_address + 16'd2;
        end else if (busy) begin
            if (wait_count == 0) begin
                busy <= 1'b0;
            end else begin
                wait_count <= wait_count - 1;
            end
        end
    end

    assign access_done  = busy && wait_count == 0;
    assign access_rdata = {16'h0, readback_address};

    int trials;
    int errors;

    task automatic trial(input int phase, input int reset_cycles, input int request_edge);
        int  cycles;
        bit  acknowledged;

        // the assertion falls at a phase of the reg_clk cycle after edge R0
        @(posedge reg_clk);
        fork
            begin
                #(phase * REG_PERIOD / PHASES + 0.1);
                rst_n = 1'b0;
                #(reset_cycles * CLK_PERIOD);
                rst_n = 1'b1;
            end
            begin
                repeat (request_edge) @(posedge reg_clk);
                #1;
                reg_req = 1'b1;
                acknowledged = 1'b0;
                for (cycles = 0; cycles < TIMEOUT && !acknowledged; cycles++) begin
                    @(posedge reg_clk);
                    #1;
                    acknowledged = reg_ack;
                end
                reg_req = 1'b0;
            end
        join

        repeat (20) @(posedge reg_clk);
        trials++;
        if (!acknowledged) begin
            errors++;
            $display("phase %0d, reset of %0d clk cycles, reg_req after R%0d: no reg_ack in %0d reg_clk cycles",
                     phase, reset_cycles, request_edge, TIMEOUT);
        end else if (readback_address != 16'd2) begin
            errors++;
            $display("phase %0d, reset of %0d clk cycles, reg_req after R%0d: read performed %0d times",
                     phase, reset_cycles, request_edge, readback_address / 2);
        end
    endtask

    initial begin
        trials = 0;
        errors = 0;

        #100;
        reg_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (20) @(posedge reg_clk);

        for (int request_edge = 1; request_edge <= 3; request_edge++) begin
            for (int reset_cycles = 3; reset_cycles <= 6; reset_cycles++) begin
                for (int phase = 0; phase < PHASES; phase++) begin
                    latency = phase % 3;
                    trial(phase, reset_cycles, request_edge);
                end
            end
        end

        $display("reg_port_short_reset: %0d trials, %0d errors", trials, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
