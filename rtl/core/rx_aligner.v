module rx_aligner #(
    parameter LOF_CLOCKS = 180000
) (
    input              clk,
    input              rst_n,

    input              in_valid,
    input      [127:0] in_data,
    input              line_down,
    input      [3:0]   oof_threshold,

    output reg         out_valid,
    output reg [127:0] out_data,
    output reg         out_row_start,
    output reg         out_frame_start,
    output reg         out_in_frame,
    output reg         out_lof_tag,

    output             in_frame,
    output reg         lof,
    output reg         lost_frame
);

    localparam [1:0] HUNT      = 2'd0;
    localparam [1:0] CANDIDATE = 2'd1;
    localparam [1:0] SYNC      = 2'd2;

    localparam LOF_WIDTH = $clog2(LOF_CLOCKS);
    localparam [LOF_WIDTH-1:0] LOF_LAST = LOF_CLOCKS - 1;

    integer i;

    // input words
    // a line down shifts in a zero word, which holds no fas, so that no
    // search window pairs a word from before it with one from after it
    reg         word_valid;
    reg [127:0] word;
    reg [127:0] last_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= 128'd0;
            last_word <= 128'd0;
        end else begin
            word_valid <= in_valid && !line_down;
            if (in_valid || line_down) begin
                word <= line_down ? 128'd0 : in_data;
                last_word <= word;
            end
        end

    // fas at every offset
    // a fas starting at offset k of the older word ends at most 47 bits into
    // the newer one, so only the top 47 bits of the newer word are searched
    wire [174:0] search = {last_word, word[127:81]};
    wire [143:0] byte_f6;
    wire [167:24] byte_28;
    wire [127:0] fas_match;

    genvar p;
    generate
        for (p = 0; p < 144; p = p + 1) begin : g_f6
            assign byte_f6[p] = search[174-p -: 8] == 8'hF6;
        end
        for (p = 24; p < 168; p = p + 1) begin : g_28
            assign byte_28[p] = search[174-p -: 8] == 8'h28;
        end
        for (p = 0; p < 128; p = p + 1) begin : g_match
            assign fas_match[p] = byte_f6[p] && byte_f6[p+8] && byte_f6[p+16]
                               && byte_28[p+24] && byte_28[p+32] && byte_28[p+40];
        end
    endgenerate

    // words still in the match pipeline when the line goes down are dropped
    reg         match_valid;
    reg [127:0] match;
    reg [127:0] match_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            match_valid <= 1'b0;
            match <= 128'd0;
        end else begin
            match_valid <= word_valid && !line_down;
            match <= fas_match;
        end

    always @(posedge clk)
        match_word <= word;

    // first match and expected-offset check per group of 16
    reg  [6:0]  offset;
    reg  [7:0]  group_found;
    reg  [31:0] group_first;
    reg  [7:0]  group_check;
    reg         group_valid;
    reg  [7:0]  next_found;
    reg  [31:0] next_first;
    reg  [7:0]  next_check;
    reg  [127:0] group_word;

    always @* begin
        next_found = 8'd0;
        next_first = 32'd0;
        next_check = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            next_found[i] = |match[16*i +: 16];
            next_check[i] = match[{i[2:0], offset[3:0]}];
        end
        for (i = 127; i >= 0; i = i - 1)
            if (match[i])
                next_first[4*(i/16) +: 4] = i[3:0];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_found <= 8'd0;
            group_first <= 32'd0;
            group_check <= 8'd0;
        end else begin
            group_valid <= match_valid && !line_down;
            group_found <= next_found;
            group_first <= next_first;
            group_check <= next_check;
        end

    always @(posedge clk)
        group_word <= match_word;

    // alignment state
    reg [1:0] state;
    reg [3:0] misses;
    reg [1:0] frame_row;
    reg [7:0] frame_word;
    reg [1:0] out_row;
    reg [7:0] out_word;
    reg       lof_pending;
    reg [3:0] pace;

    reg [6:0] found_offset;

    always @* begin
        found_offset = 7'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (group_found[i])
                found_offset = {i[2:0], group_first[4*i +: 4]};
    end

    wire found     = |group_found;
    wire fas_seen  = group_check[offset[6:4]];
    wire expected  = frame_row == 2'd0 && frame_word == 8'd0;
    wire at_output = frame_row == out_row && frame_word == out_word;
    wire out_zero  = out_row == 2'd0 && out_word == 8'd0;
    wire miss_out  = {1'b0, misses} + 5'd1 >= {1'b0, oof_threshold};
    wire fill_tick = pace != 4'd15;

    reg gain;
    reg fail;
    reg lose;
    reg take;
    reg emit;
    reg keep;

    always @* begin
        gain = 1'b0;
        fail = 1'b0;
        lose = 1'b0;
        take = 1'b0;
        if (line_down)
            lose = state == SYNC;
        else if (group_valid)
            case (state)
                HUNT:
                    take = found;
                CANDIDATE:
                    if (expected) begin
                        gain = fas_seen;
                        fail = !fas_seen;
                        take = !fas_seen && found;
                    end
                default:
                    if (expected && !fas_seen && miss_out) begin
                        lose = 1'b1;
                        take = found;
                    end
            endcase

        // a candidate drops input words until its frame position meets the
        // output count, so the output rows never change length
        emit = line_down ? fill_tick : group_valid;
        if (line_down)
            keep = 1'b1;
        else if (take)
            keep = out_zero;
        else
            keep = !(state == CANDIDATE && !fail && !at_output);
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= HUNT;
            offset <= 7'd0;
            misses <= 4'd0;
            frame_row <= 2'd0;
            frame_word <= 8'd0;
            out_row <= 2'd0;
            out_word <= 8'd0;
            lof_pending <= 1'b0;
            pace <= 4'd0;
            lost_frame <= 1'b0;
        end else begin
            pace <= pace + 4'd1;
            lost_frame <= lose;
            lof_pending <= (lof_pending || lose) && !(emit && keep);

            if (line_down) begin
                state <= HUNT;
                misses <= 4'd0;
            end else if (group_valid) begin
                if (take) begin
                    state <= CANDIDATE;
                    offset <= found_offset;
                    misses <= 4'd0;
                    frame_row <= 2'd0;
                    frame_word <= 8'd1;
                end else begin
                    if (gain)
                        state <= SYNC;
                    else if (fail || lose)
                        state <= HUNT;

                    if (gain || (state == SYNC && expected && fas_seen))
                        misses <= 4'd0;
                    else if (state == SYNC && expected && !lose)
                        misses <= misses + 4'd1;
                    else if (lose)
                        misses <= 4'd0;

                    if (frame_word == 8'd254) begin
                        frame_word <= 8'd0;
                        frame_row <= frame_row + 2'd1;
                    end else
                        frame_word <= frame_word + 8'd1;
                end
            end

            if (emit && keep) begin
                if (out_word == 8'd254) begin
                    out_word <= 8'd0;
                    out_row <= out_row + 2'd1;
                end else
                    out_word <= out_word + 8'd1;
            end
        end

    // shift to the frame boundary
    reg         shift_valid;
    reg         shift_fill;
    reg         shift_row_start;
    reg         shift_frame_start;
    reg         shift_in_frame;
    reg         shift_lof_tag;
    reg [6:0]   shift_offset;
    reg [127:0] shift_word;
    reg [127:0] shift_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            shift_valid <= 1'b0;
            shift_fill <= 1'b0;
            shift_row_start <= 1'b0;
            shift_frame_start <= 1'b0;
            shift_in_frame <= 1'b0;
            shift_lof_tag <= 1'b0;
            shift_offset <= 7'd0;
        end else begin
            shift_valid <= emit && keep;
            shift_fill <= line_down;
            shift_row_start <= out_word == 8'd0;
            shift_frame_start <= out_zero;
            shift_in_frame <= !line_down && (gain || (state == SYNC && !lose));
            shift_lof_tag <= lof_pending || lose;
            shift_offset <= take ? found_offset : offset;
        end

    always @(posedge clk)
        if (group_valid && !line_down) begin
            shift_word <= group_word;
            shift_last <= shift_word;
        end

    reg         wide_valid;
    reg         wide_fill;
    reg         wide_row_start;
    reg         wide_frame_start;
    reg         wide_in_frame;
    reg         wide_lof_tag;
    reg [3:0]   wide_shift;
    reg [142:0] wide;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wide_valid <= 1'b0;
            wide_fill <= 1'b0;
            wide_row_start <= 1'b0;
            wide_frame_start <= 1'b0;
            wide_in_frame <= 1'b0;
            wide_lof_tag <= 1'b0;
            wide_shift <= 4'd0;
        end else begin
            wide_valid <= shift_valid;
            wide_fill <= shift_fill;
            wide_row_start <= shift_row_start;
            wide_frame_start <= shift_frame_start;
            wide_in_frame <= shift_in_frame;
            wide_lof_tag <= shift_lof_tag;
            wide_shift <= ~shift_offset[3:0];
        end

    // bit 0 of the window is never selected, so the window stops at bit 1
    wire [254:0] window = {shift_last, shift_word[127:1]};

    always @(posedge clk)
        wide <= window[254 - 16*shift_offset[6:4] -: 143];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 128'd0;
            out_row_start <= 1'b0;
            out_frame_start <= 1'b0;
            out_in_frame <= 1'b0;
            out_lof_tag <= 1'b0;
        end else begin
            out_valid <= wide_valid;
            out_data <= wide_fill ? 128'd0 : wide[{4'd0, wide_shift} +: 128];
            out_row_start <= wide_valid && wide_row_start;
            out_frame_start <= wide_valid && wide_frame_start;
            out_in_frame <= wide_valid && wide_in_frame;
            out_lof_tag <= wide_valid && wide_lof_tag;
        end

    // loss of frame alarm
    reg [LOF_WIDTH-1:0] lof_timer;

    assign in_frame = state == SYNC;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lof <= 1'b0;
            lof_timer <= {LOF_WIDTH{1'b0}};
        end else if (lof == in_frame) begin
            if (lof_timer == LOF_LAST) begin
                lof <= !lof;
                lof_timer <= {LOF_WIDTH{1'b0}};
            end else
                lof_timer <= lof_timer + 1'b1;
        end else
            lof_timer <= {LOF_WIDTH{1'b0}};

endmodule
