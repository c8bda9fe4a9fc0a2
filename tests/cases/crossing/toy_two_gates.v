module toy (
    input        osc_25m,
    output [4:0] led
);

    wire pll_feedback;
    wire core_clk;
    wire lock;

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(12),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(10),
        .CLKOS2_CPHASE(9),
        .CLKOS2_FPHASE(0)
    ) pll (
        .CLKI(osc_25m),
        .CLKFB(pll_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_feedback),
        .CLKOS(),
        .CLKOS2(core_clk),
        .CLKOS3(),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    reg [31:0] free_count;

    always @(posedge core_clk or negedge lock)
        if (!lock)
            free_count <= 32'd0;
        else
            free_count <= free_count + 32'd1;

    // gated branch, open on one clock in eight
    wire gate_enable = free_count[2:0] == 3'd0;
    wire gated_clk;

    cell_clock_gate clock_gate (
        .clk_in      (core_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .clk_out     (gated_clk)
    );

    reg [31:0] gated_sum;

    always @(posedge gated_clk or negedge lock)
        if (!lock)
            gated_sum <= 32'd0;
        else
            gated_sum <= gated_sum + free_count;

    wire gated_clk_2;

    cell_clock_gate clock_gate_2 (
        .clk_in      (core_clk),
        .enable      (free_count[2:0] == 3'd4),
        .test_enable (1'b0),
        .clk_out     (gated_clk_2)
    );

    reg [11:0] second_sum;

    always @(posedge gated_clk_2 or negedge lock)
        if (!lock)
            second_sum <= 12'd0;
        else
            second_sum <= second_sum ^ (gated_sum[31:20] % gated_sum[11:0]);

    reg [31:0] folded;

    always @(posedge core_clk or negedge lock)
        if (!lock)
            folded <= 32'd0;
        else
            folded <= folded ^ gated_sum ^ {20'd0, second_sum};

    // a slow toggle into core_clk through a synchronizer
    reg slow_toggle;
    wire synced;

    always @(posedge osc_25m)
        slow_toggle <= !slow_toggle;

    sync_bit toy_sync (
        .clk   (core_clk),
        .rst_n (lock),
        .d     (slow_toggle),
        .q     (synced)
    );

    assign led = {synced, ^folded[31:16], ^folded[15:0], gated_sum[31], lock};

endmodule
