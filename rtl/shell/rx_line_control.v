module rx_line_control #(
    parameter LOS_CLOCKS    = 120,
    parameter STEADY_CLOCKS = 6000,
    parameter SETTLE_CLOCKS = 64
) (
    input             clk,
    input             rst_n,
    input             host_hold,
    input             clock_active,
    input             line_in_reset,
    input      [83:0] taps,

    output            line_request,
    output            line_down,
    output            los,
    output reg [15:0] los_count,
    output            sync_running,
    output            eclk_stop,
    output            divider_reset,
    output reg        delay_load_n,
    output reg [11:0] delay_move
);

    localparam WAIT_STEADY = 3'd0;
    localparam HOST_HOLD   = 3'd1;
    localparam LOAD        = 3'd2;
    localparam SYNC        = 3'd3;
    localparam SETTLE      = 3'd4;
    localparam RUN         = 3'd5;

    reg [2:0] state;

    // clock presence
    localparam [6:0]  LOS_LIMIT    = LOS_CLOCKS;
    localparam [13:0] STEADY_LIMIT = STEADY_CLOCKS;
    localparam [6:0]  SETTLE_LIMIT = SETTLE_CLOCKS;

    reg  [6:0]  idle_count;
    reg  [13:0] steady_count;
    wire        ignore_gap = state == SYNC || state == SETTLE;
    wire        clock_lost = idle_count == LOS_LIMIT;
    wire        present = idle_count < 7'd8;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            idle_count <= 7'd0;
            steady_count <= 14'd0;
        end else begin
            if (clock_active || ignore_gap)
                idle_count <= 7'd0;
            else if (!clock_lost)
                idle_count <= idle_count + 1'b1;

            if (!present)
                steady_count <= 14'd0;
            else if (steady_count != STEADY_LIMIT)
                steady_count <= steady_count + 1'b1;
        end

    // edge-clock sync and delay taps
    reg        sync_start;
    wire       sync_busy;
    reg  [9:0] load_step;
    wire [7:0] tap_step = load_step[9:2];
    wire       load_done = load_step == 10'h3ff;
    reg  [6:0] settle_count;

    eclk_sync_sequence sync (
        .clk(clk),
        .rst_n(rst_n),
        .start(sync_start),
        .stop(eclk_stop),
        .divider_reset(divider_reset),
        .busy(sync_busy)
    );

    // The DELAYF tap is reloaded to zero and then stepped once per MOVE
    // pulse, so a lane with tap t sees t pulses of two clocks high and two
    // low, all while the line is held in reset.
    integer l;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            delay_load_n <= 1'b0;
            delay_move <= 12'd0;
        end else begin
            delay_load_n <= !(state == LOAD && load_step < 10'd8);
            for (l = 0; l < 12; l = l + 1)
                delay_move[l] <= state == LOAD && load_step[1] == 1'b0 &&
                                 tap_step >= 8'd2 && tap_step - 8'd2 < {1'b0, taps[7*l +: 7]};
        end

    // line state
    reg los_declared;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= WAIT_STEADY;
            los_declared <= 1'b0;
            los_count <= 16'd0;
            load_step <= 10'd0;
            settle_count <= 7'd0;
            sync_start <= 1'b0;
        end else begin
            sync_start <= 1'b0;

            if (host_hold) begin
                state <= HOST_HOLD;
                los_declared <= 1'b0;
            end else
                case (state)
                    HOST_HOLD:
                        state <= WAIT_STEADY;

                    WAIT_STEADY: begin
                        if (clock_lost && !los_declared) begin
                            los_declared <= 1'b1;
                            if (los_count != 16'hffff)
                                los_count <= los_count + 1'b1;
                        end
                        load_step <= 10'd0;
                        if (steady_count == STEADY_LIMIT && line_in_reset)
                            state <= LOAD;
                    end

                    LOAD: begin
                        load_step <= load_step + 1'b1;
                        if (clock_lost)
                            state <= WAIT_STEADY;
                        else if (load_done) begin
                            state <= SYNC;
                            sync_start <= 1'b1;
                        end
                    end

                    SYNC: begin
                        settle_count <= 7'd0;
                        if (!sync_busy && !sync_start)
                            state <= SETTLE;
                    end

                    SETTLE: begin
                        settle_count <= settle_count + 1'b1;
                        if (settle_count == SETTLE_LIMIT)
                            state <= RUN;
                    end

                    RUN: begin
                        los_declared <= 1'b0;
                        if (clock_lost) begin
                            state <= WAIT_STEADY;
                            los_declared <= 1'b1;
                            if (los_count != 16'hffff)
                                los_count <= los_count + 1'b1;
                        end
                    end

                    default:
                        state <= WAIT_STEADY;
                endcase
        end

    // line_down leaves a flop of its own, set in the clock in which state
    // leaves RUN and cleared in the clock in which it enters it, so that it
    // equals state != RUN without a decode between the flop and the core
    reg running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= !host_hold && ((state == SETTLE && settle_count == SETTLE_LIMIT)
                                      || (state == RUN && !clock_lost));

    assign line_request = state != RUN;
    assign line_down = !running;
    assign los = los_declared;
    assign sync_running = ignore_gap;

endmodule
