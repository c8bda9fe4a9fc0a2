module rx_event_log (
    input              clk,
    input              rst_n,
    input      [47:0]  time_now,

    // DEFECTS and accepted APS/PCC words after the change, slot s in bits 32s + 31 to 32s
    input      [7:0]   defect_change,
    input      [47:0]  defect_time,
    input      [255:0] defect_data,
    input      [7:0]   aps_change,
    input      [255:0] aps_data,

    input              sdt_start,
    input      [47:0]  sdt_start_time,
    input      [31:0]  sdt_start_data,
    input              sdt_end,
    input      [47:0]  sdt_end_time,
    input      [31:0]  sdt_end_data,

    // host, entry e word k at 4e + k
    input              read,
    input      [10:0]  read_address,
    output reg         read_ready,
    output reg [31:0]  read_data,

    output reg [31:0]  event_count,
    output reg         pending,
    output     [15:0]  merges
);

    localparam SOURCES = 18;

    integer i;
    integer j;

    // sources in drain order: disruption start, disruption end, trails 0 to 7, levels 0 to 7
    wire [SOURCES-1:0]    change = {aps_change, defect_change, sdt_end, sdt_start};
    wire [48*SOURCES-1:0] change_time = {{8{time_now}}, {8{defect_time}}, sdt_end_time, sdt_start_time};
    wire [32*SOURCES-1:0] change_data = {aps_data, defect_data, sdt_end_data, sdt_start_data};

    // host read, the memory a clock after the request
    reg         read_taken;
    reg  [10:0] read_held;

    wire        read_memory = read_taken && read_held[1:0] != 2'd3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_taken <= 1'b0;
            read_held <= 11'd0;
        end else begin
            read_taken <= read;
            if (read)
                read_held <= read_address;
        end

    // ring write, one pending entry a clock
    // A write to the slot that the memory reads in the same clock waits a
    // clock with its entry pending, because the memory returns X on a read
    // and a write of one address.
    // first is the lowest pending source, held & (~held + 1), taken into a
    // flop from held_next so that the entry multiplexer into the memories
    // starts at a flop
    reg  [SOURCES-1:0]    held;
    reg  [SOURCES-1:0]    first;
    reg  [SOURCES-1:0]    held_merged;
    reg  [48*SOURCES-1:0] held_time;
    reg  [32*SOURCES-1:0] held_data;

    wire [8:0]            write_slot = event_count[8:0];
    wire                  write_go = |held && !(read_memory && read_held[10:2] == write_slot);
    wire [SOURCES-1:0]    drained = write_go ? first : {SOURCES{1'b0}};
    wire [SOURCES-1:0]    merging = change & held & ~drained;
    wire [SOURCES-1:0]    held_next = held & ~drained | change;
    wire [SOURCES-1:0]    first_next = held_next & (~held_next + 1'b1);
    wire [7*SOURCES-1:0]  kind;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            first <= {SOURCES{1'b0}};
        else
            first <= first_next;

    genvar s;

    generate
        for (s = 0; s < SOURCES; s = s + 1) begin : g_source
            localparam integer TYPE = s == 0 ? 2 : s == 1 ? 3 : s < 10 ? 0 : 1;
            localparam integer NUMBER = s < 2 ? 0 : s - 2;

            assign kind[7*s +: 7] = {TYPE[3:0], NUMBER[2:0]};

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    held[s] <= 1'b0;
                    held_merged[s] <= 1'b0;
                    held_time[48*s +: 48] <= 48'd0;
                    held_data[32*s +: 32] <= 32'd0;
                end else begin
                    held[s] <= held_next[s];
                    if (change[s]) begin
                        held_merged[s] <= merging[s];
                        held_data[32*s +: 32] <= change_data[32*s +: 32];
                        if (!merging[s])
                            held_time[48*s +: 48] <= change_time[48*s +: 48];
                    end
                end
        end
    endgenerate

    // entry of the first pending source
    reg [47:0] first_time;
    reg [31:0] first_data;
    reg        first_merged;
    reg [6:0]  first_kind;

    always @* begin
        first_time = 48'd0;
        first_data = 32'd0;
        first_merged = 1'b0;
        first_kind = 7'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            first_time = first_time | (held_time[48*i +: 48] & {48{first[i]}});
            first_data = first_data | (held_data[32*i +: 32] & {32{first[i]}});
            first_merged = first_merged | (held_merged[i] && first[i]);
            first_kind = first_kind | (kind[7*i +: 7] & {7{first[i]}});
        end
    end

    // counters
    reg [4:0] merged_sum;

    always @* begin
        merged_sum = 5'd0;
        for (j = 0; j < SOURCES; j = j + 1)
            merged_sum = merged_sum + {4'd0, merging[j]};
    end

    // The merge count is kept as a base and the merges of the clock before,
    // so that the sum of the merges of a clock goes into a flop of its own
    // and the 16-bit add is off the path from the change inputs; base plus
    // late equals the count that adding each clock's merges at once gives.
    reg [15:0] merges_base;
    reg [4:0]  merges_late;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            event_count <= 32'd0;
            pending <= 1'b0;
            merges_base <= 16'd0;
            merges_late <= 5'd0;
        end else begin
            if (write_go)
                event_count <= event_count + 32'd1;
            pending <= |held_next;
            merges_base <= merges_base + {11'd0, merges_late};
            merges_late <= merged_sum;
        end

    assign merges = merges_base + {11'd0, merges_late};

    // ring, one cell per entry word
    wire [35:0] write_word [0:2];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] ring_word [0:2];
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word[0] = {4'd0, first_time[31:0]};
    assign write_word[1] = {4'd0, first_merged, 3'd0, first_kind[6:3], 5'd0, first_kind[2:0],
                            first_time[47:32]};
    assign write_word[2] = {4'd0, first_data};

    genvar k;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_word
            cell_sram_2p #(
                .DEPTH(512),
                .WIDTH(36)
            ) ring (
                .wr_clk(clk),
                .wr_en(write_go),
                .wr_addr(write_slot),
                .wr_data(write_word[k]),
                .rd_clk(clk),
                .rd_en(read_memory && read_held[1:0] == k),
                .rd_addr(read_held[10:2]),
                .rd_data(ring_word[k])
            );
        end
    endgenerate

    // answer, a clock after the memory read
    reg [1:0] read_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_ready <= 1'b0;
            read_word <= 2'd0;
        end else begin
            read_ready <= read_taken;
            if (read_taken)
                read_word <= read_held[1:0];
        end

    always @*
        case (read_word)
            2'd0:    read_data = ring_word[0][31:0];
            2'd1:    read_data = ring_word[1][31:0];
            2'd2:    read_data = ring_word[2][31:0];
            default: read_data = 32'd0;
        endcase

endmodule
