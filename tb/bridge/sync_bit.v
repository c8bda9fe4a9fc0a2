module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input      clk,
    input      rst_n,
    input      d,
    output reg q
);

    // With bridge_tb.late_rise set, a change of d to 1 reaches meta one clock
    // late, as a first flop does when its input arrives late or resolves late.
    // Each bit decides on its own, so a bus crossed bit by bit shows its skew.
    reg meta;
    reg waited;
    wire hold = bridge_tb.late_rise && d && !meta && !waited;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            meta <= RESET_VALUE;
            q <= RESET_VALUE;
            waited <= 1'b0;
        end else begin
            waited <= hold;
            if (!hold)
                meta <= d;
            q <= meta;
        end

endmodule
