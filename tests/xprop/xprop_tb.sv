`timescale 1ns / 1ps

module xprop_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b0;
    logic smp_valid = 1'b0;
    logic smp_first = 1'b0;
    logic [511:0] smp_data = '0;
    wire smp_ready;
    wire srf_valid;
    wire srf_last;
    wire [63:0] srf_data;
    logic srf_ready = 1'b1;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [4:0] scan_in = '0;
    wire [4:0] scan_out;

    ase_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(smp_valid),
        .smp_first(smp_first),
        .smp_data(smp_data),
        .smp_ready(smp_ready),
        .srf_valid(srf_valid),
        .srf_last(srf_last),
        .srf_data(srf_data),
        .srf_ready(srf_ready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #4.1665 clk = ~clk;

    initial begin
        #1.3;
        forever #20.0 reg_clk = ~reg_clk;
    end

    int failures = 0;
    bit checking = 1'b0;
    int checks = 0;

    task automatic check(input string where);
        if ((^{smp_ready, srf_valid, srf_last, reg_ack, scan_out}) === 1'bx) begin
            failures++;
            if (failures <= 10)
                $display("XPROP FAIL at %0.3f ns (%s): smp_ready %b srf_valid %b srf_last %b reg_ack %b scan_out %b",
                    $realtime, where, smp_ready, srf_valid, srf_last, reg_ack, scan_out);
        end
        checks++;
    endtask

    always @(negedge clk)
        if (checking)
            check("clk");

    always @(negedge reg_clk)
        if (checking)
            check("reg_clk");

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
        int count;
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        count = 0;
        while (reg_ack !== 1'b1 && count < 100) begin
            @(negedge reg_clk);
            count++;
        end
        if (reg_ack !== 1'b1) begin
            failures++;
            $display("XPROP FAIL no reg_ack for the access to 0x%02h", address);
        end
        if (!write && (^reg_rdata) === 1'bx) begin
            failures++;
            $display("XPROP FAIL read of 0x%02h returns %h", address, reg_rdata);
        end
        reg_req = 1'b0;
        count = 0;
        while (reg_ack !== 1'b0 && count < 100) begin
            @(negedge reg_clk);
            count++;
        end
    endtask

    initial begin
        int waited;

        // both resets act before anything is judged
        repeat (4)
            @(negedge reg_clk);
        checking = 1'b1;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // a bad input for the check itself: the request left unknown
        if ($test$plusargs("bad_input"))
            reg_req = 1'bx;

        repeat (50)
            @(negedge clk);
        reg_access(1'b0, 8'h00, '0);
        reg_access(1'b0, 8'h02, '0);
        reg_access(1'b1, 8'h01, 32'h1);
        waited = 0;
        while (smp_ready !== 1'b1 && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        if (smp_ready !== 1'b1) begin
            failures++;
            $display("XPROP FAIL smp_ready did not rise with CTRL.RUN");
        end

        // the first beats of a transmit
        for (int beat = 0; beat < 64; beat++) begin
            smp_valid = 1'b1;
            smp_first = beat == 0;
            for (int channel = 0; channel < 64; channel++)
                smp_data[8*channel +: 8] = 8'(beat * 3 + channel);
            @(negedge clk);
            smp_valid = 1'b0;
            smp_first = 1'b0;
            srf_ready = ~srf_ready;
            @(negedge clk);
        end
        reg_access(1'b0, 8'h02, '0);
        reg_access(1'b0, 8'h03, '0);
        repeat (200)
            @(negedge clk);

        // resets again, each alone
        rst_n = 1'b0;
        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b0;
        repeat (3)
            @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (100)
            @(negedge clk);

        if (failures == 0 && checks > 0)
            $display("XPROP PASS after %0d checks", checks);
        else
            $display("XPROP FAIL %0d unknown samples in %0d checks", failures, checks);
        $finish;
    end

endmodule
