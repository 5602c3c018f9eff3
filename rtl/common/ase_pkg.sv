package ase_pkg;

    // partition timing seen at its ports
    localparam int PART_LATENCY = 10;
    localparam int CAP_SETTLE   = 4;

    // geometry
    localparam int CHANNELS     = 64;
    localparam int LANES        = 16;
    localparam int COLUMNS      = 64;
    localparam int ROWS         = 96;
    localparam int BEATS        = 1024;

    // envelope pass may still run this long when a frame's first transmit is offered
    localparam int ENV_READY_LEAD = 1792;

    // shared square root: root bits two a stage up to bit 9, then one a stage
    localparam int SQRT_LATENCY   = 14;

endpackage
