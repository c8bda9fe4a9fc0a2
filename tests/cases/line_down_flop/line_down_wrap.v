// line_down of rx_line_control against its state decode: ok is high when
// the flop that drives line_down equals state != RUN (line_request)
module wrap(input clk, input rst_n, input host_hold, input clock_active, input line_in_reset, input [83:0] taps, output ok);
    wire line_request, line_down;
    rx_line_control dut(.clk(clk), .rst_n(rst_n), .host_hold(host_hold), .clock_active(clock_active),
        .line_in_reset(line_in_reset), .taps(taps), .line_request(line_request), .line_down(line_down),
        .los(), .los_count(), .sync_running(), .eclk_stop(), .divider_reset(), .delay_load_n(), .delay_move());
    assign ok = line_down == line_request;
endmodule
