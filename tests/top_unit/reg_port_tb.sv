`timescale 1ns / 1ps

module reg_port_tb;

    localparam logic [7:0] ID       = 8'h00;
    localparam logic [7:0] CTRL     = 8'h01;
    localparam logic [7:0] ERROR    = 8'h03;
    localparam logic [7:0] PITCH    = 8'h04;
    localparam logic [7:0] TX_ELEM  = 8'h08;
    localparam logic [7:0] LAMBDA   = 8'h0C;
    localparam logic [7:0] RB_ADDR  = 8'h0D;
    localparam logic [7:0] RB_DATA  = 8'h0E;
    localparam logic [7:0] ENV_TAPS = 8'h0F;

    // clocks and resets

    real         clk_half = 4.1665;
    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;

    initial begin
        #0.7;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #3.1;
        forever #20.0 reg_clk = ~reg_clk;
    end

    // design: the top's reset synchronizers, the crossing and the register file

    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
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

    logic        image_in_use = 1'b0;
    logic        image_read;
    logic [11:0] image_pair;
    logic        image_done = 1'b0;
    logic [31:0] image_data = '0;
    logic        surf_read;
    logic [6:0]  surf_index;
    logic        surf_done = 1'b0;
    logic [31:0] surf_data = '0;
    logic        surf_refused = 1'b0;

    logic        run;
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
        .image_in_use     (image_in_use),
        .env_busy         (1'b0),
        .solve_busy       (1'b0),
        .streaming        (1'b0),
        .skipped_last     (1'b0),
        .accepted_last    (7'd0),
        .frames_streamed  (16'd0),
        .beat_dropped     (1'b0),
        .beat_first       (1'b0),
        .beat_spacing     (1'b0),
        .run              (run),
        .copy             (1'b0),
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
        .image_read       (image_read),
        .image_pair       (image_pair),
        .image_done       (image_done),
        .image_data       (image_data),
        .surf_read        (surf_read),
        .surf_index       (surf_index),
        .surf_done        (surf_done),
        .surf_data        (surf_data),
        .surf_refused     (surf_refused)
    );

    // readback stand-ins with a few cycles of latency, the surface side slower

    int          errors = 0;
    bit          corrupt = 1'b0;
    logic [31:0] seed = 32'h1234_5678;

    function automatic int unsigned random32();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic logic [31:0] image_item(logic [11:0] pair);
        return {4'hA, pair, 4'h5, pair};
    endfunction

    function automatic logic [31:0] surface_item(logic [6:0] index);
        return {9'h1C3, index, 9'h0F1, index};
    endfunction

    // requests are sampled and answered on the falling edge, away from the design's edge
    initial begin
        forever begin
            @(negedge clk);
            if (image_read) begin
                logic [11:0] pair;
                pair = image_pair;
                repeat (1 + random32() % 6)
                    @(negedge clk);
                image_done = 1'b1;
                image_data = image_item(pair);
                @(negedge clk);
                image_done = 1'b0;
            end
        end
    end

    bit surface_refuse = 1'b0;
    bit surface_slow = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if (surf_read) begin
                logic [6:0] index;
                index = surf_index;
                repeat (surface_slow ? 60 : 1 + random32() % 12)
                    @(negedge clk);
                surf_done    = 1'b1;
                surf_refused = surface_refuse;
                surf_data    = surface_item(index);
                @(negedge clk);
                surf_done = 1'b0;
            end
        end
    end

    // protocol monitors

    logic reg_ack_before = 1'b0;

    always @(posedge reg_clk) begin
        logic core_reset_at_edge;
        core_reset_at_edge = !rst_n;
        #0.1;
        if (reg_ack && !reg_ack_before && !reg_req)
            fail("reg_ack rose without a request");
        if (reg_ack && !reg_ack_before && core_reset_at_edge)
            fail("reg_ack rose while the core was in reset");
        reg_ack_before = reg_ack;
    end

    always @(negedge reg_rst_n) begin
        #0.01;
        if (reg_ack !== 1'b0)
            fail("reg_ack did not fall with reg_rst_n");
        reg_ack_before = 1'b0;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    // register model: a register may hold either of two values after an abandoned write

    logic [31:0] model [256];
    logic [31:0] model_other [256];
    bit          model_either [256];

    function automatic logic [31:0] write_mask(logic [7:0] address);
        case (address)
            CTRL:    return 32'h0000_0031;
            PITCH:   return 32'h0000_0FFF;
            8'h05:   return 32'h0000_FFFF;
            8'h06:   return 32'h0000_0FFF;
            8'h07:   return 32'h0000_03FF;
            TX_ELEM: return 32'h3F3F_3F3F;
            8'h09:   return 32'h0003_FFFF;
            8'h0A:   return 32'h0000_001F;
            8'h0B:   return 32'h0000_007F;
            LAMBDA:  return 32'h0000_FFFF;
            RB_ADDR: return 32'h0000_FFFF;
            default: begin
                if ((address >= 8'h10 && address <= 8'h17) || (address >= 8'h31 && address <= 8'h37))
                    return 32'h0000_FFFF;
                return 32'h0;
            end
        endcase
    endfunction

    function automatic void reset_model();
        for (int i = 0; i < 256; i++) begin
            model[i] = 32'h0;
            model_either[i] = 1'b0;
        end
        model[ID] = 32'h0A5E_0001;
        model[8'h09] = 32'h0003_FFFF;
        model[LAMBDA] = corrupt ? 32'h0000_0101 : 32'h0000_0100;
        model[ENV_TAPS] = 32'd15;
    endfunction

    function automatic void check_read(logic [7:0] address, logic [31:0] data, string what);
        if (model_either[address]) begin
            if (data !== model[address] && data !== model_other[address])
                fail($sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h or 0x%08h", what, address, data,
                    model[address], model_other[address]));
            model[address] = data;
            model_either[address] = 1'b0;
        end else if (data !== model[address]) begin
            fail($sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h", what, address, data, model[address]));
        end
    endfunction

    // four-phase master, abandoned by a port reset

    bit   acked;
    real  ack_time;

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
        int waited;
        completed = 1'b0;
        acked = 1'b0;
        read_data = 'x;
        if (!reg_rst_n)
            return;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited = 0;
        while (1) begin
            @(posedge reg_clk);
            #0.2;
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                return;
            end
            if (reg_ack)
                break;
            if (++waited > 400) begin
                fail($sformatf("no reg_ack for 0x%02h", address));
                reg_req = 1'b0;
                return;
            end
        end
        acked = 1'b1;
        ack_time = $realtime;
        read_data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack) begin
            @(posedge reg_clk);
            #0.2;
            if (!reg_rst_n)
                return;
            if (++waited > 400) begin
                fail("reg_ack stays high");
                return;
            end
        end
        completed = 1'b1;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit completed;
        @(negedge reg_clk);
        access(1'b1, address, data, ignored, completed);
        if (!completed)
            fail($sformatf("write 0x%02h did not complete", address));
        model[address] = data & write_mask(address);
        model_either[address] = 1'b0;
    endtask

    task automatic read_register(input logic [7:0] address, input string what);
        logic [31:0] data;
        bit completed;
        @(negedge reg_clk);
        access(1'b0, address, 32'h0, data, completed);
        if (!completed)
            fail($sformatf("read 0x%02h did not complete", address));
        check_read(address, data, what);
    endtask

    task automatic read_back(input string what);
        logic [31:0] data;
        logic [31:0] expected;
        logic [15:0] address;
        bit completed;
        address = model[RB_ADDR][15:0];
        if (!address[15])
            expected = address[14:0] >= 15'd6144 || image_in_use ? 32'h0 : image_item(address[12:1]);
        else
            expected = address[14:0] >= 15'd128 || surface_refuse ? 32'h0 : surface_item(address[6:0]);
        @(negedge reg_clk);
        access(1'b0, RB_DATA, 32'h0, data, completed);
        if (!completed)
            fail("RB_DATA read did not complete");
        if (data !== expected)
            fail($sformatf("%s: RB_DATA at 0x%04h read 0x%08h, expected 0x%08h", what, address, data, expected));
        if ((!address[15] && address[14:0] < 15'd6144 && image_in_use)
                || (address[15] && address[14:0] < 15'd128 && surface_refuse))
            model[ERROR][3] = 1'b1;
        model[RB_ADDR] = {16'h0, address + (address[15] ? 16'd1 : 16'd2)};
    endtask

    task automatic random_traffic(input int count);
        logic [7:0] settings [6];
        settings = '{PITCH, TX_ELEM, LAMBDA, 8'h09, 8'h12, 8'h35};
        for (int i = 0; i < count; i++) begin
            logic [7:0] any;
            any = 8'(random32() % 64);
            if (any == RB_DATA)
                any = ID;
            case (random32() % 4)
                0: write_register(settings[random32() % 6], random32());
                1: read_register(settings[random32() % 6], "traffic");
                2: read_register(any, "traffic");
                default: read_register(ID, "traffic");
            endcase
        end
    endtask

    // resets

    task automatic pulse_port_reset(input int cycles);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (cycles)
            @(negedge reg_clk);
        reg_rst_n = 1'b1;
    endtask

    task automatic pulse_core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles)
            @(negedge clk);
        rst_n = 1'b1;
    endtask

    // a port reset at offset delay into a write: the write lands whole or not at all, and
    // the next access starts in the first reg_clk cycle after the release
    task automatic port_reset_during_write(input real delay, input logic [7:0] address);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] ignored;
        logic [31:0] data;
        bit completed;
        old_value = model[address];
        new_value = (random32() | 32'h0101_0101) & write_mask(address);
        if (new_value == old_value)
            new_value = ~old_value & write_mask(address);
        @(negedge reg_clk);
        fork
            access(1'b1, address, new_value, ignored, completed);
            begin
                #(delay);
                reg_rst_n = 1'b0;
                #0.01;
                reg_req = 1'b0;
            end
        join
        if (completed) begin
            model[address] = new_value;
        end else begin
            model_other[address] = new_value;
            model_either[address] = 1'b1;
        end
        repeat (3)
            @(negedge reg_clk);
        reg_rst_n = 1'b1;
        access(1'b0, address, 32'h0, data, completed);
        if (!completed)
            fail($sformatf("first access after a port reset at %0.1f ns did not complete", delay));
        check_read(address, data, $sformatf("port reset %0.1f ns into a write", delay));
    endtask

    // a port reset during a readback: the address may or may not have advanced
    task automatic port_reset_during_readback(input real delay);
        logic [31:0] ignored;
        logic [31:0] data;
        logic [15:0] previous;
        bit completed;
        previous = model[RB_ADDR][15:0];
        @(negedge reg_clk);
        fork
            access(1'b0, RB_DATA, 32'h0, ignored, completed);
            begin
                #(delay);
                reg_rst_n = 1'b0;
                #0.01;
                reg_req = 1'b0;
            end
        join
        repeat (3)
            @(negedge reg_clk);
        reg_rst_n = 1'b1;
        model_other[RB_ADDR] = {16'h0, previous + (previous[15] ? 16'd1 : 16'd2)};
        model_either[RB_ADDR] = !completed;
        if (completed)
            model[RB_ADDR] = model_other[RB_ADDR];
        access(1'b0, RB_ADDR, 32'h0, data, completed);
        if (!completed)
            fail("RB_ADDR read after a port reset did not complete");
        check_read(RB_ADDR, data, $sformatf("port reset %0.1f ns into a readback", delay));
        read_back("readback after a port reset");
    endtask

    // a core reset at offset delay into a write: no reg_ack in reset, and the write is
    // performed after the release unless it was acknowledged before the reset
    task automatic core_reset_during_write(input real delay, input int cycles);
        logic [31:0] new_value;
        logic [31:0] ignored;
        bit completed;
        bit acked_before;
        new_value = (random32() | 32'h0000_0101) & write_mask(LAMBDA);
        @(negedge reg_clk);
        acked_before = 1'b0;
        fork
            access(1'b1, LAMBDA, new_value, ignored, completed);
            begin
                #(delay);
                @(negedge clk);
                acked_before = acked || reg_ack;
                rst_n = 1'b0;
                repeat (cycles)
                    @(negedge clk);
                rst_n = 1'b1;
            end
        join
        if (!completed)
            fail($sformatf("write with a core reset %0.1f ns into it did not complete", delay));
        reset_model();
        if (!acked_before)
            model[LAMBDA] = new_value;
        @(negedge clk);
        while (!rst_n)
            @(negedge clk);
        read_register(LAMBDA, $sformatf("core reset %0.1f ns into a write", delay));
    endtask

    task automatic first_access_after_core_reset();
        logic [31:0] data;
        bit completed;
        @(negedge reg_clk);
        fork
            pulse_core_reset(3);
            begin
                @(posedge rst_n);
                access(1'b0, LAMBDA, 32'h0, data, completed);
            end
        join
        reset_model();
        if (!completed)
            fail("first access after a core reset did not complete");
        check_read(LAMBDA, data, "first access after a core reset");
    endtask

    initial begin
        int cases;
        corrupt = $test$plusargs("corrupt");
        if ($value$plusargs("seed=%d", seed) == 0)
            seed = 32'h1234_5678;
        reset_model();

        // both resets at minimum length from whatever state the registers started in
        repeat (3)
            @(negedge clk);
        fork
            begin
                repeat (3)
                    @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (3)
                    @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join
        read_register(LAMBDA, "after power-on");
        read_register(ENV_TAPS, "after power-on");
        random_traffic(200);

        // readback, refused and not
        write_register(RB_ADDR, 32'd6140);
        repeat (3)
            read_back("image readback");
        write_register(RB_ADDR, 32'h0000_807E);
        repeat (3)
            read_back("surface readback");
        image_in_use = 1'b1;
        write_register(RB_ADDR, 32'd10);
        read_back("refused image readback");
        image_in_use = 1'b0;
        surface_refuse = 1'b1;
        write_register(RB_ADDR, 32'h0000_8004);
        read_back("refused surface readback");
        surface_refuse = 1'b0;
        read_register(ERROR, "readback refusal");
        write_register(ERROR, 32'h8);
        model[ERROR] = 32'h0;
        read_register(ERROR, "error cleared");

        // port reset alone, every 2 ns across a write and past its acknowledge
        cases = 0;
        for (real delay = 0.0; delay < 260.0; delay += 2.0) begin
            port_reset_during_write(delay, (cases % 2 == 0) ? TX_ELEM : LAMBDA);
            cases++;
        end
        for (real delay = 0.0; delay < 400.0; delay += 5.0) begin
            port_reset_during_readback(delay);
            cases++;
        end

        // a readback slower than the port reset: the core must not acknowledge it to the
        // access that follows the reset
        surface_slow = 1'b1;
        for (real delay = 0.0; delay < 600.0; delay += 10.0) begin
            write_register(RB_ADDR, 32'h0000_8000 | (random32() % 128));
            port_reset_during_readback(delay);
            cases++;
        end
        surface_slow = 1'b0;

        // core reset alone, at minimum length and longer, across a write
        for (real delay = 0.0; delay < 260.0; delay += 2.0) begin
            core_reset_during_write(delay, (cases % 3 == 0) ? 40 : 3);
            cases++;
        end
        first_access_after_core_reset();

        // both together, then traffic again
        fork
            pulse_core_reset(3);
            pulse_port_reset(3);
        join
        reset_model();
        repeat (3)
            @(negedge reg_clk);
        random_traffic(100);

        $display("reg_port: %0d reset cases, %0d errors", cases, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #50ms;
        fail("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
