module rx_aps (
    input              clk,
    input              rst_n,

    // decision of each frame, with the analyzer's counted frame and the
    // defects after the frame's step
    input              frame_decided,
    input              frame_clean,
    input      [2:0]   frame_level,
    input      [31:0]  frame_aps,
    input      [2:0]   frame_pm_stat,
    input              sm_tsf_step,
    input              pm_signal_step,

    // live hold, for APS_STATUS and the restart at its start
    input              sm_tsf,
    input              pm_signal,

    // APS_CHANGE bits to clear, in the clock of the host write
    input      [7:0]   change_clear,

    output     [255:0] accepted,
    output reg [7:0]   change,
    output     [15:0]  status,

    // to the event log in the decision clock, with the new value in place
    output     [7:0]   change_event,
    output     [255:0] change_data
);

    wire pm_stat_signal = frame_pm_stat == 3'b111 || frame_pm_stat == 3'b110 || frame_pm_stat == 3'b101;
    wire frame_held = !frame_clean || sm_tsf_step || pm_signal_step;
    wire qualified = !frame_held && !pm_stat_signal;

    // restart of every level
    reg  hold_before;
    wire hold_now = sm_tsf || pm_signal;
    wire hold_start = hold_now && !hold_before;
    wire restart = hold_start || (frame_decided && frame_held);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hold_before <= 1'b0;
        else
            hold_before <= hold_now;

    wire [7:0] accept_now;
    reg  [7:0] ever;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_level
            reg  [31:0] last;
            reg  [1:0]  run;
            reg  [31:0] value;

            wire        here = frame_decided && frame_level == l;

            // a hold that starts in a decision clock empties the run before the frame counts
            wire [1:0]  run_now = hold_start ? 2'd0 : run;
            wire [1:0]  run_next = frame_aps != last || run_now == 2'd0 ? 2'd1
                                 : run_now == 2'd3 ? 2'd3 : run_now + 2'd1;

            assign accept_now[l] = here && qualified && run_next == 2'd3;
            assign change_event[l] = accept_now[l] && frame_aps != value;
            assign accepted[32*l +: 32] = value;
            assign change_data[32*l +: 32] = change_event[l] ? frame_aps : value;

            // run and accepted value
            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    last <= 32'd0;
                    run <= 2'd0;
                    value <= 32'd0;
                end else begin
                    if (here && qualified) begin
                        last <= frame_aps;
                        run <= run_next;
                    end else if (here || restart)
                        run <= 2'd0;
                    if (accept_now[l])
                        value <= frame_aps;
                end
        end
    endgenerate

    // a host clear loses to an acceptance in the same clock
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ever <= 8'd0;
            change <= 8'd0;
        end else begin
            ever <= ever | accept_now;
            change <= (change & ~change_clear) | change_event;
        end

    assign status = {{8{sm_tsf || pm_signal}}, ever};

endmodule
