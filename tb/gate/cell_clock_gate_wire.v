module cell_clock_gate (
    input  clk_in,
    input  enable,
    input  test_enable,
    output clk_out
);

    // reference build: every flop sees every clock and only its own enable
    assign clk_out = clk_in;

endmodule
