`timescale 1ns / 1ps

module reg_port_race_copy (
    input  logic        clk,
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        core_rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic        access_done
);

    logic        port_rst_n;
    logic        core_alive;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;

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

    ase_regs #(
        .ENV_TAPS (15)
    ) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (1'b0),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .capturing        (1'b0),
        .imaging          (1'b0),
        .frame_waiting    (1'b0),
        .image_in_use     (1'b0),
        .env_busy         (1'b0),
        .solve_busy       (1'b0),
        .streaming        (1'b0),
        .skipped_last     (1'b0),
        .accepted_last    (7'd0),
        .frames_streamed  (16'd0),
        .beat_dropped     (1'b0),
        .beat_first       (1'b0),
        .beat_spacing     (1'b0),
        .run              (),
        .copy             (1'b0),
        .frame_tx_count   (),
        .frame_pitch      (),
        .frame_row_base   (),
        .frame_row_step   (),
        .frame_gate_start (),
        .frame_tx_element (),
        .threshold        (),
        .env_shift        (),
        .coef_i           (),
        .coef_q           (),
        .med_tol          (),
        .lambda           (),
        .image_read       (),
        .image_pair       (),
        .image_done       (1'b0),
        .image_data       (32'h0),
        .surf_read        (),
        .surf_index       (),
        .surf_done        (1'b0),
        .surf_data        (32'h0),
        .surf_refused     (1'b0)
    );

endmodule

module reg_port_race_tb;

    localparam logic [7:0]  ID          = 8'h00;
    localparam logic [7:0]  PITCH       = 8'h04;
    localparam logic [31:0] ID_VALUE    = 32'h0A5E_0001;
    localparam logic [31:0] PITCH_VALUE = 32'h0000_0ABC;
    localparam logic [1:0]  PORT_IDLE   = 2'd0;
    localparam logic [1:0]  PORT_WAIT   = 2'd1;
    localparam int          BOUND       = 50;

    // the core reset reaches u_before SKEW before the raced edge and u_after SKEW after it, and
    // a reset that falls less than SETUP before an edge counts as arriving in that edge's window
    localparam real SKEW  = 0.01;
    localparam real SETUP = 1.0;

    // clocks restart with every run, so that every run of a case sees the same phases

    bit   clocks_on = 1'b0;
    real  core_phase = 0.7;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        forever begin
            wait (clocks_on);
            #(core_phase);
            while (clocks_on) begin
                clk = 1'b1;
                #4.1665;
                clk = 1'b0;
                #4.1665;
            end
        end
    end

    initial begin
        forever begin
            wait (clocks_on);
            while (clocks_on) begin
                #20.0;
                reg_clk = 1'b1;
                #20.0;
                reg_clk = 1'b0;
            end
        end
    end

    // two copies under the same stimulus, the run going on in u_before after the raced edge

    logic        rst_n_before = 1'b0;
    logic        rst_n_after = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        core_rst_n;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic        access_done;

    reg_port_race_copy u_before (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (rst_n_before),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .core_rst_n     (core_rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_done    (access_done)
    );

    reg_port_race_copy u_after (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (rst_n_after),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (),
        .reg_rdata      (),
        .core_rst_n     (),
        .access_valid   (),
        .access_write   (),
        .access_address (),
        .access_done    ()
    );

    // sampling registers found in the port's netlist by run.sh
    `include "core_alive_readers.svh"

    // results

    int    runs = 0;
    int    failing = 0;
    int    errors = 0;
    string problems;

    function automatic void problem(input string text);
        if (problems == "")
            problems = text;
        else
            problems = {problems, "; ", text};
    endfunction

    function automatic void bench_error(input string text);
        errors++;
        $display("bench error at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic string port_state_text();
        return $sformatf("port_state %0d, request %b, reg_ack %b, ack_seen %b, core_alive %b, reg_req %b",
            u_before.dut.port_state, u_before.dut.request, reg_ack, u_before.dut.ack_seen,
            u_before.dut.core_alive, reg_req);
    endfunction

    // edges and performances of the raced access

    int          edges = 0;
    int          quiet_edges = 0;
    real         reg_edge_time = 0.0;
    real         clk_edge_time = 0.0;
    real         reset_fall = 0.0;
    bit          watching = 1'b0;
    bit          raced_write;
    int          performed_before;
    int          performed_after;
    int          stray;
    real         last_performance;

    always @(posedge reg_clk) begin
        edges++;
        reg_edge_time = $realtime;
        if (rst_n_before)
            quiet_edges++;
        else
            quiet_edges = 0;
    end

    always @(posedge clk) begin
        clk_edge_time = $realtime;
        if (watching && access_valid && access_done) begin
            if (access_address !== PITCH || access_write !== raced_write) begin
                stray++;
            end else if ($realtime > reset_fall) begin
                performed_after++;
                last_performance = $realtime;
            end else begin
                performed_before++;
            end
        end
    end

    // a core reset that falls inside an edge's window does not count against a reg_ack rise there
    logic reg_ack_before = 1'b0;

    always @(posedge reg_clk) begin
        bit in_reset;
        in_reset = !rst_n_before && $realtime - reset_fall > SETUP;
        #0.1;
        if (reg_ack && !reg_ack_before && !reg_req)
            problem($sformatf("reg_ack rose without a request at %0.1f ns", $realtime - 0.1));
        if (reg_ack && !reg_ack_before && in_reset)
            problem($sformatf("reg_ack rose while the core was in reset at %0.1f ns", $realtime - 0.1));
        reg_ack_before = reg_ack;
    end

    // masters

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
        int waited;
        completed = 1'b0;
        read_data = 'x;
        @(negedge reg_clk);
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited = 0;
        while (!reg_ack) begin
            @(posedge reg_clk);
            #0.2;
            if (++waited > BOUND) begin
                reg_req = 1'b0;
                return;
            end
        end
        read_data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        while (reg_ack) begin
            @(posedge reg_clk);
            #0.2;
            if (++waited > BOUND)
                return;
        end
        completed = 1'b1;
    endtask

    real         ack_time;
    logic [31:0] raced_data;
    bit          raced_done;

    task automatic raced_access(input bit write);
        ack_time   = -1.0;
        raced_data = 'x;
        raced_done = 1'b0;
        reg_we     = write;
        reg_addr   = PITCH;
        reg_wdata  = write ? PITCH_VALUE : 32'h0;
        reg_req    = 1'b1;
        while (1) begin
            @(posedge reg_clk);
            #0.2;
            if (reg_ack)
                break;
            if (quiet_edges > BOUND) begin
                problem($sformatf("no reg_ack %0d reg_clk cycles after the reset (%s)", BOUND, port_state_text()));
                reg_req = 1'b0;
                return;
            end
        end
        ack_time = $realtime - 0.2;
        raced_data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        while (reg_ack || u_before.dut.port_state != PORT_IDLE) begin
            @(posedge reg_clk);
            #0.2;
            if (quiet_edges > BOUND) begin
                problem($sformatf("not back to idle %0d reg_clk cycles after the reset (%s)", BOUND,
                    port_state_text()));
                return;
            end
        end
        raced_done = 1'b1;
    endtask

    // the critical edge follows a cycle in PORT_WAIT with the acknowledge seen

    int critical;

    task automatic find_critical();
        critical = 0;
        while (critical == 0 && edges < BOUND) begin
            @(negedge reg_clk);
            if (u_before.dut.port_state == PORT_WAIT && u_before.dut.ack_seen)
                critical = edges + 1;
        end
    endtask

    int apart;

    // core reset in the window of the edge at edge_time. each register that samples the falling
    // reset then takes the value of u_after or keeps its own, as the bits of choice say
    task automatic core_reset_at(input real edge_time, input int cycles, input int choice, input bit at_critical);
        #(edge_time - SKEW - $realtime);
        rst_n_before = 1'b0;
        reset_fall = $realtime;
        #(2.0 * SKEW);
        rst_n_after = 1'b0;
        #0.03;

        if (reg_edge_time < edge_time - 0.001 || reg_edge_time > edge_time + 0.001)
            bench_error($sformatf("reg_clk edge expected at %0.3f ns, last seen at %0.3f ns", edge_time, reg_edge_time));
        if (clk_edge_time >= edge_time - SKEW - 0.001)
            bench_error($sformatf("clk edge at %0.3f ns between the two resets", clk_edge_time));
        apart = readers_apart();
        if (at_critical && apart == 0)
            bench_error("no sampling register differs between the copies at the critical edge");

        take_readers(choice);
        if (readers_missed(choice) != 0)
            bench_error("a copied register did not take the value");

        repeat (cycles)
            @(posedge clk);
        @(negedge clk);
        rst_n_before = 1'b1;
        rst_n_after  = 1'b1;
    endtask

    function automatic string taken_names(input int choice);
        string names;
        names = "";
        for (int i = 0; i < READERS; i++) begin
            if (choice[i])
                names = names == "" ? reader_name(i) : {names, " ", reader_name(i)};
        end
        return names == "" ? "none" : names;
    endfunction

    // one run of a case
    task automatic run_case(input bit write, input bit probe, input int offset, input int cycles, input int choice);
        logic [31:0] data;
        logic [31:0] expected;
        bit          completed;
        bit          acked_before;
        real         start_time;
        real         edge_time;

        problems = "";
        rst_n_before = 1'b0;
        rst_n_after  = 1'b0;
        reg_rst_n    = 1'b0;
        reg_req      = 1'b0;
        reset_fall   = $realtime;
        clocks_on    = 1'b1;
        repeat (4)
            @(negedge reg_clk);
        rst_n_before = 1'b1;
        rst_n_after  = 1'b1;
        reg_rst_n    = 1'b1;
        repeat (10)
            @(negedge reg_clk);

        // reg_rdata is left holding ID so that a read that keeps old data is caught
        if (!write) begin
            access(1'b1, PITCH, PITCH_VALUE, data, completed);
            if (!completed)
                bench_error("PITCH write before the run did not complete");
        end
        access(1'b0, ID, 32'h0, data, completed);
        if (!completed || data !== ID_VALUE)
            bench_error("ID read before the run failed");

        // raced access
        @(negedge reg_clk);
        start_time       = $realtime;
        edges            = 0;
        quiet_edges      = 0;
        raced_write      = write;
        performed_before = 0;
        performed_after  = 0;
        stray            = 0;
        last_performance = 0.0;
        reset_fall       = 1.0e9;
        watching         = 1'b1;
        edge_time        = start_time + 20.0 + 40.0 * (critical + offset - 1);
        fork
            raced_access(write);
            if (probe)
                find_critical();
            else
                core_reset_at(edge_time, cycles, choice, offset == 0);
        join
        repeat (20)
            @(negedge reg_clk);
        watching = 1'b0;

        // an access acknowledged at or before the raced edge was performed before the reset,
        // which then returns PITCH to 0. one acknowledged later must be performed once after
        // the reset, on the reset values, and before its reg_ack
        acked_before = !probe && ack_time >= 0.0 && ack_time < edge_time + 0.001;
        if (stray != 0)
            problem($sformatf("%0d accesses of another address or direction", stray));
        if (performed_before > 1 || (acked_before && performed_before == 0))
            problem($sformatf("performed %0d times before the reset", performed_before));
        if (acked_before && performed_after != 0)
            problem($sformatf("acknowledged at %0.1f ns and performed again %0d times after the reset",
                ack_time, performed_after));
        if (!acked_before && !probe && performed_after != 1)
            problem($sformatf("performed %0d times after the reset", performed_after));
        if (!acked_before && !probe && performed_after == 1 && ack_time >= 0.0 && last_performance > ack_time)
            problem($sformatf("performed at %0.1f ns, after its reg_ack at %0.1f ns", last_performance, ack_time));
        if (probe && (performed_before != 1 || !raced_done))
            problem($sformatf("performed %0d times without a reset", performed_before));

        if (!write && ack_time >= 0.0) begin
            expected = probe || acked_before ? PITCH_VALUE : 32'h0;
            if (raced_data !== expected)
                problem($sformatf("read 0x%08h, expected 0x%08h", raced_data, expected));
        end

        if (raced_done) begin
            access(1'b0, PITCH, 32'h0, data, completed);
            expected = probe || (write && !acked_before) ? PITCH_VALUE : 32'h0;
            if (!completed)
                problem("the next access did not complete");
            else if (data !== expected)
                problem($sformatf("PITCH holds 0x%08h after the run, expected 0x%08h", data, expected));
        end

        clocks_on = 1'b0;
        #100.0;
    endtask

    initial begin
        real   phases [6];
        int    resets [2];
        string names;
        string spread;
        string kind_name;

        phases = '{0.7, 2.1, 3.5, 5.0, 6.3, 7.7};
        resets = '{3, 40};
        names = taken_names((1 << READERS) - 1);
        for (int kind = 0; kind < 2; kind++) begin
            kind_name = kind == 0 ? "write" : "read";
            foreach (phases[p]) begin
                core_phase = phases[p];
                critical = 0;
                run_case(kind == 0, 1'b1, 0, 0, 0);
                if (critical == 0 || problems != "") begin
                    bench_error($sformatf("%s without a reset: critical edge %0d, %s", kind_name,
                        critical, problems));
                    continue;
                end
                if (critical < 3) begin
                    bench_error($sformatf("critical edge %0d is too early for the earlier edges", critical));
                    continue;
                end
                spread = "";
                for (int offset = -2; offset <= 2; offset++) begin
                    foreach (resets[r]) begin
                        for (int choice = 0; choice < (1 << READERS); choice++) begin
                            run_case(kind == 0, 1'b0, offset, resets[r], choice);
                            runs++;
                            if (problems != "") begin
                                failing++;
                                $display("FAIL %s, edge %s%0d, reset %0d clk cycles, clk phase %0.1f ns, old value in %s: %s",
                                    kind_name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                    resets[r], core_phase, taken_names(choice), problems);
                            end
                        end
                        if (r == 0)
                            spread = {spread, $sformatf(" %0d", apart)};
                    end
                end
                $display("%s, clk phase %0.1f ns: critical edge %0d, registers apart at edges -2 to +2:%s",
                    kind_name, core_phase, critical, spread);
            end
        end

        $display("reg_port_race: %0d sampling registers (%s), %0d runs, %0d failing, %0d bench errors", READERS,
            names, runs, failing, errors);
        if (failing == 0 && errors == 0 && runs > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #200ms;
        bench_error("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
