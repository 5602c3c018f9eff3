`timescale 1ns / 1ps

module ase_tb;

    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CTRL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] ERROR = 8'h03;
    localparam logic [7:0] PITCH = 8'h04;
    localparam logic [7:0] ROW_BASE = 8'h05;
    localparam logic [7:0] ROW_STEP = 8'h06;
    localparam logic [7:0] GATE_START = 8'h07;
    localparam logic [7:0] TX_ELEM = 8'h08;
    localparam logic [7:0] THRESHOLD = 8'h09;
    localparam logic [7:0] ENV_SHIFT = 8'h0A;
    localparam logic [7:0] MED_TOL = 8'h0B;
    localparam logic [7:0] LAMBDA = 8'h0C;
    localparam logic [7:0] RB_ADDR = 8'h0D;
    localparam logic [7:0] RB_DATA = 8'h0E;
    localparam logic [7:0] ENV_TAPS = 8'h0F;
    localparam logic [7:0] COEF_I = 8'h10;
    localparam logic [7:0] COEF_Q = 8'h30;

    localparam logic [31:0] ID_VALUE = 32'h0A5E_0001;
    localparam logic [3:0] DROPPED = 4'b0001;
    localparam logic [3:0] FIRST = 4'b0010;
    localparam logic [3:0] SPACING = 4'b0100;
    localparam logic [3:0] READBACK = 4'b1000;

    localparam int BEATS = 1024;
    localparam int IMAGE_WORDS = 6144;
    localparam int MAX_FRAMES = 64;
    localparam int MAX_TRANSMITS = 4 * MAX_FRAMES;
    localparam int MAX_REGS = 1024;
    localparam int REG_TIMEOUT = 400;
    localparam int REG_ACK_CYCLES = 6;
    localparam int READY_TIMEOUT = 60000;
    localparam int STREAM_TIMEOUT = 80000;

    // ports

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b1;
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

    // run options

    string test_name = "workload";
    string case_list = "";
    int unsigned seed = 1;
    int readback = 0;
    real clk_period_ns = 8.333;
    int errors = 0;
    bit checking = 1'b0;
    int words_checked = 0;
    int pixels_checked = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic int unsigned random32();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // clocks

    bit clk_enable = 1'b1;
    bit reg_clk_enable = 1'b1;
    longint cycle = 0;

    initial begin
        #0.1;
        forever begin
            #(clk_period_ns / 2.0);
            if (clk_enable || clk)
                clk = ~clk;
        end
    end

    // Inputs change on falling edges, because Verilator lets a non-blocking write from a process woken by a rising
    // edge reach the design's flip-flops on that same edge. reg_clk is offset so that the clocks seldom share an edge.
    initial begin
        #1.3;
        forever begin
            #20.0;
            if (reg_clk_enable || reg_clk)
                reg_clk = ~reg_clk;
        end
    end

    // case data

    logic [32:0] meta [0:3];
    logic [63:0] regs_file [0:MAX_REGS-1];
    logic [8:0] wavelet_file [0:15];
    logic [63:0] echo_file [0:64*MAX_TRANSMITS-1];
    logic [64:0] surface_file [0:64*MAX_FRAMES-1];
    logic [16:0] image_file [0:IMAGE_WORDS-1];
    int case_frames;
    int case_transmits;
    int case_regs;
    bit case_image;
    string case_name;

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        foreach (meta[i])
            meta[i] = 33'h1_0000_0000;
        foreach (regs_file[i])
            regs_file[i] = 64'h8000_0000_0000_0000;
        foreach (wavelet_file[i])
            wavelet_file[i] = 9'h100;
        foreach (echo_file[i])
            echo_file[i] = 64'h8000_0000_0000_0000;
        foreach (surface_file[i])
            surface_file[i] = 65'h1_0000_0000_0000_0000;
        foreach (image_file[i])
            image_file[i] = 17'h1_0000;
        $readmemh({folder, "meta.hex"}, meta);
        case_frames = int'(meta[0][31:0]);
        case_transmits = int'(meta[1][31:0]);
        case_regs = int'(meta[2][31:0]);
        case_image = meta[3][0];
        if (meta[3][32] || case_frames < 1 || case_frames > MAX_FRAMES || case_transmits < 1 || case_transmits > 4
                || case_regs > MAX_REGS) begin
            fail($sformatf("case %s: meta.hex missing or out of range", name));
            finish_run();
            return;
        end
        if (case_regs > 0)
            $readmemh({folder, "regs.hex"}, regs_file);
        $readmemh({folder, "wavelet.hex"}, wavelet_file);
        $readmemh({folder, "echo.hex"}, echo_file);
        $readmemh({folder, "surface.hex"}, surface_file);
        if (case_image)
            $readmemh({folder, "image.hex"}, image_file);
        if (case_regs > 0 && regs_file[case_regs-1][63])
            fail($sformatf("case %s: regs.hex shorter than meta.hex says", name));
        if (wavelet_file[15][8])
            fail($sformatf("case %s: wavelet.hex incomplete", name));
        if (surface_file[64*case_frames-1][64])
            fail($sformatf("case %s: surface.hex incomplete", name));
        if (case_image && image_file[IMAGE_WORDS-1][16])
            fail($sformatf("case %s: image.hex incomplete", name));
        if (errors > 0) begin
            finish_run();
            return;
        end
        $display("case %s: %0d frames of %0d transmits, %0d register writes", name, case_frames, case_transmits,
            case_regs);
    endtask

    function automatic bit case_has_timed_writes();
        for (int i = 0; i < case_regs; i++)
            if (regs_file[i][55:40] != 16'hFFFF)
                return 1'b1;
        return 1'b0;
    endfunction

    // sample generation

    logic [15:0] noise_state [0:63];

    function automatic int wavelet_at(int index);
        if (index < 0 || index > 15)
            return 0;
        return int'($signed(wavelet_file[index][7:0]));
    endfunction

    task automatic make_beat(input int transmit, input int sample, output logic [511:0] data);
        for (int channel = 0; channel < 64; channel++) begin
            logic [63:0] line;
            int arrival0;
            int arrival1;
            int echo0;
            int echo1;
            int noise;
            int value;
            bit out_bit;
            line = echo_file[64 * transmit + channel];
            if (sample == 0)
                noise_state[channel] = line[15:0];
            out_bit = noise_state[channel][0];
            noise_state[channel] = noise_state[channel] >> 1;
            if (out_bit)
                noise_state[channel] ^= 16'hB400;
            noise = line[15:0] == 16'h0 ? 0 : int'(noise_state[channel][2:0]) - 4;
            arrival0 = int'(line[55:44]);
            arrival1 = int'(line[35:24]);
            echo0 = (int'($signed(line[43:36])) * wavelet_at(sample - arrival0)) >>> 7;
            echo1 = (int'($signed(line[23:16])) * wavelet_at(sample - arrival1)) >>> 7;
            value = echo0 + echo1 + noise;
            if (value > 127)
                value = 127;
            if (value < -128)
                value = -128;
            data[8*channel +: 8] = value[7:0];
        end
    endtask

    // register model

    logic [31:0] shadow [0:255];
    int taps = 15;
    bit run_set = 1'b0;
    int frame_transmits = 1;
    logic [3:0] error_expect = '0;
    logic [3:0] error_maybe = '0;

    function automatic logic [31:0] write_mask(logic [7:0] address);
        int half;
        half = (taps - 1) / 2;
        if (address >= COEF_I && int'(address) <= int'(COEF_I) + half)
            return 32'h0000_FFFF;
        if (address > COEF_Q && int'(address) <= int'(COEF_Q) + half)
            return 32'h0000_FFFF;
        case (address)
            CTRL: return 32'h0000_0031;
            PITCH: return 32'h0000_0FFF;
            ROW_BASE: return 32'h0000_FFFF;
            ROW_STEP: return 32'h0000_0FFF;
            GATE_START: return 32'h0000_03FF;
            TX_ELEM: return 32'h3F3F_3F3F;
            THRESHOLD: return 32'h0003_FFFF;
            ENV_SHIFT: return 32'h0000_001F;
            MED_TOL: return 32'h0000_007F;
            LAMBDA: return 32'h0000_FFFF;
            RB_ADDR: return 32'h0000_FFFF;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(logic [7:0] address);
        case (address)
            ID: return ID_VALUE;
            THRESHOLD: return 32'h0003_FFFF;
            LAMBDA: return 32'h0000_0100;
            ENV_TAPS: return 32'(taps);
            default: return 32'h0;
        endcase
    endfunction

    function automatic void reset_shadow();
        for (int i = 0; i < 256; i++)
            shadow[i] = reset_value(8'(i));
        run_set = 1'b0;
        error_expect = '0;
        error_maybe = '0;
    endfunction

    // register port master

    int reg_ticket_next = 0;
    int reg_ticket_serving = 0;
    realtime reg_edge_time = -1.0;
    bit reg_ack_seen = 1'b0;
    int reg_hold_max = 0;
    int reg_ack_cycles_max = 0;
    realtime reset_change_time = 0.0;

    // reg_ack latency counts only for accesses with no reset from the bound before reg_req until reg_ack
    always @(negedge clk or negedge reg_clk)
        if (!rst_n || !reg_rst_n)
            reset_change_time = $realtime;

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done);
        int count;
        int ticket;
        bit settled;
        realtime start_time;
        rdata = '0;
        done = 1'b0;
        ticket = reg_ticket_next++;
        while (ticket != reg_ticket_serving) begin
            @(negedge reg_clk);
            reg_edge_time = $realtime;
        end
        if ($realtime != reg_edge_time)
            @(negedge reg_clk);
        while (!reg_rst_n)
            @(negedge reg_clk);
        reg_ack_seen = 1'b0;
        if (write && address == CTRL && data[0])
            run_set = 1'b1;
        reg_we <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        count = 0;
        start_time = $realtime;
        forever begin
            @(negedge reg_clk or negedge reg_rst_n);
            if (!reg_rst_n)
                break;
            if (reg_ack) begin
                settled = rst_n && reset_change_time < start_time - REG_ACK_CYCLES * 40.0;
                reg_ack_seen = 1'b1;
                rdata = reg_rdata;
                done = 1'b1;
                if (settled) begin
                    if (count + 1 > reg_ack_cycles_max)
                        reg_ack_cycles_max = count + 1;
                    if (count + 1 > REG_ACK_CYCLES)
                        fail($sformatf("reg_ack %0d reg_clk cycles after reg_req, access to 0x%02h (reset low last at %0.1f ns)", count + 1, address, reset_change_time));
                end
                break;
            end
            if (++count > REG_TIMEOUT) begin
                fail($sformatf("no reg_ack for the access to 0x%02h", address));
                break;
            end
        end
        if (done) begin
            repeat (random_range(0, reg_hold_max)) begin
                @(negedge reg_clk or negedge reg_rst_n);
                if (!reg_rst_n)
                    break;
                if (!reg_ack)
                    fail("reg_ack fell while reg_req is high");
            end
            reg_req <= 1'b0;
            if (write)
                note_write(address, data);
            count = 0;
            forever begin
                @(negedge reg_clk or negedge reg_rst_n);
                if (!reg_rst_n || !reg_ack)
                    break;
                if (++count > REG_TIMEOUT) begin
                    fail("reg_ack did not fall");
                    break;
                end
            end
        end
        if (!reg_rst_n)
            reg_req = 1'b0;
        reg_edge_time = reg_rst_n ? $realtime : -1.0;
        reg_ticket_serving++;
    endtask

    function automatic void note_write(logic [7:0] address, logic [31:0] data);
        if (address == ERROR) begin
            error_expect &= ~data[3:0];
            error_maybe &= ~data[3:0];
        end else if (write_mask(address) != 0) begin
            shadow[address] = data & write_mask(address);
        end
        if (address == CTRL && !data[0])
            run_set = 1'b0;
    endfunction

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        reg_access(1'b1, address, data, unused, done);
        if (!done)
            fail($sformatf("write of 0x%02h abandoned", address));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit done;
        reg_access(1'b0, address, '0, data, done);
        if (!done)
            fail($sformatf("read of 0x%02h abandoned", address));
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== value)
            fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, data, value));
    endtask

    task automatic check_error(input string what);
        logic [31:0] data;
        reg_read(ERROR, data);
        if (data[31:4] != 0 || (data[3:0] & error_expect) != error_expect
                || (data[3:0] & ~error_expect & ~error_maybe) != 0)
            fail($sformatf("%s: ERROR read 0x%08h, expected 0x%0h (don't care 0x%0h)", what, data, error_expect,
                error_maybe));
    endtask

    task automatic clear_error();
        reg_write(ERROR, 32'hF);
        error_expect = '0;
        error_maybe = '0;
    endtask

    // the next access starts at the next falling edge of reg_clk without waiting a further cycle
    task automatic align_reg_clk();
        @(negedge reg_clk);
        reg_edge_time = $realtime;
    endtask

    // sample bus and stream monitor

    int reset_tail = 0;
    bit capturing = 1'b0;
    int captured_beats = 0;
    longint accept_cycle = 0;
    longint last_beat_cycle = 0;
    bit previous_valid = 1'b0;
    bit previous_taken = 1'b0;
    int accepted_count = 0;
    int completed_count = 0;
    int frames_imaged = 0;
    int transmit_in_frame = 0;
    int monitor_frame_transmits = 1;
    bit measure_pending = 1'b0;
    bit measure_this = 1'b0;
    int imaging_max = -1;
    int imaging_min = 1 << 30;
    int imaging_count = 0;

    int expected_blocks [$];
    int received_frames = 0;
    int received_points = 0;
    int frame_skipped = 0;
    logic [63:0] last_word [0:63];
    bit stream_hold = 1'b0;
    logic [63:0] hold_data = '0;
    logic hold_last = 1'b0;

    always @(posedge clk) begin
        if (checking) begin
            if (!rst_n) begin
                reset_tail = 3;
                if (smp_ready || srf_valid || srf_last)
                    fail("smp_ready, srf_valid or srf_last high while rst_n is low");
                stream_hold = 1'b0;
            end else begin
                if (smp_ready && !run_set)
                    fail("smp_ready high while CTRL.RUN is clear");
                if (smp_ready && capturing)
                    fail($sformatf("smp_ready high during the capture accepted in cycle %0d", accept_cycle));
                sample_bus_cycle();
                stream_cycle();
            end
            if (reset_tail > 0 && rst_n)
                reset_tail--;
        end
        cycle = cycle + 1;
    end

    function automatic void sample_bus_cycle();
        if (measure_pending && smp_ready) begin
            int imaging;
            measure_pending = 1'b0;
            if (measure_this) begin
                imaging = int'(cycle - 1 - last_beat_cycle);
                imaging_count++;
                if (imaging > imaging_max)
                    imaging_max = imaging;
                if (imaging < imaging_min)
                    imaging_min = imaging;
            end
        end
        if (smp_valid && reset_tail > 0) begin
            error_maybe |= DROPPED | SPACING | FIRST;
            previous_taken = 1'b0;
        end else if (smp_valid && previous_valid) begin
            if (previous_taken)
                error_expect |= SPACING;
            else
                error_maybe |= SPACING | DROPPED;
            previous_taken = 1'b0;
        end else if (smp_valid && capturing) begin
            if (smp_first)
                error_expect |= FIRST;
            captured_beats++;
            previous_taken = 1'b1;
            if (captured_beats == BEATS) begin
                bit last_of_frame;
                capturing = 1'b0;
                last_beat_cycle = cycle;
                completed_count++;
                last_of_frame = transmit_in_frame == monitor_frame_transmits - 1;
                if (last_of_frame)
                    frames_imaged++;
                transmit_in_frame = last_of_frame ? 0 : transmit_in_frame + 1;
                measure_pending = 1'b1;
                // a frame's last transmit is followed by a first one, whose smp_ready also waits for the envelope
                // pass, so only transmits followed by another transmit of the same frame are measured
                measure_this = !last_of_frame;
            end
        end else if (smp_valid && smp_first && smp_ready) begin
            capturing = 1'b1;
            captured_beats = 1;
            accept_cycle = cycle;
            accepted_count++;
            previous_taken = 1'b1;
            if (transmit_in_frame == 0)
                monitor_frame_transmits = frame_transmits;
        end else if (smp_valid) begin
            error_expect |= DROPPED;
            previous_taken = 1'b0;
        end
        previous_valid = smp_valid;
    endfunction

    function automatic void stream_cycle();
        if (stream_hold && (!srf_valid || srf_data != hold_data || srf_last != hold_last))
            fail("srf_valid, srf_data or srf_last changed before the word was taken");
        if (srf_valid && srf_ready)
            check_word(srf_data, srf_last);
        stream_hold = srf_valid && !srf_ready;
        hold_data = srf_data;
        hold_last = srf_last;
    endfunction

    function automatic void check_word(logic [63:0] word, logic last);
        logic [64:0] entry;
        int block;
        if (received_frames >= expected_blocks.size()) begin
            fail($sformatf("unexpected surface word 0x%016h", word));
            return;
        end
        block = expected_blocks[received_frames];
        entry = surface_file[64 * block + received_points];
        if (word[56:0] != entry[56:0])
            fail($sformatf("frame %0d point %0d: surface word 0x%016h, expected 0x%016h (case %s frame %0d)",
                received_frames, received_points, word, {7'(received_frames), entry[56:0]}, case_name, block));
        if (word[63:57] != 7'(received_frames))
            fail($sformatf("frame %0d point %0d: frame field %0d", received_frames, received_points,
                word[63:57]));
        if (word[53:48] != 6'(received_points))
            fail($sformatf("frame %0d point %0d: point field %0d", received_frames, received_points,
                word[53:48]));
        if (last != (received_points == 63))
            fail($sformatf("frame %0d point %0d: srf_last %0d", received_frames, received_points, last));
        if (word[54] && !word[55])
            fail($sformatf("frame %0d point %0d: accepted without a peak", received_frames, received_points));
        if (word[56] && (word[31:16] != 16'h0 || word[47:32] != 16'h4000 || (!word[54] && word[15:0] != 16'h0)))
            fail($sformatf("frame %0d point %0d: skipped frame with word 0x%016h", received_frames,
                received_points, word));
        if (received_points == 0)
            frame_skipped = word[56];
        else if (word[56] != frame_skipped)
            fail($sformatf("frame %0d point %0d: skipped flag differs within the frame", received_frames,
                received_points));
        last_word[received_points] = {7'(received_frames), entry[56:0]};
        words_checked++;
        if (received_points == 63) begin
            received_points = 0;
            received_frames++;
        end else begin
            received_points++;
        end
    endfunction

    // resets

    realtime core_reset_time = 0.0;

    always @(negedge rst_n) begin
        if (checking) begin
            core_reset_time = $realtime;
            expected_blocks.delete();
            received_frames = 0;
            received_points = 0;
            capturing = 1'b0;
            measure_pending = 1'b0;
            transmit_in_frame = 0;
            previous_valid = 1'b0;
            reset_shadow();
            #0.5;
            if (smp_ready || srf_valid || srf_last)
                fail("smp_ready, srf_valid or srf_last did not fall at once with rst_n");
        end
    end

    always @(negedge reg_rst_n) begin
        if (checking) begin
            #0.5;
            if (reg_ack)
                fail("reg_ack did not fall at once with reg_rst_n");
        end
    end

    always @(posedge reg_ack) begin
        if (checking) begin
            if (!rst_n)
                fail("reg_ack rose while rst_n is low");
            if (!reg_rst_n)
                fail("reg_ack rose while reg_rst_n is low");
            if (!reg_req)
                fail("reg_ack rose without a request");
        end
    end

    always @(negedge reg_ack) begin
        if (checking && reg_rst_n && reg_req)
            fail("reg_ack fell while reg_req is high");
    end

    always @(posedge reg_clk) begin
        if (checking && !reg_rst_n && reg_ack)
            fail("reg_ack high while reg_rst_n is low");
    end

    task automatic pulse_core_reset(input int length);
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (length)
            @(negedge clk);
        rst_n <= 1'b1;
    endtask

    // a reset asserted between edges is held over at least this many rising edges of its clock
    task automatic release_core_reset(input int length);
        repeat (length)
            @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
    endtask

    task automatic release_reg_reset(input int length);
        repeat (length)
            @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n <= 1'b1;
    endtask

    task automatic stop_clk();
        clk_enable = 1'b0;
        if (clk)
            @(negedge clk);
        #(2.0 * clk_period_ns);
    endtask

    task automatic start_clk();
        #(clk_period_ns);
        clk_enable = 1'b1;
    endtask

    // sample bus driver

    int beat_index = -1;
    int split_at = -1;
    int junk_every = 0;
    int gap_max = 2;
    int timed_writes_pending = 0;
    bit probe_busy = 1'b0;

    task automatic wait_ready(input string what);
        int count;
        count = 0;
        do begin
            @(negedge clk);
            if (++count > READY_TIMEOUT) begin
                fail($sformatf("smp_ready did not rise for %s", what));
                finish_run();
            end
        end while (!smp_ready || probe_busy);
    endtask

    // drives the transmit from the current falling edge on, in a cycle in which smp_ready is high
    task automatic send_transmit(input int transmit, input int frame, input int tx, input bit frame_start);
        logic [511:0] data;
        if (frame_start)
            frame_transmits = int'(shadow[CTRL][5:4]) + 1;
        for (int sample = 0; sample < BEATS; sample++) begin
            make_beat(transmit, sample, data);
            beat_index = sample;
            smp_valid <= 1'b1;
            smp_first <= sample == 0 || sample == split_at;
            smp_data <= data;
            if (sample == 0 && frame_start)
                expected_blocks.push_back(frame);
            if (sample == BEATS / 2)
                start_timed_writes(4 * frame + tx);
            @(negedge clk);
            if (junk_every > 0 && sample % junk_every == junk_every / 2 && sample < BEATS - 1) begin
                smp_first <= 1'b0;
                smp_data <= {16{random32()}};
                @(negedge clk);
            end
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            repeat (random_range(1, gap_max - 1))
                @(negedge clk);
        end
        beat_index = -1;
        if (timed_writes_pending > 0)
            fail($sformatf("case writes for frame %0d transmit %0d did not fit in the capture", frame, tx));
    endtask

    task automatic start_timed_writes(input int when);
        for (int i = 0; i < case_regs; i++) begin
            if (int'(regs_file[i][55:40]) == when) begin
                timed_writes_pending++;
                fork
                    timed_write(i);
                join_none
            end
        end
    endtask

    task automatic timed_write(input int index);
        reg_write(regs_file[index][39:32], regs_file[index][31:0]);
        timed_writes_pending--;
    endtask

    task automatic offer_dropped(input int beats, input int transmit, input bit first);
        logic [511:0] data;
        for (int sample = 0; sample < beats; sample++) begin
            make_beat(transmit, sample, data);
            smp_valid <= 1'b1;
            smp_first <= first && sample == 0;
            smp_data <= data;
            @(negedge clk);
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            @(negedge clk);
        end
    endtask

    // frames

    task automatic program_case();
        bit ctrl_written;
        logic [31:0] ctrl;
        ctrl_written = 1'b0;
        ctrl = 32'((case_transmits - 1) << 4);
        for (int i = 0; i < case_regs; i++) begin
            if (regs_file[i][55:40] == 16'hFFFF) begin
                if (regs_file[i][39:32] == CTRL) begin
                    ctrl_written = 1'b1;
                    ctrl = regs_file[i][31:0];
                end else begin
                    reg_write(regs_file[i][39:32], regs_file[i][31:0]);
                end
            end
        end
        reg_write(CTRL, ctrl | 32'h1);
    endtask

    task automatic run_frames(input int first_frame, input int frames);
        int transmit;
        transmit = 0;
        for (int frame = 0; frame < first_frame; frame++)
            transmit += case_transmits;
        for (int frame = first_frame; frame < first_frame + frames; frame++) begin
            int count;
            count = int'(shadow[CTRL][5:4]) + 1;
            for (int tx = 0; tx < count; tx++) begin
                wait_ready($sformatf("frame %0d transmit %0d", frame, tx));
                send_transmit(transmit, frame, tx, tx == 0);
                transmit++;
            end
        end
    endtask

    task automatic wait_streamed(input string what);
        int count;
        count = 0;
        while (received_frames < expected_blocks.size()) begin
            if (++count > STREAM_TIMEOUT * (expected_blocks.size() - received_frames)) begin
                fail($sformatf("%s: %0d of %0d frames streamed", what, received_frames, expected_blocks.size()));
                finish_run();
            end
            @(negedge clk);
        end
        repeat (20)
            @(negedge clk);
    endtask

    task automatic check_idle_status(input string what);
        logic [31:0] status;
        int accepted;
        reg_read(STATUS, status);
        if (status[5:0] != 0)
            fail($sformatf("%s: STATUS 0x%08h, busy bits set", what, status));
        if (status[31:16] != 16'(received_frames))
            fail($sformatf("%s: STATUS reports %0d frames streamed, %0d seen", what, status[31:16],
                received_frames));
        if (received_frames > 0) begin
            accepted = 0;
            for (int point = 0; point < 64; point++)
                accepted += int'(last_word[point][54]);
            if (status[6] != last_word[0][56] || int'(status[14:8]) != accepted)
                fail($sformatf("%s: STATUS 0x%08h, last frame skipped %0d with %0d accepted points", what, status,
                    last_word[0][56], accepted));
        end
    endtask

    task automatic check_surface_readback();
        logic [31:0] data;
        reg_write(RB_ADDR, 32'h8000);
        for (int item = 0; item < 128; item++) begin
            logic [31:0] expected;
            reg_read(RB_DATA, data);
            expected = item[0] ? last_word[item / 2][63:32] : last_word[item / 2][31:0];
            if (data != expected)
                fail($sformatf("surface readback item %0d: 0x%08h, expected 0x%08h", item, data, expected));
        end
        expect_read(RB_DATA, 32'h0, "surface readback past point 63");
        expect_read(RB_ADDR, 32'h8081, "RB_ADDR after the surface readback");
    endtask

    task automatic check_image_readback();
        logic [31:0] data;
        int mismatches;
        if (!case_image) begin
            fail($sformatf("case %s has no image.hex", case_name));
            return;
        end
        mismatches = 0;
        reg_write(RB_ADDR, 32'h0);
        for (int address = 0; address < IMAGE_WORDS; address += 2) begin
            logic [31:0] expected;
            reg_read(RB_DATA, data);
            expected = {image_file[address + 1][15:0], image_file[address][15:0]};
            pixels_checked += 2;
            if (data != expected) begin
                mismatches++;
                if (mismatches <= 8)
                    fail($sformatf("image column %0d rows %0d and %0d: 0x%08h, expected 0x%08h", address / 96,
                        address % 96, address % 96 + 1, data, expected));
            end
        end
        if (mismatches > 0)
            fail($sformatf("image readback: %0d of %0d words differ", mismatches, IMAGE_WORDS / 2));
        expect_read(RB_ADDR, 32'(IMAGE_WORDS), "RB_ADDR after the image readback");
        expect_read(RB_DATA, 32'h0, "image readback past the last pixel");
        expect_read(RB_DATA, 32'h0, "second read past the last pixel");
        expect_read(RB_ADDR, 32'(IMAGE_WORDS + 4), "RB_ADDR after two reads past the image");
        reg_write(RB_ADDR, 32'(96 * 5 + 7));
        expect_read(RB_DATA, {image_file[96 * 5 + 7][15:0], image_file[96 * 5 + 6][15:0]}, "odd image address");
        expect_read(RB_DATA, {image_file[96 * 5 + 9][15:0], image_file[96 * 5 + 8][15:0]}, "odd image address + 2");
        expect_read(RB_ADDR, 32'(96 * 5 + 11), "RB_ADDR after two reads from an odd address");
    endtask

    // runs

    task automatic start_bench();
        if ($value$plusargs("period_ns=%f", clk_period_ns) == 0)
            clk_period_ns = 8.333;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_list));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("readback=%d", readback));
        if (seed == 0)
            seed = 1;
        for (int i = 0; i < 256; i++)
            shadow[i] = reset_value(8'(i));
        $display("test %s, case %s, clk period %0.3f ns, seed %0d", test_name, case_list, clk_period_ns, seed);
    endtask

    // the resets start high and fall after time 0, so that the asynchronous reset acts on a falling edge
    // even when the registers come up at random
    task automatic power_on();
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;

        // registers that come up at random see a reset held from the start only at their first clock edge
        repeat (2)
            @(negedge reg_clk);
        checking = 1'b1;
        fork
            release_core_reset(6);
            release_reg_reset(3);
        join
        repeat (4)
            @(negedge reg_clk);
        expect_read(ID, ID_VALUE, "ID after reset");
        begin
            logic [31:0] data;
            reg_read(ENV_TAPS, data);
            taps = int'(data);
            if (data[31:5] != 0 || taps < 11 || taps > 23 || taps % 2 == 0)
                fail($sformatf("ENV_TAPS reads %0d", data));
            for (int i = 0; i < 256; i++)
                shadow[i] = reset_value(8'(i));
        end
    endtask

    task automatic core_reset_between_cases();
        pulse_core_reset(4);
        repeat (4)
            @(negedge clk);
    endtask

    task automatic finish_run();
        $display("%0d surface words and %0d pixels compared in %0d cycles", words_checked, pixels_checked, cycle);
        $display("reg_ack at most %0d reg_clk cycles after reg_req", reg_ack_cycles_max);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    function automatic int case_count();
        int count;
        count = 1;
        for (int i = 0; i < case_list.len(); i++)
            if (case_list[i] == ",")
                count++;
        return count;
    endfunction

    function automatic string case_at(int index);
        int start;
        int number;
        start = 0;
        number = 0;
        for (int i = 0; i <= case_list.len(); i++) begin
            if (i == case_list.len() || case_list[i] == ",") begin
                if (number == index)
                    return case_list.substr(start, i - 1);
                number++;
                start = i + 1;
            end
        end
        return "";
    endfunction

    task automatic test_workload();
        load_case(case_list);
        program_case();
        run_frames(0, case_frames);
        wait_streamed("workload");
        check_idle_status("after the workload");
        check_error("after the workload");
        if (imaging_count == 0) begin
            fail("no transmit could be measured");
        end else begin
            $display("imaging cycles over %0d transmits: %0d to %0d", imaging_count, imaging_min, imaging_max);
            $display("FIGURE imaging_cycles %0d", imaging_max);
        end
    endtask

    task automatic test_frames();
        for (int index = 0; index < case_count(); index++) begin
            if (index > 0)
                core_reset_between_cases();
            load_case(case_at(index));
            program_case();
            run_frames(0, case_frames);
            wait_streamed(case_name);
            check_idle_status(case_name);
            check_surface_readback();
            if (readback != 0)
                check_image_readback();
            check_error(case_name);
        end
    endtask

    // srf_ready: a few words of each frame, a long stall until the next frame is imaged and waits, then by frame
    // random, toggling every cycle, or high for one cycle after stalls of 1 to 40 cycles and low at the last word
    task automatic backpressure_control(input int frames);
        for (int frame = 0; frame < frames; frame++) begin
            int words;
            int polls;
            logic [31:0] status;
            words = random_range(1, 6);
            srf_ready <= 1'b1;
            while (received_frames < frame || (received_frames == frame && received_points < words))
                @(negedge clk);
            srf_ready <= 1'b0;
            if (frame < frames - 1) begin
                polls = 0;
                do begin
                    repeat (400)
                        @(negedge clk);
                    reg_read(STATUS, status);
                    if (++polls > 400) begin
                        fail($sformatf("frame %0d never waited for its envelope pass", frame + 1));
                        break;
                    end
                end while (!status[5]);
                if (status[2])
                    fail($sformatf("STATUS 0x%08h: envelope pass running while frame %0d is still streaming",
                        status, frame));
                repeat (1000) begin
                    @(negedge clk);
                    if (smp_ready)
                        fail("smp_ready high while an imaged frame waits for its envelope pass");
                end
            end else begin
                repeat (3000)
                    @(negedge clk);
                reg_read(STATUS, status);
                if (!status[4])
                    fail($sformatf("STATUS 0x%08h: not streaming during the stall", status));
            end
            for (int point = 0; point < 64; point++) begin
                if (received_frames > frame)
                    break;
                do begin
                    case (frame % 3)
                        0: srf_ready <= random32() % 2 == 0;
                        1: srf_ready <= !srf_ready;
                        default: begin
                            srf_ready <= 1'b0;
                            repeat (random_range(1, 40))
                                @(negedge clk);
                            if (srf_valid && srf_last)
                                repeat (200)
                                    @(negedge clk);
                            srf_ready <= 1'b1;
                        end
                    endcase
                    @(negedge clk);
                end while (received_frames == frame && received_points == point);
            end
        end
        srf_ready <= 1'b1;
    endtask

    task automatic test_backpressure();
        load_case(case_list);
        program_case();
        fork
            run_frames(0, case_frames);
            backpressure_control(case_frames);
        join
        wait_streamed("backpressure");
        check_idle_status("after backpressure");
        check_error("after backpressure");
    endtask

    function automatic logic [31:0] garbage(logic [7:0] address);
        return ~shadow[address] | ~write_mask(address);
    endfunction

    task automatic scramble_and_restore(input logic [7:0] address);
        logic [31:0] value;
        value = garbage(address);
        if (address == CTRL)
            value = value | 32'h1;
        begin
            logic [31:0] keep;
            keep = shadow[address];
            reg_write(address, value);
            expect_read(address, value & write_mask(address), "scrambled setting");
            reg_write(address, keep);
        end
    endtask

    task automatic check_register_map();
        int half;
        logic [7:0] unused [5];
        half = (taps - 1) / 2;
        unused = '{COEF_Q, 8'(int'(COEF_I) + half + 1), 8'(int'(COEF_Q) + half + 1), 8'h2F, 8'hFF};
        foreach (unused[i]) begin
            reg_write(unused[i], 32'hFFFF_FFFF);
            expect_read(unused[i], 32'h0, "address without a register");
        end
        reg_write(ID, 32'h0);
        reg_write(ENV_TAPS, 32'h0);
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_write(RB_DATA, 32'hFFFF_FFFF);
        expect_read(ID, ID_VALUE, "ID after a write");
        expect_read(ENV_TAPS, 32'(taps), "ENV_TAPS after a write");
        expect_read(RB_ADDR, shadow[RB_ADDR], "RB_ADDR after a write to RB_DATA");
        for (int address = CTRL; address < 8'h40; address++)
            if (write_mask(8'(address)) != 0)
                expect_read(8'(address), shadow[address], "setting after writes to other addresses");
    endtask

    task automatic probe_capture();
        logic [31:0] status;
        logic [7:0] settings [14];
        bit was_capturing;
        settings = '{CTRL, PITCH, ROW_BASE, ROW_STEP, GATE_START, TX_ELEM, THRESHOLD, ENV_SHIFT, MED_TOL, LAMBDA,
            COEF_I, 8'(int'(COEF_I) + 1), 8'(int'(COEF_Q) + 1), ENV_TAPS};
        expect_read(ID, ID_VALUE, "ID during capture");
        was_capturing = capturing;
        reg_read(STATUS, status);
        if (was_capturing && capturing && (!status[0] || status[1]))
            fail($sformatf("STATUS 0x%08h during capture", status));
        foreach (settings[i])
            expect_read(settings[i], shadow[settings[i]], "setting during capture");
    endtask

    task automatic probe_imaging();
        logic [31:0] status;
        logic [31:0] address;
        logic [7:0] settings [6];
        settings = '{CTRL, PITCH, ROW_BASE, ROW_STEP, GATE_START, TX_ELEM};
        reg_read(STATUS, status);
        if (status[0] || !status[1])
            fail($sformatf("STATUS 0x%08h during imaging", status));
        foreach (settings[i])
            scramble_and_restore(settings[i]);
        address = 32'(random_range(0, 3000) * 2);
        reg_write(RB_ADDR, address);
        expect_read(RB_DATA, 32'h0, "image readback during imaging");
        error_expect |= READBACK;
        expect_read(RB_ADDR, address + 2, "RB_ADDR after a refused readback");
        check_error("after a refused readback");
        reg_write(ERROR, 32'(READBACK));

        // addresses past the image are never refused
        address = 32'(IMAGE_WORDS + random_range(0, 1000) * 2 + random_range(0, 1));
        reg_write(RB_ADDR, address);
        expect_read(RB_DATA, 32'h0, "read past the image during imaging");
        expect_read(RB_ADDR, address + 2, "RB_ADDR after a read past the image");
        check_error("after clearing READBACK and a read past the image");
    endtask

    task automatic probe_envelope();
        logic [31:0] status;
        logic [7:0] settings [7];
        int polls;
        settings = '{THRESHOLD, ENV_SHIFT, MED_TOL, LAMBDA, COEF_I, 8'(int'(COEF_I) + 1), 8'(int'(COEF_Q) + 1)};
        polls = 0;
        do begin
            reg_read(STATUS, status);
            if (++polls > 2000) begin
                fail("envelope pass never seen running");
                return;
            end
        end while (!status[2]);
        foreach (settings[i])
            scramble_and_restore(settings[i]);
    endtask

    // reads during each capture, settings scrambled and restored during each imaging and each envelope pass
    task automatic settings_probes();
        fork
            begin
                int seen;
                seen = 0;
                forever begin
                    wait (accepted_count > seen);
                    seen++;
                    while (beat_index < 200 && capturing)
                        @(negedge clk);
                    if (capturing)
                        probe_capture();
                end
            end
            begin
                int seen;
                seen = 0;
                forever begin
                    wait (completed_count > seen);
                    seen++;
                    probe_busy = 1'b1;
                    probe_imaging();
                    probe_busy = 1'b0;
                end
            end
            begin
                int seen;
                seen = 0;
                forever begin
                    wait (frames_imaged > seen);
                    seen++;
                    probe_envelope();
                end
            end
        join_none
    endtask

    task automatic test_settings();
        reg_hold_max = 2;
        load_case(case_list);
        check_register_map();
        program_case();
        settings_probes();
        run_frames(0, case_frames);
        wait_streamed("settings");
        while (probe_busy)
            @(negedge clk);
        check_idle_status("after the settings run");
        check_surface_readback();
        check_error("after the settings run");
    endtask

    task automatic check_reset_state(input string what, input bit registers);
        logic [31:0] status;
        reg_read(STATUS, status);
        if (status[5:0] != 0 || status[31:16] != 0)
            fail($sformatf("%s: STATUS 0x%08h after the core reset", what, status));
        expect_read(THRESHOLD, 32'h0003_FFFF, what);
        if (registers) begin
            expect_read(CTRL, 32'h0, what);
            expect_read(LAMBDA, 32'h0000_0100, what);
            expect_read(RB_ADDR, 32'h0, what);
        end
    endtask

    function automatic void need_single_transmits(string what);
        if (case_transmits != 1 || case_has_timed_writes())
            fail($sformatf("%s needs a case of single-transmit frames without timed writes", what));
    endfunction

    task automatic test_resets();
        logic [31:0] data;
        bit done;
        bit acked;
        load_case(case_list);
        need_single_transmits("the resets test");
        program_case();

        // core reset during capture, while the acquisition block goes on sending
        wait_ready("the transmit cut in capture");
        fork
            send_transmit(0, 0, 0, 1'b1);
            begin
                wait (beat_index >= 300);
                @(negedge clk);
                #1.0;
                rst_n = 1'b0;
                release_core_reset(5);
                align_reg_clk();
                expect_read(PITCH, 32'h0, "first access after a reset in capture");
            end
        join
        repeat (10)
            @(negedge clk);
        if (!(error_expect & DROPPED))
            fail("the bench saw no beat after the reset in capture");
        check_error("beats after a reset in capture");
        clear_error();
        check_reset_state("reset in capture", 1'b1);

        // core reset during imaging, with a write held over it
        program_case();
        wait_ready("the transmit cut in imaging");
        send_transmit(0, 0, 0, 1'b1);
        repeat (5000)
            @(negedge clk);
        fork
            reg_access(1'b1, PITCH, 32'h155, data, done);
            begin
                wait (reg_req);
                repeat (2)
                    @(negedge clk);
                acked = reg_ack || reg_ack_seen;
                #1.0;
                rst_n = 1'b0;
                release_core_reset(5);
            end
        join
        if (!done || acked)
            fail("the write over the reset in imaging was not held");
        expect_read(PITCH, 32'h155, "write held over a reset in imaging");
        check_reset_state("reset in imaging", 1'b1);
        repeat (200)
            @(negedge clk);

        // core reset during streaming, asserted with the clock stopped
        program_case();
        fork
            run_frames(0, 1);
            begin
                srf_ready <= 1'b1;
                wait (received_points >= 5);
                @(negedge clk);
                srf_ready <= 1'b0;
            end
        join
        while (!(srf_valid && !srf_ready))
            @(negedge clk);
        repeat (20)
            @(negedge clk);
        if (!smp_ready)
            fail("smp_ready low while a frame streams and the image is free");
        stop_clk();
        rst_n = 1'b0;
        #1.0;
        start_clk();
        release_core_reset(3);
        align_reg_clk();
        check_reset_state("reset in streaming", 1'b1);
        srf_ready <= 1'b1;
        repeat (300)
            @(negedge clk);

        // register port reset with reg_ack high, during imaging
        program_case();
        run_frames(case_frames > 1 ? 1 : 0, 1);
        repeat (1000)
            @(negedge clk);
        fork
            reg_access(1'b0, ID, '0, data, done);
            begin
                wait (reg_ack);
                #5.0;
                reg_rst_n = 1'b0;
                release_reg_reset(3);
            end
        join
        align_reg_clk();
        expect_read(PITCH, shadow[PITCH], "first access after a register port reset");
        wait_streamed("after the register port reset");
        check_idle_status("resets");
        check_error("resets");
    endtask

    // minimum resets

    bit traffic_on = 1'b0;
    bit traffic_run = 1'b0;

    task automatic random_register_traffic();
        logic [7:0] writable [13];
        writable = '{PITCH, ROW_BASE, ROW_STEP, GATE_START, TX_ELEM, ENV_SHIFT, MED_TOL, LAMBDA, RB_ADDR, ERROR,
            COEF_I, 8'(int'(COEF_Q) + 1), CTRL};
        while (traffic_on) begin
            logic [31:0] data;
            bit done;
            if (random32() % 3 == 0) begin
                reg_access(1'b0, 8'(random_range(0, 63)), '0, data, done);
            end else begin
                logic [7:0] address;
                address = writable[random_range(0, traffic_run ? 12 : 11)];
                data = random32();
                if (address == CTRL)
                    data[5:4] = 2'b00;
                reg_access(1'b1, address, data, data, done);
            end
            repeat (random_range(0, 3))
                @(negedge reg_clk);
        end
    endtask

    task automatic random_sample_traffic();
        while (traffic_on) begin
            smp_valid <= 1'b1;
            smp_first <= random32() % 6 == 0;
            smp_data <= {16{random32()}};
            srf_ready <= random32() % 2 == 0;
            @(negedge clk);
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            repeat (random_range(1, 4))
                @(negedge clk);
        end
        srf_ready <= 1'b1;
    endtask

    task automatic check_works(input string what);
        logic [31:0] value;
        int count;
        value = 32'(random_range(1, 4095));
        reg_write(ROW_STEP, value);
        expect_read(ROW_STEP, value, what);
        reg_write(CTRL, 32'h1);
        count = 0;
        while (!smp_ready && count < 40) begin
            @(negedge clk);
            count++;
        end
        if (!smp_ready)
            fail($sformatf("%s: smp_ready did not rise with CTRL.RUN", what));
        reg_write(CTRL, 32'h0);
        repeat (4)
            @(negedge clk);
        if (smp_ready)
            fail($sformatf("%s: smp_ready stayed high after CTRL.RUN was cleared", what));
    endtask

    // kind 0: rst_n alone, 1: reg_rst_n alone, 2: both
    task automatic random_then_reset(input int kind);
        string what;
        bit core;
        bit port;
        core = kind != 1;
        port = kind != 0;
        what = kind == 0 ? "rst_n alone" : kind == 1 ? "reg_rst_n alone" : "both resets";
        reg_write(THRESHOLD, 32'h1_2345);
        traffic_on = 1'b1;
        traffic_run = core;
        reg_hold_max = 3;
        fork
            random_register_traffic();
            random_sample_traffic();
            begin
                repeat (random_range(600, 1600))
                    @(negedge clk);
                #(real'(random_range(1, 7)));
                if (core)
                    rst_n = 1'b0;
                if (core && port)
                    #(real'(random_range(0, 30)));
                if (port)
                    reg_rst_n = 1'b0;
                traffic_on = 1'b0;
                reg_hold_max = 0;
                fork
                    if (core)
                        release_core_reset(3);
                    if (port)
                        release_reg_reset(3);
                join
            end
        join
        repeat (4)
            @(negedge reg_clk);
        clear_error();
        if (core) begin
            check_reset_state(what, 1'b0);
        end else begin
            expect_read(THRESHOLD, 32'h1_2345, $sformatf("%s: core register", what));
            expect_read(CTRL, 32'h0, $sformatf("%s: core register", what));
        end
        check_works(what);
    endtask

    task automatic measure_access(output int cycles);
        logic [31:0] data;
        bit done;
        longint start;
        fork
            reg_access(1'b1, PITCH, 32'h0AA, data, done);
            begin
                wait (reg_req);
                start = cycle;
            end
        join
        cycles = int'(cycle - start);
    endtask

    realtime ack_rise_time = -1.0;

    always @(posedge reg_ack)
        ack_rise_time = $realtime;

    task automatic swept_reset(input int kind, input bit write, input int offset);
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] after;
        bit done;
        bit acked;
        bit unsure;
        string what;
        old_value = 32'h3C5;
        value = 32'(random_range(1, 4095)) ^ 32'h3C5;
        what = $sformatf("%s with %s %0d cycles after reg_req", write ? "write" : "read",
            kind == 0 ? "rst_n" : kind == 1 ? "reg_rst_n" : "both resets", offset);
        if (shadow[PITCH] != old_value)
            reg_write(PITCH, old_value);
        fork
            reg_access(write, PITCH, value, data, done);
            begin
                wait (reg_req);
                repeat (offset + 1)
                    @(negedge clk);
                acked = reg_ack || reg_ack_seen;
                unsure = ack_rise_time == $realtime;
                if (kind != 1)
                    rst_n <= 1'b0;
                if (kind != 0)
                    reg_rst_n <= 1'b0;
                #0.1;
                fork
                    if (kind != 1)
                        release_core_reset(3);
                    if (kind != 0)
                        release_reg_reset(3);
                join
            end
        join
        if (kind != 0)
            align_reg_clk();
        reg_read(PITCH, after);
        if (kind == 0) begin
            if (!done)
                fail($sformatf("%s: access lost", what));
            if (!unsure && write && after != (acked ? 32'h0 : value))
                fail($sformatf("%s: PITCH 0x%03h after the reset, acknowledged before it %0d", what, after, acked));
            if (!unsure && !write && data != (acked ? old_value : 32'h0))
                fail($sformatf("%s: read 0x%03h, acknowledged before the reset %0d", what, data, acked));
        end else if (kind == 1) begin
            if (after != old_value && !(write && after == value))
                fail($sformatf("%s: PITCH 0x%03h, neither 0x%03h nor 0x%03h", what, after, old_value, value));
        end else begin
            if (after != 0 && !(write && after == value))
                fail($sformatf("%s: PITCH 0x%03h, neither 0 nor 0x%03h", what, after, value));
        end
        shadow[PITCH] = after;
        check_works(what);
    endtask

    task automatic test_minreset();
        int length;
        for (int iteration = 0; iteration < 6; iteration++)
            random_then_reset(iteration % 3);
        measure_access(length);
        $display("a register write takes %0d clk cycles from reg_req to the fall of reg_ack", length);
        if (length < 8 || length > 200)
            fail($sformatf("register access of %0d cycles", length));
        for (int offset = 0; offset <= length + 1; offset++)
            swept_reset(0, 1'b1, offset);
        for (int offset = 0; offset <= length + 1; offset++)
            swept_reset(0, 1'b0, offset);
        for (int offset = 0; offset <= length + 1; offset++)
            swept_reset(1, 1'b1, offset);
        for (int offset = 0; offset <= length + 1; offset++)
            swept_reset(2, 1'b1, offset);
        check_error("after the minimum resets");
    endtask

    // protocol errors

    task automatic test_errors();
        int second;
        int third;
        load_case(case_list);
        need_single_transmits("the errors test");
        second = case_frames > 1 ? 1 : 0;
        third = case_frames > 2 ? 2 : 0;

        offer_dropped(16, 0, 1'b1);
        repeat (10)
            @(negedge clk);
        check_error("first beat while smp_ready is low");
        clear_error();
        program_case();

        // a first beat inside a transmit is its next beat, and the beats after the 1,024th are dropped
        wait_ready("the split transmit");
        split_at = 600;
        send_transmit(0, 0, 0, 1'b1);
        split_at = -1;
        offer_dropped(600, 0, 1'b0);
        repeat (10)
            @(negedge clk);
        if (error_expect != (FIRST | DROPPED))
            fail($sformatf("the bench expected ERROR 0x%0h after the split transmit", error_expect));
        check_error("split transmit");
        clear_error();

        // a whole transmit offered while the block images
        repeat (200)
            @(negedge clk);
        if (smp_ready)
            fail("smp_ready high during imaging");
        offer_dropped(BEATS, second, 1'b1);
        repeat (10)
            @(negedge clk);
        check_error("transmit offered during imaging");
        clear_error();

        // beats in consecutive cycles, and uneven spacing
        wait_ready("the transmit with extra beats");
        junk_every = 97;
        gap_max = 4;
        send_transmit(second, second, 0, 1'b1);
        junk_every = 0;
        gap_max = 2;
        repeat (10)
            @(negedge clk);
        if (error_expect != SPACING)
            fail($sformatf("the bench expected ERROR 0x%0h after the extra beats", error_expect));
        check_error("beats in consecutive cycles");
        clear_error();

        wait_ready("the clean transmit");
        send_transmit(third, third, 0, 1'b1);
        wait_streamed("errors");
        check_idle_status("errors");
        check_error("errors");
    endtask

    // main

    longint watchdog_cycles = 400000;

    initial begin
        start_bench();
        case (test_name)
            "workload": watchdog_cycles = 600000;
            "frames": watchdog_cycles = 900000;
            "backpressure": watchdog_cycles = 600000;
            "settings": watchdog_cycles = 600000;
            "resets": watchdog_cycles = 300000;
            "minreset": watchdog_cycles = 200000;
            "errors": watchdog_cycles = 300000;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        fork
            begin
                wait (cycle >= watchdog_cycles);
                fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
                finish_run();
            end
        join_none
        power_on();
        case (test_name)
            "workload": test_workload();
            "frames": test_frames();
            "backpressure": test_backpressure();
            "settings": test_settings();
            "resets": test_resets();
            "minreset": test_minreset();
            "errors": test_errors();
            default: ;
        endcase
        finish_run();
    end

endmodule
