module line_tx #(
    parameter HIGH_MARK = 32
) (
    input             core_clk,
    input             core_rst_n,
    input             tx_valid,
    input     [127:0] tx_data,
    output reg        tx_ready,
    input             train_enable,
    output            underflow,

    input             tx_sclk,
    input             tx_rst_n,
    output reg [47:0] lane_bits
);

    localparam [9:0] MARK = HIGH_MARK;

    // fifo write side
    wire       write_ready;
    wire [9:0] write_level;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            tx_ready <= 1'b0;
        else
            tx_ready <= write_ready && write_level < MARK;

    // fifo read side, one word ahead of the gearbox
    // The read is decided a clock ahead in read_slot (no read in flight, and
    // the gearbox's word free or taken), so the read enable of the pointers
    // and EBRs is one LUT behind flops.
    wire         read;
    wire         read_ready;
    wire         read_valid;
    wire [127:0] read_data;
    wire         read_empty;
    reg          read_slot;
    wire         slot_free_next;

    // the testbench counts the gearbox's words here
    /* verilator lint_off UNUSEDSIGNAL */
    wire         word_take;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read = read_slot && !read_empty;

    always @(posedge tx_sclk or negedge tx_rst_n)
        if (!tx_rst_n)
            read_slot <= 1'b1;
        else
            read_slot <= !(read && read_ready) && slot_free_next;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH(128),
        .DEPTH(512),
        .OUTPUT_REGISTER(1)
    ) fifo (
        .wr_clk(core_clk),
        .wr_rst_n(core_rst_n),
        .wr_en(tx_valid),
        .wr_data(tx_data),
        .wr_ready(write_ready),
        .wr_full(),
        .wr_level(write_level),
        .rd_clk(tx_sclk),
        .rd_rst_n(tx_rst_n),
        .rd_en(read),
        .rd_valid(read_valid),
        .rd_data(read_data),
        .rd_ready(read_ready),
        .rd_empty(read_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [47:0] line_word;
    wire        underflow_line;

    gearbox_128_48 gearbox (
        .clk(tx_sclk),
        .rst_n(tx_rst_n),
        .word_arrives(read_valid),
        .word(read_data),
        .word_take(word_take),
        .slot_free_next(slot_free_next),
        .out_data(line_word),
        .underflow(underflow_line)
    );

    sync_bit underflow_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(underflow_line),
        .q(underflow)
    );

    // training pattern, prbs-7 x^7 + x^6 + 1, the same on every lane
    wire train_enable_line;

    sync_bit train_sync (
        .clk(tx_sclk),
        .rst_n(tx_rst_n),
        .d(train_enable),
        .q(train_enable_line)
    );

    reg  [6:0]  prbs;
    wire [10:0] prbs_stream;

    assign prbs_stream[10:4] = prbs;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_prbs
            assign prbs_stream[3-k] = prbs_stream[9-k] ^ prbs_stream[10-k];
        end
    endgenerate

    always @(posedge tx_sclk or negedge tx_rst_n)
        if (!tx_rst_n)
            prbs <= 7'h7f;
        else
            prbs <= prbs_stream[6:0];

    // line word to lanes, slot 0 in the msb of each nibble
    integer s;

    always @(posedge tx_sclk or negedge tx_rst_n)
        if (!tx_rst_n)
            lane_bits <= 48'd0;
        else
            for (s = 0; s < 48; s = s + 1)
                lane_bits[4*(s % 12) + 3 - s / 12] <= train_enable_line ?
                    prbs_stream[3 - s / 12] : line_word[47-s];

endmodule
