`timescale 1ns / 1fs

module x_watch #(
    parameter NAME  = "",
    parameter WIDTH = 1
) (
    input             enable,
    input [WIDTH-1:0] value
);

    integer entries = 0;
    reg     unknown = 1'b0;
    real    first = 0.0;
    real    known_again = 0.0;

    initial top_x_check.watched = top_x_check.watched + 1;

    // a value that stays unknown makes no further event, so entries are counted
    always @(value or enable)
        if (enable && ^value === 1'bx) begin
            if (!unknown) begin
                if (entries == 0)
                    first = $realtime;
                if (entries < 10)
                    $display("%0.3f ns  unknown  %0s = %b", $realtime, NAME, value);
                entries = entries + 1;
                top_x_check.unknown_entries = top_x_check.unknown_entries + 1;
            end
            unknown = 1'b1;
        end else if (unknown && ^value !== 1'bx) begin
            unknown = 1'b0;
            known_again = $realtime;
            $display("%0.3f ns  known    %0s = %b", $realtime, NAME, value);
        end

    always @(posedge top_x_check.summary)
        if (entries != 0 && unknown)
            $display("%0s  unknown %0d times, first at %0.3f ns, still unknown at the end", NAME, entries, first);
        else if (entries != 0)
            $display("%0s  unknown %0d times, first at %0.3f ns, last known again at %0.3f ns",
                     NAME, entries, first, known_again);

endmodule
