module ase_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_alive,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_WAIT,
        PORT_DONE,
        PORT_RESTART
    } port_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    port_state_t port_state;
    logic        request;
    logic        ack_seen;
    logic        core_up;
    logic        start;
    logic        hold_write;
    logic [7:0]  hold_address;
    logic [31:0] hold_wdata;

    core_state_t core_state;
    logic        request_seen;
    logic        acknowledge;
    logic        cancelled;
    logic        port_up;
    logic        reset_seen;
    logic        armed;
    logic [1:0]  fill;
    logic [31:0] hold_rdata;

    // reg_clk side

    ase_sync u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (acknowledge),
        .sync_out (ack_seen)
    );

    // core_alive falls as soon as the core reset is asserted and rises two reg_clk edges
    // after it is released, so it stays low over at least the first two reg_clk edges after
    // any core reset, by when an acknowledge from before the reset has left u_ack_sync. It
    // changes asynchronously to reg_clk when it falls, so exactly one register reads it:
    // reg_ack, which ends an access only on an acknowledge seen while the core is alive.
    // Every other register sees core_up, core_alive through a synchronizer, which changes
    // on reg_clk edges only and shows every core reset for at least one cycle.
    ase_sync u_core_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (core_alive),
        .sync_out (core_up)
    );

    // a new access starts only while the core is up and once it has dropped its
    // acknowledge, so the held request never changes while the core may still read it
    assign start = (port_state == PORT_IDLE) && reg_req && !ack_seen && core_up;

    // In PORT_WAIT, reg_ack rises on the acknowledge; the request falls a cycle later. A core
    // reset seen in PORT_WAIT before reg_ack takes the request down (PORT_RESTART) and
    // raises it again once the core is up with its acknowledge low: the core, which after
    // its reset takes only a request that it has seen low, then performs the access once,
    // on its reset values.
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state <= PORT_IDLE;
            request    <= 1'b0;
            reg_ack    <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (start) begin
                        request    <= 1'b1;
                        port_state <= PORT_WAIT;
                    end
                end
                PORT_WAIT: begin
                    if (reg_ack) begin
                        request    <= 1'b0;
                        port_state <= PORT_DONE;
                    end else if (!core_up) begin
                        request    <= 1'b0;
                        port_state <= PORT_RESTART;
                    end else begin
                        reg_ack <= ack_seen && core_alive;
                    end
                end
                PORT_RESTART: begin
                    if (core_up && !ack_seen) begin
                        request    <= 1'b1;
                        port_state <= PORT_WAIT;
                    end
                end
                default: begin
                    if (!reg_req && !ack_seen) begin
                        reg_ack    <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge reg_clk) begin
        if (start) begin
            hold_write   <= reg_we;
            hold_address <= reg_addr;
            hold_wdata   <= reg_wdata;
        end
    end

    // loaded on every acknowledge seen in PORT_WAIT, so also in the cycle in which reg_ack
    // rises; an acknowledge that reg_ack does not take is followed by another load before
    // the access ends
    always_ff @(posedge reg_clk) begin
        if (port_state == PORT_WAIT && !reg_ack && ack_seen) begin
            reg_rdata <= hold_rdata;
        end
    end

    // core side

    ase_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_seen)
    );

    assign access_valid   = (core_state == CORE_IDLE) && request_seen && armed;
    assign access_write   = hold_write;
    assign access_address = hold_address;
    assign access_wdata   = hold_wdata;

    // the port's view of the core reset, back in the core
    ase_sync u_up_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (core_up),
        .sync_out (port_up)
    );

    // A core reset may end before the port sees it, two reg_clk edges late, and the port then
    // takes down and raises again any request that is waiting (PORT_RESTART). So after its
    // reset the core takes no request until it has seen core_up low and then high with the
    // request low: the port has seen the reset, and every request from then on is new. The
    // synchronizers leave reset low whatever their inputs are, so a low value counts only from
    // the second clk edge after the reset, once they hold a value sampled after it (fill).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill       <= 2'b00;
            reset_seen <= 1'b0;
            armed      <= 1'b0;
        end else begin
            fill <= {fill[0], 1'b1};
            if (fill[1] && !port_up) begin
                reset_seen <= 1'b1;
            end
            if (reset_seen && port_up && !request_seen) begin
                armed <= 1'b1;
            end
        end
    end

    // a request that drops while its access is still running belongs to a port that was
    // reset, so the access completes without an acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
            cancelled   <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    cancelled <= 1'b0;
                    if (access_valid) begin
                        if (access_done) begin
                            acknowledge <= 1'b1;
                            core_state  <= CORE_ACK;
                        end else begin
                            core_state <= CORE_BUSY;
                        end
                    end
                end
                CORE_BUSY: begin
                    if (!request_seen) begin
                        cancelled <= 1'b1;
                    end
                    if (access_done) begin
                        if (request_seen && !cancelled) begin
                            acknowledge <= 1'b1;
                            core_state  <= CORE_ACK;
                        end else begin
                            core_state <= CORE_IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (access_done && core_state != CORE_ACK) begin
            hold_rdata <= access_rdata;
        end
    end

endmodule
