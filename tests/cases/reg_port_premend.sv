// register port before the reset mend, taken from commit 2b009ab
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
        PORT_DONE
    } port_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    port_state_t port_state;
    logic        request;
    logic        ack_seen;
    logic        hold_write;
    logic [7:0]  hold_address;
    logic [31:0] hold_wdata;

    core_state_t core_state;
    logic        request_seen;
    logic        acknowledge;
    logic        cancelled;
    logic [31:0] hold_rdata;

    // reg_clk side

    ase_sync u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (acknowledge),
        .sync_out (ack_seen)
    );

    // a new access starts only once the core has dropped its acknowledge, so the held
    // request never changes while the core may still read it
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state <= PORT_IDLE;
            request    <= 1'b0;
            reg_ack    <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (reg_req && !ack_seen) begin
                        request    <= 1'b1;
                        port_state <= PORT_WAIT;
                    end
                end
                PORT_WAIT: begin
                    if (ack_seen && core_alive) begin
                        request    <= 1'b0;
                        reg_ack    <= 1'b1;
                        port_state <= PORT_DONE;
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
        if (port_state == PORT_IDLE && reg_req && !ack_seen) begin
            hold_write   <= reg_we;
            hold_address <= reg_addr;
            hold_wdata   <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (port_state == PORT_WAIT && ack_seen && core_alive) begin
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

    assign access_valid   = (core_state == CORE_IDLE) && request_seen;
    assign access_write   = hold_write;
    assign access_address = hold_address;
    assign access_wdata   = hold_wdata;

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
