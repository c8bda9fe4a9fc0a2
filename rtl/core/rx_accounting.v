module rx_accounting (
    input              clk,
    input              rst_n,

    input              acct_valid,
    input      [7:0]   acct_index,
    input      [7:0]   acct_count,
    input              bip_valid,
    input      [4:0]   bip_index,
    input      [7:0]   bip_mask,

    input              row_start,
    input      [1:0]   row_number,
    input      [1:0]   row_frame,
    input      [63:0]  row_errors,
    input      [15:0]  row_uncorrectable,
    input      [7:0]   row_compared,
    input      [63:0]  row_received,
    input      [7:0]   row_computed,

    input              clear,
    input              take_valid,
    input      [3:0]   take_index,
    output     [169:0] amounts,
    output reg [15:0]  pending,
    input              bip_take_valid,
    input      [2:0]   bip_take_index,
    output     [79:0]  bip_amounts,
    output reg [8:0]   bip_pending,
    output             due,
    output             quiet
);

    localparam INJECTED = 0;
    localparam MATCHED = 1;
    localparam EXPECTED = 2;
    localparam MISMATCHED = 3;
    localparam LOST = 4;
    localparam MISMATCHED_WORDS = 5;
    localparam MATCHED_WORDS = 7;
    localparam EXPECTED_WORDS = 8;
    localparam LOST_WORDS = 9;
    localparam BIP_INJECTED = 0;
    localparam BIP_MATCHED = 1;
    localparam BIP_MISMATCHED = 2;
    localparam BIP_NOT_COMPARED = 3;
    localparam BIP_MISMATCHED_POSITIONS = 5;

    function [3:0] popcount8;
        input [7:0] value;
        integer n;
        begin
            popcount8 = 4'd0;
            for (n = 0; n < 8; n = n + 1)
                popcount8 = popcount8 + {3'd0, value[n]};
        end
    endfunction

    integer k;
    genvar  entry;

    // transmit side, old entry read on port a, new one written on port b a clock later
    reg       write_go;
    reg [7:0] write_address;
    reg [7:0] write_count;
    reg       write_replaces;
    reg       write_bypass;
    reg [7:0] bypass_count;
    reg       losing;
    reg [7:0] lost_entry;

    wire       repeat_address = write_go && acct_index == write_address;
    wire [7:0] old_count;

    // bip-8 reports follow the codeword reports of their row, on the same ports
    reg       bip_write_go;
    reg [4:0] bip_write_address;
    reg [7:0] bip_write_mask;
    reg       bip_write_replaces;
    reg       bip_losing;
    reg [7:0] bip_lost_mask;

    // receive side, one entry a clock while the transmit side is quiet, the
    // 16 codewords of a row and after the last row the frame's 8 positions
    reg       reading;
    reg       read_positions;
    reg [1:0] read_row;
    reg [4:0] read_step;
    reg       taken;
    reg       taken_position;
    reg       taken_marked;
    reg [3:0] taken_lane;
    reg       judging;
    reg       judged_position;
    reg [7:0] judged_injected;
    reg [3:0] judged_lane;

    wire       transmit_quiet = !write_go && !acct_valid && !bip_write_go && !bip_valid;
    wire       take_entry = reading && transmit_quiet;
    wire       take_position = read_step[4];
    wire [3:0] read_lane = read_step[3:0];
    wire [7:0] read_address = {row_frame, read_row, read_lane};
    wire [4:0] read_position = {row_frame, read_step[2:0]};
    wire [7:0] entry_count;

    // entry marks, set by the transmit side and cleared by the receive side,
    // never both in one clock
    reg  [255:0] marked;

    wire [7:0]  mark_address = acct_valid ? acct_index : read_address;
    wire [15:0] mark_row = acct_valid || (take_entry && !take_position) ? 16'd1 << mark_address[7:4] : 16'd0;
    wire [15:0] mark_lane = 16'd1 << mark_address[3:0];
    wire        marked_now = marked[mark_address];

    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : mark
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    marked[entry] <= 1'b0;
                else if (mark_row[entry / 16] && mark_lane[entry % 16])
                    marked[entry] <= acct_valid;
        end
    endgenerate

    reg  [31:0] position_marked;

    wire [31:0] position_set = bip_valid ? 32'd1 << bip_index : 32'd0;
    wire [31:0] position_clear = take_entry && take_position ? 32'd1 << read_position : 32'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            position_marked <= 32'd0;
        else
            position_marked <= (position_marked & ~position_clear) | position_set;

    // codeword entries at 0 to 255, bip-8 entries at 256 + {frame, position}
    wire [8:0] table_a_address = acct_valid ? {1'b0, acct_index} : {4'b1000, bip_index};
    wire [8:0] table_b_address = write_go ? {1'b0, write_address}
                               : bip_write_go ? {4'b1000, bip_write_address}
                               : take_position ? {4'b1000, read_position} : {1'b0, read_address};

    cell_sram_dp #(
        .DEPTH(288),
        .WIDTH(8)
    ) table_ram (
        .clk(clk),
        .a_en((acct_valid && !repeat_address) || bip_valid),
        .a_we(1'b0),
        .a_addr(table_a_address),
        .a_wdata(8'd0),
        .a_rdata(old_count),
        .b_en(write_go || bip_write_go || take_entry),
        .b_we(write_go || bip_write_go),
        .b_addr(table_b_address),
        .b_wdata(write_go ? write_count : bip_write_mask),
        .b_rdata(entry_count)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_go <= 1'b0;
            write_address <= 8'd0;
            write_count <= 8'd0;
            write_replaces <= 1'b0;
            write_bypass <= 1'b0;
            bypass_count <= 8'd0;
            bip_write_go <= 1'b0;
            bip_write_address <= 5'd0;
            bip_write_mask <= 8'd0;
            bip_write_replaces <= 1'b0;
            bip_losing <= 1'b0;
            bip_lost_mask <= 8'd0;
            reading <= 1'b0;
            read_positions <= 1'b0;
            read_row <= 2'd0;
            read_step <= 5'd0;
            taken <= 1'b0;
            taken_position <= 1'b0;
            taken_marked <= 1'b0;
            taken_lane <= 4'd0;
            losing <= 1'b0;
            lost_entry <= 8'd0;
            judging <= 1'b0;
            judged_position <= 1'b0;
            judged_injected <= 8'd0;
            judged_lane <= 4'd0;
        end else begin
            write_go <= acct_valid;
            if (acct_valid) begin
                write_address <= acct_index;
                write_count <= acct_count;
                write_replaces <= marked_now;
                write_bypass <= repeat_address;
                bypass_count <= write_count;
            end

            bip_write_go <= bip_valid;
            if (bip_valid) begin
                bip_write_address <= bip_index;
                bip_write_mask <= bip_mask;
                bip_write_replaces <= position_marked[bip_index];
            end

            if (row_start) begin
                reading <= 1'b1;
                read_positions <= row_number == 2'd3;
                read_row <= row_number;
                read_step <= 5'd0;
            end else if (take_entry) begin
                read_step <= read_step + 5'd1;
                if (read_step == (read_positions ? 5'd23 : 5'd15))
                    reading <= 1'b0;
            end

            taken <= take_entry;
            if (take_entry) begin
                taken_position <= take_position;
                taken_marked <= take_position ? position_marked[read_position] : marked_now;
                taken_lane <= read_lane;
            end

            // ram data is registered before any arithmetic
            losing <= write_go && write_replaces;
            if (write_go)
                lost_entry <= write_bypass ? bypass_count : old_count;
            bip_losing <= bip_write_go && bip_write_replaces;
            if (bip_write_go)
                bip_lost_mask <= old_count;
            judging <= taken;
            if (taken) begin
                judged_position <= taken_position;
                judged_injected <= taken_marked ? entry_count : 8'd0;
                judged_lane <= taken_lane;
            end
        end

    // outcome of the entry taken two clocks ago
    wire [3:0] corrected = row_errors[4*judged_lane +: 4];
    wire       failed = row_uncorrectable[judged_lane];
    wire       outcome_matched = judged_injected <= 8'd8 && !failed && {4'd0, corrected} == judged_injected;
    wire       outcome_expected = judged_injected > 8'd8 && failed;

    wire [7:0] injected_now = acct_valid ? acct_count : 8'd0;
    wire [7:0] lost_count = losing ? lost_entry : 8'd0;
    wire [7:0] resolved_count = judging && !judged_position ? judged_injected : 8'd0;

    wire [15:0] pending_next = pending + {8'd0, injected_now} - {8'd0, lost_count} - {8'd0, resolved_count};

    reg [169:0] event_amounts;

    always @* begin
        event_amounts = 170'd0;
        event_amounts[17*INJECTED +: 17] = {9'd0, injected_now};
        event_amounts[17*LOST +: 17] = {9'd0, lost_count};
        event_amounts[17*LOST_WORDS +: 17] = {16'd0, losing};
        if (judging && !judged_position) begin
            if (outcome_matched) begin
                event_amounts[17*MATCHED +: 17] = {9'd0, judged_injected};
                event_amounts[17*MATCHED_WORDS +: 17] = 17'd1;
            end else if (outcome_expected) begin
                event_amounts[17*EXPECTED +: 17] = {9'd0, judged_injected};
                event_amounts[17*EXPECTED_WORDS +: 17] = 17'd1;
            end else begin
                event_amounts[17*MISMATCHED +: 17] = {9'd0, judged_injected};
                event_amounts[17*MISMATCHED_WORDS +: 17] = 17'd1;
            end
        end
    end

    // sums waiting for the counter sequencer
    // A clear restarts the injected sum at the symbols still pending, because
    // their outcomes are counted after it. It comes only while quiet, so
    // pending does not move in that clock.
    // The sums are 17 bits because the injected sum can start a clear at
    // 65,280 pending symbols and gain two rows of reports before it is taken.
    reg [169:0] sums;

    wire [15:0] take_slot = take_valid ? 16'd1 << take_index : 16'd0;

    assign amounts = sums;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pending <= 16'd0;
            sums <= 170'd0;
        end else begin
            pending <= pending_next;
            for (k = 0; k < 10; k = k + 1)
                if (clear)
                    sums[17*k +: 17] <= k == INJECTED ? {1'b0, pending} : 17'd0;
                else if (take_slot[k])
                    sums[17*k +: 17] <= event_amounts[17*k +: 17];
                else
                    sums[17*k +: 17] <= sums[17*k +: 17] + event_amounts[17*k +: 17];
        end

    // bip-8 positions, one popcount for the new mask and one for the mask
    // that leaves its entry, overwritten or read
    // An overwrite is judged two clocks after a transmit report and a read two
    // clocks after a quiet clock, so the two never share the second popcount.
    wire [2:0] judged_slot = judged_lane[2:0];
    wire       position_compared = row_compared[judged_slot];
    wire       position_equal = (row_received[8*judged_slot +: 8] ^ row_computed) == judged_injected;
    wire       position_judged = judging && judged_position;
    wire [3:0] injected_bits = bip_valid ? popcount8(bip_mask) : 4'd0;
    wire [3:0] leaving_bits = bip_losing || position_judged
                            ? popcount8(bip_losing ? bip_lost_mask : judged_injected) : 4'd0;

    reg [79:0] bip_events;

    always @* begin
        bip_events = 80'd0;
        bip_events[10*BIP_INJECTED +: 10] = {6'd0, injected_bits};
        if (bip_losing)
            bip_events[10*BIP_NOT_COMPARED +: 10] = {6'd0, leaving_bits};
        if (position_judged) begin
            if (!position_compared)
                bip_events[10*BIP_NOT_COMPARED +: 10] = {6'd0, leaving_bits};
            else if (position_equal)
                bip_events[10*BIP_MATCHED +: 10] = {6'd0, leaving_bits};
            else begin
                bip_events[10*BIP_MISMATCHED +: 10] = {6'd0, leaving_bits};
                bip_events[10*BIP_MISMATCHED_POSITIONS +: 10] = 10'd1;
            end
        end
    end

    // the bip-8 sums hold at most the 256 pending bits of a clear and a few
    // rows of reports
    reg [79:0] bip_sums;

    wire [7:0] bip_take_slot = bip_take_valid ? 8'd1 << bip_take_index : 8'd0;

    assign bip_amounts = bip_sums;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bip_pending <= 9'd0;
            bip_sums <= 80'd0;
        end else begin
            bip_pending <= bip_pending + {5'd0, injected_bits} - {5'd0, leaving_bits};
            for (k = 0; k < 8; k = k + 1)
                if (clear)
                    bip_sums[10*k +: 10] <= k == BIP_INJECTED ? {1'b0, bip_pending} : 10'd0;
                else if (bip_take_slot[k])
                    bip_sums[10*k +: 10] <= bip_events[10*k +: 10];
                else
                    bip_sums[10*k +: 10] <= bip_sums[10*k +: 10] + bip_events[10*k +: 10];
        end

    wire idle = !acct_valid && !write_go && !losing && !bip_valid && !bip_write_go && !bip_losing
             && !reading && !taken && !judging;

    assign due = idle && (sums != 170'd0 || bip_sums != 80'd0);
    assign quiet = idle && sums == 170'd0 && bip_sums == 80'd0;

endmodule
