// ============================================================================
// orx_ring.v : register ring node, registers and their crossings
// ============================================================================

module orx_ring (
    // ring domain
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out,
    output reg         ring_out_frame,
    output reg         cap_rate,

    // core copy of the configuration
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         cfg_run,
    output reg         cfg_rate,
    output reg  [3:0]  cfg_forget_k,
    output reg  [3:0]  cfg_sweeps,
    output reg  [3:0]  cfg_lag_win,
    output reg  [2:0]  cfg_frac_sel,
    output reg  [15:0] cfg_gain0_i,
    output reg  [15:0] cfg_gain0_q,
    output reg  [15:0] cfg_gain1_i,
    output reg  [15:0] cfg_gain1_q,
    output reg  [15:0] cfg_diag_floor,
    output reg         cfg_clear,
    output reg         cfg_sat_clear0,
    output reg         cfg_sat_clear1,

    // core status
    input  wire        st_idle,
    input  wire        st_cap_idle,
    input  wire        st_clear_busy,
    input  wire        st_sat0,
    input  wire        st_sat1,
    input  wire [5:0]  st_delay0,
    input  wire [5:0]  st_delay1,
    input  wire [8:0]  st_lo0,
    input  wire [8:0]  st_hi0,
    input  wire [8:0]  st_lo1,
    input  wire [8:0]  st_hi1,
    input  wire [15:0] st_folds0,
    input  wire [15:0] st_folds1,

    // rate mux enables
    input  wire        en_w,
    input  wire        en_n,

    // capture copy of the gain steps
    input  wire        cap_clk,
    input  wire        cap_rst_n,
    output reg  [5:0]  cap_gain_step0,
    output reg  [5:0]  cap_gain_step1
);

    localparam [7:0]  NODE_ADDRESS = 8'h12;
    localparam [15:0] ID_VALUE     = 16'h4F58;

    // register addresses
    localparam [6:0] ADDR_ID         = 7'h00;
    localparam [6:0] ADDR_CTRL       = 7'h01;
    localparam [6:0] ADDR_CAP_RATE   = 7'h02;
    localparam [6:0] ADDR_FORGET_K   = 7'h03;
    localparam [6:0] ADDR_SWEEPS     = 7'h04;
    localparam [6:0] ADDR_LAG_WIN    = 7'h05;
    localparam [6:0] ADDR_FRAC_SEL   = 7'h06;
    localparam [6:0] ADDR_GAIN0_I    = 7'h07;
    localparam [6:0] ADDR_GAIN0_Q    = 7'h08;
    localparam [6:0] ADDR_GAIN1_I    = 7'h09;
    localparam [6:0] ADDR_GAIN1_Q    = 7'h0A;
    localparam [6:0] ADDR_DIAG_FLOOR = 7'h0B;
    localparam [6:0] ADDR_GAIN_STEP  = 7'h0C;
    localparam [6:0] ADDR_STATUS     = 7'h10;
    localparam [6:0] ADDR_DELAY0     = 7'h11;
    localparam [6:0] ADDR_DELAY1     = 7'h12;
    localparam [6:0] ADDR_WIN0_LO    = 7'h13;
    localparam [6:0] ADDR_WIN0_HI    = 7'h14;
    localparam [6:0] ADDR_WIN1_LO    = 7'h15;
    localparam [6:0] ADDR_WIN1_HI    = 7'h16;
    localparam [6:0] ADDR_FOLDS0     = 7'h17;
    localparam [6:0] ADDR_FOLDS1     = 7'h18;

    // reset values
    localparam [3:0]  RESET_FORGET_K   = 4'd4;
    localparam [3:0]  RESET_SWEEPS     = 4'd4;
    localparam [3:0]  RESET_LAG_WIN    = 4'd8;
    localparam [15:0] RESET_GAIN_I     = 16'h4000;
    localparam [15:0] RESET_DIAG_FLOOR = 16'h0040;

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------
    // A frame flag starts byte 0; the index then counts modulo 4. An access
    // opens only at byte 1 after a flagged byte 0 that holds the node
    // address, so bytes outside a frame, and after a ring reset until the
    // first flag, always pass unchanged.
    reg [1:0] last_index;

    wire [1:0] byte_index = ring_in_frame ? 2'd0 : last_index + 2'd1;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            last_index <= 2'd0;
        end else begin
            last_index <= byte_index;
        end
    end

    wire at_byte1 = (byte_index == 2'd1);
    wire at_byte2 = (byte_index == 2'd2);
    wire at_byte3 = (byte_index == 2'd3);

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    reg       node_hit;
    reg       access_active;
    reg       access_write;
    reg [6:0] access_register;
    reg [7:0] held_byte;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            node_hit <= 1'b0;
        end else begin
            node_hit <= ring_in_frame & (ring_in == NODE_ADDRESS);
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            access_active   <= 1'b0;
            access_write    <= 1'b0;
            access_register <= 7'd0;
        end else if (at_byte1) begin
            access_active   <= node_hit;
            access_write    <= ring_in[7];
            access_register <= ring_in[6:0];
        end
    end

    wire read_byte2  = at_byte2 & access_active & ~access_write;
    wire read_byte3  = at_byte3 & access_active & ~access_write;
    wire write_byte3 = at_byte3 & access_active & access_write;

    wire [15:0] write_data = {ring_in, held_byte};

    // ------------------------------------------------------------------------
    // Ring registers
    // ------------------------------------------------------------------------
    reg        ring_run;
    reg [3:0]  ring_forget_k;
    reg [3:0]  ring_sweeps;
    reg [3:0]  ring_lag_win;
    reg [2:0]  ring_frac_sel;
    reg [15:0] ring_gain0_i;
    reg [15:0] ring_gain0_q;
    reg [15:0] ring_gain1_i;
    reg [15:0] ring_gain1_q;
    reg [15:0] ring_diag_floor;
    reg [5:0]  ring_gain_step0;
    reg [5:0]  ring_gain_step1;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_run        <= 1'b0;
            cap_rate        <= 1'b0;
            ring_forget_k   <= RESET_FORGET_K;
            ring_sweeps     <= RESET_SWEEPS;
            ring_lag_win    <= RESET_LAG_WIN;
            ring_frac_sel   <= 3'd0;
            ring_gain0_i    <= RESET_GAIN_I;
            ring_gain0_q    <= 16'd0;
            ring_gain1_i    <= RESET_GAIN_I;
            ring_gain1_q    <= 16'd0;
            ring_diag_floor <= RESET_DIAG_FLOOR;
            ring_gain_step0 <= 6'd0;
            ring_gain_step1 <= 6'd0;
        end else if (write_byte3) begin
            case (access_register)
                ADDR_CTRL:       ring_run        <= write_data[0];
                ADDR_CAP_RATE:   cap_rate        <= write_data[0];
                ADDR_FORGET_K:   ring_forget_k   <= write_data[3:0];
                ADDR_SWEEPS:     ring_sweeps     <= write_data[3:0];
                ADDR_LAG_WIN:    ring_lag_win    <= write_data[3:0];
                ADDR_FRAC_SEL:   ring_frac_sel   <= write_data[2:0];
                ADDR_GAIN0_I:    ring_gain0_i    <= write_data;
                ADDR_GAIN0_Q:    ring_gain0_q    <= write_data;
                ADDR_GAIN1_I:    ring_gain1_i    <= write_data;
                ADDR_GAIN1_Q:    ring_gain1_q    <= write_data;
                ADDR_DIAG_FLOOR: ring_diag_floor <= write_data;
                ADDR_GAIN_STEP: begin
                    ring_gain_step0 <= write_data[5:0];
                    ring_gain_step1 <= write_data[13:8];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Receiving domains out of reset, as the ring sees them
    // ------------------------------------------------------------------------
    // A domain whose clock is stopped stays in reset after the ring has left
    // it, and its toggle synchroniser and seen flag leave reset at 0. While
    // the ring sees the core or the capture domain in reset, it holds that
    // domain's toggle at 0 and writes only the registers. Once the domain is
    // out of reset the toggle flips once more (a resend), so the domain takes
    // the registers as they stand, whatever the number of writes in between.
    wire core_live;
    wire cap_live;

    orx_sync #(
        .WIDTH (2)
    ) u_live_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     ({cap_rst_n, core_rst_n}),
        .q     ({cap_live, core_live})
    );

    // A write commits at the next edge. A resend waits past it, so that the
    // registers stay stable for two ring cycles (20 ns) after any flip.
    wire write_next = at_byte2 & access_active & access_write;

    // ------------------------------------------------------------------------
    // Configuration transfer to the core
    // ------------------------------------------------------------------------
    // Every write that the core must see toggles config_toggle at the edge
    // that writes the register. The core copies the registers and the event
    // bits when it sees the toggle. They stay stable until the next write,
    // one frame (4 ring_clk cycles) later at the earliest, or two cycles
    // after a resend, while the core samples within 4 core_clk cycles, so
    // each write arrives alone, in order. The events of writes made while the
    // core is in reset are dropped, since its reset clears what they clear.
    reg config_toggle;
    reg config_resend;
    reg event_clear;
    reg event_sat_clear0;
    reg event_sat_clear1;

    wire config_write = write_byte3 &
                        (((access_register >= ADDR_CTRL) & (access_register <= ADDR_DIAG_FLOOR)) |
                         (access_register == ADDR_STATUS));

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            config_toggle    <= 1'b0;
            config_resend    <= 1'b0;
            event_clear      <= 1'b0;
            event_sat_clear0 <= 1'b0;
            event_sat_clear1 <= 1'b0;
        end else if (!core_live) begin
            config_toggle    <= 1'b0;
            config_resend    <= 1'b1;
            event_clear      <= 1'b0;
            event_sat_clear0 <= 1'b0;
            event_sat_clear1 <= 1'b0;
        end else if (config_write | (config_resend & ~write_next)) begin
            config_toggle    <= ~config_toggle;
            config_resend    <= 1'b0;
            event_clear      <= config_write & (access_register == ADDR_CTRL) & write_data[1];
            event_sat_clear0 <= config_write & (access_register == ADDR_STATUS) & write_data[5];
            event_sat_clear1 <= config_write & (access_register == ADDR_STATUS) & write_data[6];
        end
    end

    wire config_toggle_core;
    reg  config_seen;

    orx_sync u_config_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (config_toggle),
        .q     (config_toggle_core)
    );

    wire config_new = config_toggle_core ^ config_seen;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            config_seen    <= 1'b0;
            cfg_clear      <= 1'b0;
            cfg_sat_clear0 <= 1'b0;
            cfg_sat_clear1 <= 1'b0;
        end else begin
            config_seen    <= config_toggle_core;
            cfg_clear      <= config_new & event_clear;
            cfg_sat_clear0 <= config_new & event_sat_clear0;
            cfg_sat_clear1 <= config_new & event_sat_clear1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_run        <= 1'b0;
            cfg_rate       <= 1'b0;
            cfg_forget_k   <= RESET_FORGET_K;
            cfg_sweeps     <= RESET_SWEEPS;
            cfg_lag_win    <= RESET_LAG_WIN;
            cfg_frac_sel   <= 3'd0;
            cfg_gain0_i    <= RESET_GAIN_I;
            cfg_gain0_q    <= 16'd0;
            cfg_gain1_i    <= RESET_GAIN_I;
            cfg_gain1_q    <= 16'd0;
            cfg_diag_floor <= RESET_DIAG_FLOOR;
        end else if (config_new) begin
            cfg_run        <= ring_run;
            cfg_rate       <= cap_rate;
            cfg_forget_k   <= ring_forget_k;
            cfg_sweeps     <= ring_sweeps;
            cfg_lag_win    <= ring_lag_win;
            cfg_frac_sel   <= ring_frac_sel;
            cfg_gain0_i    <= ring_gain0_i;
            cfg_gain0_q    <= ring_gain0_q;
            cfg_gain1_i    <= ring_gain1_i;
            cfg_gain1_q    <= ring_gain1_q;
            cfg_diag_floor <= ring_diag_floor;
        end
    end

    // ------------------------------------------------------------------------
    // Gain step transfer to the capture domain
    // ------------------------------------------------------------------------
    // Same scheme as the configuration, resend included: a GAIN_STEP write
    // toggles, and the capture domain copies within 4 capture cycles
    // (16.3 ns in narrow mode).
    reg  gain_step_toggle;
    reg  gain_step_resend;
    wire gain_step_toggle_cap;
    reg  gain_step_seen;

    wire gain_step_write = write_byte3 & (access_register == ADDR_GAIN_STEP);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            gain_step_toggle <= 1'b0;
            gain_step_resend <= 1'b0;
        end else if (!cap_live) begin
            gain_step_toggle <= 1'b0;
            gain_step_resend <= 1'b1;
        end else if (gain_step_write | (gain_step_resend & ~write_next)) begin
            gain_step_toggle <= ~gain_step_toggle;
            gain_step_resend <= 1'b0;
        end
    end

    orx_sync u_gain_step_sync (
        .clk   (cap_clk),
        .rst_n (cap_rst_n),
        .d     (gain_step_toggle),
        .q     (gain_step_toggle_cap)
    );

    wire gain_step_new = gain_step_toggle_cap ^ gain_step_seen;

    always @(posedge cap_clk) begin
        if (!cap_rst_n) begin
            gain_step_seen <= 1'b0;
            cap_gain_step0 <= 6'd0;
            cap_gain_step1 <= 6'd0;
        end else begin
            gain_step_seen <= gain_step_toggle_cap;
            if (gain_step_new) begin
                cap_gain_step0 <= ring_gain_step0;
                cap_gain_step1 <= ring_gain_step1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status snapshot from the core
    // ------------------------------------------------------------------------
    // Request/acknowledge loop that runs all the time. The core captures its
    // status when it sees a new request and holds it; the ring copies it when
    // the acknowledge returns, then asks again. One round takes 3 ring_clk
    // cycles, so a snapshot is at most 6 cycles old.
    localparam STATUS_BITS = 85;

    wire [STATUS_BITS-1:0] status_now = {st_folds1, st_folds0,
                                         st_hi1, st_lo1, st_hi0, st_lo0,
                                         st_delay1, st_delay0,
                                         st_sat1, st_sat0,
                                         st_clear_busy, st_cap_idle, st_idle};

    reg                    status_request;
    wire                   status_request_core;
    reg                    status_ack;
    wire                   status_ack_ring;
    reg  [STATUS_BITS-1:0] status_held;
    reg  [STATUS_BITS-1:0] status_snapshot;

    orx_sync u_status_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (status_request),
        .q     (status_request_core)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            status_ack  <= 1'b0;
            status_held <= {STATUS_BITS{1'b0}};
        end else if (status_request_core != status_ack) begin
            status_ack  <= status_request_core;
            status_held <= status_now;
        end
    end

    orx_sync u_status_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_ack),
        .q     (status_ack_ring)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_request  <= 1'b0;
            status_snapshot <= {STATUS_BITS{1'b0}};
        end else if (status_ack_ring == status_request) begin
            status_request  <= ~status_request;
            status_snapshot <= status_held;
        end
    end

    wire        snap_idle       = status_snapshot[0];
    wire        snap_cap_idle   = status_snapshot[1];
    wire        snap_clear_busy = status_snapshot[2];
    wire        snap_sat0       = status_snapshot[3];
    wire        snap_sat1       = status_snapshot[4];
    wire [5:0]  snap_delay0     = status_snapshot[10:5];
    wire [5:0]  snap_delay1     = status_snapshot[16:11];
    wire [8:0]  snap_lo0        = status_snapshot[25:17];
    wire [8:0]  snap_hi0        = status_snapshot[34:26];
    wire [8:0]  snap_lo1        = status_snapshot[43:35];
    wire [8:0]  snap_hi1        = status_snapshot[52:44];
    wire [15:0] snap_folds0     = status_snapshot[68:53];
    wire [15:0] snap_folds1     = status_snapshot[84:69];

    // rate mux enables
    wire [1:0] enable_ring;

    orx_sync #(
        .WIDTH (2)
    ) u_enable_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     ({en_n, en_w}),
        .q     (enable_ring)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg [15:0] read_value;

    always @(*) begin
        case (access_register)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_CTRL:       read_value = {15'd0, ring_run};
            ADDR_CAP_RATE:   read_value = {15'd0, cap_rate};
            ADDR_FORGET_K:   read_value = {12'd0, ring_forget_k};
            ADDR_SWEEPS:     read_value = {12'd0, ring_sweeps};
            ADDR_LAG_WIN:    read_value = {12'd0, ring_lag_win};
            ADDR_FRAC_SEL:   read_value = {13'd0, ring_frac_sel};
            ADDR_GAIN0_I:    read_value = ring_gain0_i;
            ADDR_GAIN0_Q:    read_value = ring_gain0_q;
            ADDR_GAIN1_I:    read_value = ring_gain1_i;
            ADDR_GAIN1_Q:    read_value = ring_gain1_q;
            ADDR_DIAG_FLOOR: read_value = ring_diag_floor;
            ADDR_GAIN_STEP:  read_value = {2'd0, ring_gain_step1, 2'd0, ring_gain_step0};
            ADDR_STATUS:     read_value = {9'd0, snap_sat1, snap_sat0, enable_ring,
                                           snap_clear_busy, snap_cap_idle, snap_idle};
            ADDR_DELAY0:     read_value = {10'd0, snap_delay0};
            ADDR_DELAY1:     read_value = {10'd0, snap_delay1};
            ADDR_WIN0_LO:    read_value = {7'd0, snap_lo0};
            ADDR_WIN0_HI:    read_value = {7'd0, snap_hi0};
            ADDR_WIN1_LO:    read_value = {7'd0, snap_lo1};
            ADDR_WIN1_HI:    read_value = {7'd0, snap_hi1};
            ADDR_FOLDS0:     read_value = snap_folds0;
            ADDR_FOLDS1:     read_value = snap_folds1;
            default:         read_value = 16'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------
    // A read puts the low byte out in place of byte 2 and keeps the high byte
    // for byte 3, so both bytes come from one sample of the register. A write
    // keeps byte 2 for the commit at byte 3.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            held_byte <= 8'd0;
        end else if (at_byte2) begin
            held_byte <= access_write ? ring_in : read_value[15:8];
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out       <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= ring_in_frame;
            if (read_byte2) begin
                ring_out <= read_value[7:0];
            end else if (read_byte3) begin
                ring_out <= held_byte;
            end else begin
                ring_out <= ring_in;
            end
        end
    end

endmodule
