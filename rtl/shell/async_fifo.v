module async_fifo #(
    parameter WIDTH           = 128,
    parameter DEPTH           = 512,
    parameter OUTPUT_REGISTER = 0
) (
    input                      wr_clk,
    input                      wr_rst_n,
    input                      wr_en,
    input  [WIDTH-1:0]         wr_data,
    output                     wr_ready,
    output                     wr_full,
    output [$clog2(DEPTH):0]   wr_level,

    input                      rd_clk,
    input                      rd_rst_n,
    input                      rd_en,
    output reg                 rd_valid,
    output [WIDTH-1:0]         rd_data,
    output                     rd_ready,
    output                     rd_empty
);

    localparam ADDR_WIDTH = $clog2(DEPTH);

    function [ADDR_WIDTH:0] gray_to_binary;
        input [ADDR_WIDTH:0] gray;
        integer i;
        begin
            gray_to_binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // each side transfers only once it sees the other out of reset
    reg  wr_running;
    reg  rd_running;
    wire rd_running_wr;
    wire wr_running_rd;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n)
            wr_running <= 1'b0;
        else
            wr_running <= 1'b1;

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)
            rd_running <= 1'b0;
        else
            rd_running <= 1'b1;

    sync_bit rd_running_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(rd_running),
        .q(rd_running_wr)
    );

    sync_bit wr_running_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(wr_running),
        .q(wr_running_rd)
    );

    assign wr_ready = wr_running && rd_running_wr;
    assign rd_ready = rd_running && wr_running_rd;

    // write pointer
    // Full is registered from the Gray codes against the synchronized read
    // pointer of the same clock, so it can only be pessimistic by a clock.
    // The pointer after the next write is kept ready in its own registers.
    reg  [ADDR_WIDTH:0] write_binary;
    reg  [ADDR_WIDTH:0] write_gray;
    reg  [ADDR_WIDTH:0] write_binary_next;
    reg  [ADDR_WIDTH:0] write_gray_next;
    reg  [ADDR_WIDTH-1:0] read_binary;
    reg  [ADDR_WIDTH:0] read_gray;
    reg  [ADDR_WIDTH:0] read_gray_meta;
    reg  [ADDR_WIDTH:0] read_gray_sync;
    reg  [ADDR_WIDTH:0] read_binary_wr;
    reg                 full;
    wire                write = wr_en && wr_ready && !full;
    wire [ADDR_WIDTH:0] write_after_next = write_binary_next + 1'b1;
    wire [ADDR_WIDTH:0] read_gray_full = {~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_sync[ADDR_WIDTH-2:0]};

    assign wr_full = full;
    assign wr_level = write_binary - read_binary_wr;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            write_binary <= {(ADDR_WIDTH + 1){1'b0}};
            write_gray <= {(ADDR_WIDTH + 1){1'b0}};
            write_binary_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            write_gray_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            read_gray_meta <= {(ADDR_WIDTH + 1){1'b0}};
            read_gray_sync <= {(ADDR_WIDTH + 1){1'b0}};
            read_binary_wr <= {(ADDR_WIDTH + 1){1'b0}};
            full <= 1'b0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_binary_wr <= gray_to_binary(read_gray_sync);
            full <= write ? write_gray_next == read_gray_full : write_gray == read_gray_full;
            if (write) begin
                write_binary <= write_binary_next;
                write_gray <= write_gray_next;
                write_binary_next <= write_after_next;
                write_gray_next <= write_after_next ^ (write_after_next >> 1);
            end
        end

    // read pointer, empty and the next pointer registered in the same way
    reg  [ADDR_WIDTH:0] write_gray_meta;
    reg  [ADDR_WIDTH:0] write_gray_sync;
    reg  [ADDR_WIDTH:0] read_binary_next;
    reg  [ADDR_WIDTH:0] read_gray_next;
    reg                 empty;
    wire                read = rd_en && rd_ready && !empty;
    wire [ADDR_WIDTH:0] read_after_next = read_binary_next + 1'b1;

    assign rd_empty = empty;

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            read_gray <= {(ADDR_WIDTH + 1){1'b0}};
            read_binary <= {ADDR_WIDTH{1'b0}};
            read_binary_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            read_gray_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            write_gray_meta <= {(ADDR_WIDTH + 1){1'b0}};
            write_gray_sync <= {(ADDR_WIDTH + 1){1'b0}};
            empty <= 1'b1;
            rd_valid <= 1'b0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            empty <= read ? read_gray_next == write_gray_sync : read_gray == write_gray_sync;
            rd_valid <= read;
            if (read) begin
                read_gray <= read_gray_next;
                read_binary <= read_binary_next[ADDR_WIDTH-1:0];
                read_binary_next <= read_after_next;
                read_gray_next <= read_after_next ^ (read_after_next >> 1);
            end
        end

    // With the output register the read data follows rd_valid by a clock
    // and the EBR clock-to-output leaves the read path. Only 512 x 36 tiles
    // have it here.
    generate
        if (OUTPUT_REGISTER) begin : g_registered
            localparam TILES = (WIDTH + 35) / 36;

            wire [36*TILES-1:0] write_data;
            wire [36*TILES-1:0] read_data;
            genvar t;

            assign write_data[WIDTH-1:0] = wr_data;
            if (36 * TILES > WIDTH) begin : g_pad
                assign write_data[36*TILES-1:WIDTH] = {(36 * TILES - WIDTH){1'b0}};
                /* verilator lint_off UNUSEDSIGNAL */
                wire [36*TILES-WIDTH-1:0] unused_read = read_data[36*TILES-1:WIDTH];
                /* verilator lint_on UNUSEDSIGNAL */
            end

            for (t = 0; t < TILES; t = t + 1) begin : g_tile
                ebr_pdpw16kd #(
                    .OUTPUT_REGISTER(1)
                ) tile (
                    .wr_clk(wr_clk),
                    .wr_en(write),
                    .wr_address(write_binary[8:0]),
                    .wr_data(write_data[36*t +: 36]),
                    .rd_clk(rd_clk),
                    .rd_en(read),
                    .rd_output_en(rd_valid),
                    .rd_address(read_binary[8:0]),
                    .rd_data(read_data[36*t +: 36])
                );
            end

            assign rd_data = read_data[WIDTH-1:0];
        end else begin : g_plain
            cell_sram_2p #(
                .DEPTH(DEPTH),
                .WIDTH(WIDTH)
            ) storage (
                .wr_clk(wr_clk),
                .wr_en(write),
                .wr_addr(write_binary[ADDR_WIDTH-1:0]),
                .wr_data(wr_data),
                .rd_clk(rd_clk),
                .rd_en(read),
                .rd_addr(read_binary[ADDR_WIDTH-1:0]),
                .rd_data(rd_data)
            );
        end
    endgenerate

endmodule
