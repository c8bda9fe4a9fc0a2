module rx_analyzer #(
    parameter DECODER_DELAY = 765
) (
    input              clk,
    input              rst_n,

    input              feed_valid,
    input              feed_row_start,
    input              feed_in_frame,

    input              dec_valid,
    input      [127:0] dec_data,
    input              dec_row_start,
    input              dec_frame_start,
    input              dec_in_frame,
    input              rep_valid,
    input      [63:0]  rep_errors,
    input      [111:0] rep_ones,
    input      [111:0] rep_zeros,
    input      [15:0]  rep_uncorrectable,

    output reg         primed,
    output             rep_counted,
    output             prbs_locked,
    output             prbs_error_valid,
    output     [7:0]   prbs_error_bits,
    output             multiframe_locked,
    output     [7:0]   multiframe_mfas,

    input              acct_valid,
    input      [7:0]   acct_index,
    input      [7:0]   acct_count,
    input              bip_valid,
    input      [4:0]   bip_index,
    input      [7:0]   bip_mask,
    input              bip_overwritten,

    input      [5:0]   tcm_select,
    output reg [25:0]  tcm_status,

    input              command_valid,
    input              command_snapshot,
    input              command_clear,
    output reg         snapshot_taken,
    output             busy,

    input              read_valid,
    input      [8:0]   read_index,
    input              read_high,
    output reg         read_ready,
    output reg [31:0]  read_data,

    output reg         frame_counted,
    output     [63:0]  frame_status,
    output reg [7:0]   frame_errored,
    output reg [7:0]   frame_selected,
    output reg         row_sum_valid,
    output reg [7:0]   row_symbols,
    output reg [10:0]  row_bits,
    output reg [4:0]   row_corrected,
    output reg [4:0]   row_uncorrectable,
    output     [31:0]  row_count
);

    localparam [9:0] PRIME_LAST = DECODER_DELAY - 1;
    localparam [6:0] FOLD_STEP = 7'd80;
    localparam [6:0] FOLD_LAST = 7'd103;
    localparam [6:0] LAST_STEP = 7'd127;
    localparam [8:0] PENDING_SLOT = {1'b0, 4'd6, 4'd14};
    localparam [8:0] STAMP_SLOT = {1'b0, 4'd12, 4'd14};
    localparam [8:0] BIP_PENDING_SLOT = {4'b1000, 5'd4};
    localparam [8:0] SWEEP_LAST = {4'b1000, 5'd31};
    localparam [9:0] INIT_LAST = 10'd511;
    localparam [9:0] ZERO_LAST = 10'd575;

    integer i;

    // rows in frame at the decoder input
    reg [7:0] row_clean;
    reg [2:0] feed_row;
    reg [7:0] feed_word;
    reg       feed_clean;

    wire [7:0] feed_index = feed_row_start ? 8'd0 : feed_word;
    wire       feed_clean_now = (feed_row_start || feed_clean) && feed_in_frame;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row_clean <= 8'd0;
            feed_row <= 3'd0;
            feed_word <= 8'd0;
            feed_clean <= 1'b0;
        end else if (feed_valid) begin
            feed_word <= feed_index + 8'd1;
            feed_clean <= feed_clean_now;
            if (feed_index == 8'd254) begin
                row_clean[feed_row] <= feed_clean_now;
                feed_row <= feed_row + 3'd1;
            end
        end

    // decoder output after its buffer has filled
    reg [9:0] prime_count;
    reg [2:0] dec_row;

    wire rep_seen = rep_valid && primed;
    wire row_ok = row_clean[dec_row];

    assign rep_counted = rep_seen && row_ok;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            primed <= 1'b0;
            prime_count <= 10'd0;
            dec_row <= 3'd0;
        end else begin
            if (dec_valid && !primed) begin
                if (prime_count == PRIME_LAST)
                    primed <= 1'b1;
                prime_count <= prime_count + 10'd1;
            end
            if (rep_seen)
                dec_row <= dec_row + 3'd1;
        end

    // bip-8 over the decoded opu
    reg [7:0] dec_word;
    reg [1:0] dec_frame_row;
    reg [7:0] bip;
    reg [7:0] bip_last;
    reg [7:0] bip_before;
    reg [7:0] sm_received;
    reg [7:0] pm_received;
    reg [47:0] tcm_received;
    reg [47:0] tcm_status_received;
    reg [7:0] sm_status_received;
    reg [7:0] pm_status_received;
    reg [5:0] frame_tcm_select;
    reg [7:0] word_parity;

    wire       opu_valid = dec_valid && primed;
    wire [7:0] opu_index = dec_row_start ? 8'd0 : dec_word;
    wire [1:0] opu_row = dec_frame_start ? 2'd0 : dec_row_start ? dec_frame_row + 2'd1 : dec_frame_row;
    wire [7:0] overhead_parity = dec_data[15:8] ^ dec_data[7:0];

    always @* begin
        word_parity = 8'd0;
        for (i = 0; i < 16; i = i + 1)
            word_parity = word_parity ^ dec_data[8*i +: 8];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            dec_word <= 8'd0;
            dec_frame_row <= 2'd0;
            bip <= 8'd0;
            bip_last <= 8'd0;
            bip_before <= 8'd0;
            sm_received <= 8'd0;
            pm_received <= 8'd0;
            tcm_received <= 48'd0;
            tcm_status_received <= 48'd0;
            sm_status_received <= 8'd0;
            pm_status_received <= 8'd0;
            frame_tcm_select <= 6'd0;
        end else if (opu_valid) begin
            dec_word <= opu_index + 8'd1;
            dec_frame_row <= opu_row;
            if (dec_frame_start) begin
                bip_before <= bip_last;
                bip_last <= bip;
                bip <= overhead_parity;
                sm_received <= dec_data[63:56];
                sm_status_received <= dec_data[55:48];
                frame_tcm_select <= tcm_select;
            end else if (dec_row_start) begin
                bip <= bip ^ overhead_parity;
                if (opu_row == 2'd1) begin
                    tcm_received[47:24] <= {dec_data[87:80], dec_data[63:56], dec_data[39:32]};
                    tcm_status_received[47:24] <= {dec_data[79:72], dec_data[55:48], dec_data[31:24]};
                end
                if (opu_row == 2'd2) begin
                    pm_received <= dec_data[47:40];
                    pm_status_received <= dec_data[39:32];
                    tcm_received[23:0] <= {dec_data[119:112], dec_data[95:88], dec_data[71:64]};
                    tcm_status_received[23:0] <= {dec_data[111:104], dec_data[87:80], dec_data[63:56]};
                end
            end else if (opu_index <= 8'd238)
                bip <= bip ^ word_parity;
        end

    // frame bookkeeping at each report
    reg  [1:0] rep_row;
    reg        frame_clean;
    reg        clean_last;
    reg        clean_before;

    wire [1:0] rep_row_now = dec_frame_start ? 2'd0 : rep_row + 2'd1;
    wire       frame_clean_now = (rep_row_now == 2'd0 || frame_clean) && row_ok;
    wire       frame_end = rep_row_now == 2'd3;
    wire [7:0] sm_difference = sm_received ^ bip_before;
    wire [7:0] pm_difference = pm_received ^ bip_before;

    function [3:0] popcount8;
        input [7:0] value;
        integer k;
        begin
            popcount8 = 4'd0;
            for (k = 0; k < 8; k = k + 1)
                popcount8 = popcount8 + {3'd0, value[k]};
        end
    endfunction

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rep_row <= 2'd3;
            frame_clean <= 1'b0;
            clean_last <= 1'b0;
            clean_before <= 1'b0;
        end else if (rep_seen) begin
            rep_row <= rep_row_now;
            frame_clean <= frame_clean_now;
            if (frame_end) begin
                clean_last <= frame_clean_now;
                clean_before <= clean_last;
            end
        end

    // multiframe and payload checks
    wire [7:0] frame_mfas;
    wire       mfas_error;
    wire       unused_mfas = ^frame_mfas[7:2];

    rx_multiframe multiframe (
        .clk(clk),
        .rst_n(rst_n),
        .frame_valid(opu_valid && dec_frame_start),
        .frame_in_frame(dec_in_frame),
        .frame_mfas(dec_data[79:72]),
        .mfas(frame_mfas),
        .locked(multiframe_locked),
        .sequence_error(mfas_error)
    );

    assign multiframe_mfas = frame_mfas;

    rx_prbs_check payload_check (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(opu_valid && opu_index != 8'd0 && opu_index <= 8'd238),
        .in_data(dec_data),
        .in_in_frame(dec_in_frame),
        .locked(prbs_locked),
        .error_valid(prbs_error_valid),
        .error_bits(prbs_error_bits)
    );

    // counter engine state
    reg         initializing;
    reg         zeroing;
    reg [9:0]   init_index;
    reg         active;
    reg         base_zero;
    reg         pending_snapshot;
    reg         pending_clear;
    reg         sweeping;
    reg [8:0]   sweep_index;
    reg         sweep_add;
    reg         sweep_keep;

    reg         running;
    reg         folding;
    reg [6:0]   step;
    reg [15:0]  prbs_row;
    reg [15:0]  prbs_ready;
    reg [1:0]   mfas_row;
    reg [1:0]   mfas_ready;
    reg [15:0]  pending_copy;
    reg [63:0]  held_errors;
    reg [111:0] held_ones;
    reg [111:0] held_zeros;
    reg [15:0]  held_uncorrectable;
    reg         held_counted;
    reg         held_frame;
    reg         held_bip;
    reg [3:0]   held_sm;
    reg [3:0]   held_pm;
    reg [5:0]   held_tcm_select;

    reg [7:0]   sum_errors;
    reg [10:0]  sum_ones;
    reg [10:0]  sum_zeros;
    reg [4:0]   sum_uncorrectable;
    reg [44:0]  histogram;

    reg         issue_valid;
    reg         issue_sweep;
    reg         issue_bank;
    reg [8:0]   issue_index;
    reg [16:0]  issue_amount;
    reg         sum_valid;
    reg         sum_sweep;
    reg         sum_bank;
    reg [8:0]   sum_index;
    reg [16:0]  sum_amount;
    reg [47:0]  sum_delta;
    reg [47:0]  sum_snap;

    reg         delta_we;
    reg [9:0]   delta_waddr;
    reg [47:0]  delta_wdata;
    reg         snap_we;
    reg [8:0]   snap_waddr;
    reg [47:0]  snap_wdata;

    reg         read_pending;
    reg [8:0]   read_address;
    reg         read_upper;
    reg         read_issued;
    reg         read_copy;
    reg         read_bip_copy;
    reg         read_stamp;
    reg [8:0]   bip_pending_copy;

    wire [47:0] delta_rdata;
    wire [47:0] snap_rdata;

    wire [169:0] accounting_amounts;
    wire [15:0]  accounting_pending;
    wire         accounting_due;
    wire         accounting_quiet;
    wire [79:0]  bip_amounts;
    wire [8:0]   bip_pending;

    // sequencer step to counter and amount
    wire [3:0]  lane = step[5:2];
    wire [3:0]  lane_errors = held_errors[4*lane +: 4];
    wire [6:0]  lane_ones = held_ones[7*lane +: 7];
    wire [6:0]  lane_zeros = held_zeros[7*lane +: 7];
    wire        lane_failed = held_uncorrectable[lane];
    wire        lane_corrected = held_counted && !lane_failed;
    wire        lane_in_range = lane_errors <= 4'd8;
    wire [3:0]  total = step[3:0];
    wire [3:0]  bin = total - 4'd4;
    wire        take_valid = running && step[6:4] == 3'b101;
    wire        bip_take_valid = running && step[6:3] == 4'b1100;

    // bip-8 bytes by position, 0 sm, 1 pm, t + 1 for tcm t
    // The tandem-connection steps read them and the bip-8 of frame k - 2
    // directly, because both change only with the next frame start, at least
    // 255 clocks after the last-row report that starts the steps, and the
    // steps end 128 clocks after it (asserted by the top-level testbench).
    wire [63:0] position_received = {tcm_received, pm_received, sm_received};
    wire [63:0] position_status = {tcm_status_received, 16'd0};
    wire [7:0]  position_selected = {held_tcm_select, 2'b00};
    wire [2:0]  position = step[4:2];
    wire [7:0]  level_difference = position_received[8*position +: 8] ^ bip_before;
    wire [3:0]  level_remote = position_status[8*position+4 +: 4];
    wire        level_compared = held_bip && position_selected[position];
    wire        level_counted = held_frame && position_selected[position];
    wire [3:0]  level_bei = level_remote >= 4'd1 && level_remote <= 4'd8 ? level_remote : 4'd0;

    reg  [8:0]  step_index;
    reg  [16:0] step_amount;
    reg  [3:0]  lane_slot;

    // histogram slot of the lane, taken a clock ahead
    // The slot taken in the lane's third step is used in its fourth, which
    // always follows it with the same held report, because a new report
    // restarts the steps at 0. The decode of the held report then stays off
    // the read address of the delta memory.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lane_slot <= 4'd0;
        else
            lane_slot <= lane_failed ? 4'd3 : 4'd4 + lane_errors;

    // the total of counter c sits in lane slot 13 of lane c, which no lane
    // uses, and accounting counter a in slot 14 of lane a. the second page
    // holds bip-8 accounting counter b in slot b and counter q of tcm t in
    // slot {t + 1, q}.
    always @* begin
        if (!step[6]) begin
            case (step[1:0])
                2'd0: begin
                    step_index = {1'b0, lane, 4'd0};
                    step_amount = lane_corrected ? {13'd0, lane_errors} : 17'd0;
                end
                2'd1: begin
                    step_index = {1'b0, lane, 4'd1};
                    step_amount = lane_corrected ? {10'd0, lane_ones} : 17'd0;
                end
                2'd2: begin
                    step_index = {1'b0, lane, 4'd2};
                    step_amount = lane_corrected ? {10'd0, lane_zeros} : 17'd0;
                end
                default: begin
                    step_index = {1'b0, lane, lane_slot};
                    step_amount = {16'd0, held_counted && (lane_failed || lane_in_range)};
                end
            endcase
        end else if (step[5:4] == 2'b00) begin
            step_index = {1'b0, total, 4'd13};
            case (total)
                4'd0:  step_amount = {9'd0, sum_errors};
                4'd1:  step_amount = {6'd0, sum_ones};
                4'd2:  step_amount = {6'd0, sum_zeros};
                4'd3:  step_amount = {12'd0, sum_uncorrectable};
                4'd13: step_amount = held_bip ? {13'd0, held_sm} : 17'd0;
                4'd14: step_amount = held_bip ? {13'd0, held_pm} : 17'd0;
                4'd15: step_amount = {16'd0, held_frame};
                default: step_amount = {12'd0, histogram[5*bin +: 5]};
            endcase
        end else if (step[5:4] == 2'b01) begin
            step_index = {1'b0, total, 4'd14};
            case (total)
                4'd10:   step_amount = {1'b0, prbs_ready};
                4'd11:   step_amount = {15'd0, mfas_ready};
                4'd12, 4'd13, 4'd14, 4'd15:
                         step_amount = 17'd0;
                default: step_amount = accounting_amounts[17*total +: 17];
            endcase
        end else begin
            step_index = {4'b1000, step[4:0]};
            if (step[4:3] == 2'b00)
                step_amount = {7'd0, bip_amounts[10*step[2:0] +: 10]};
            else
                case (step[1:0])
                    2'd0:    step_amount = level_compared ? {13'd0, popcount8(level_difference)} : 17'd0;
                    2'd1:    step_amount = {16'd0, level_compared && level_difference != 8'd0};
                    2'd2:    step_amount = level_counted ? {13'd0, level_bei} : 17'd0;
                    default: step_amount = {16'd0, level_counted && level_remote == 4'hb};
                endcase
        end
    end

    // report latch and sequencer
    wire row_update = rep_seen && !initializing;
    wire fold_start = accounting_due && !running && !row_update && !initializing && !zeroing;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running <= 1'b0;
            folding <= 1'b0;
            step <= 7'd0;
            held_errors <= 64'd0;
            held_ones <= 112'd0;
            held_zeros <= 112'd0;
            held_uncorrectable <= 16'd0;
            held_counted <= 1'b0;
            held_frame <= 1'b0;
            held_bip <= 1'b0;
            held_sm <= 4'd0;
            held_pm <= 4'd0;
            held_tcm_select <= 6'd0;
            sum_errors <= 8'd0;
            sum_ones <= 11'd0;
            sum_zeros <= 11'd0;
            sum_uncorrectable <= 5'd0;
            histogram <= 45'd0;
        end else if (row_update) begin
            running <= 1'b1;
            folding <= 1'b0;
            step <= 7'd0;
            held_errors <= rep_errors;
            held_ones <= rep_ones;
            held_zeros <= rep_zeros;
            held_uncorrectable <= rep_uncorrectable;
            held_counted <= row_ok;
            held_frame <= frame_end && frame_clean_now;
            held_bip <= frame_end && frame_clean_now && clean_last && clean_before;
            held_sm <= popcount8(sm_difference);
            held_pm <= popcount8(pm_difference);
            held_tcm_select <= frame_tcm_select;
            sum_errors <= 8'd0;
            sum_ones <= 11'd0;
            sum_zeros <= 11'd0;
            sum_uncorrectable <= 5'd0;
            histogram <= 45'd0;
        end else if (fold_start) begin
            running <= 1'b1;
            folding <= 1'b1;
            step <= FOLD_STEP;
        end else if (running) begin
            step <= step + 7'd1;
            if (step == LAST_STEP || (folding && step == FOLD_LAST))
                running <= 1'b0;
            if (!step[6] && step[1:0] == 2'd3 && held_counted) begin
                if (lane_failed)
                    sum_uncorrectable <= sum_uncorrectable + 5'd1;
                else begin
                    sum_errors <= sum_errors + {4'd0, lane_errors};
                    sum_ones <= sum_ones + {4'd0, lane_ones};
                    sum_zeros <= sum_zeros + {4'd0, lane_zeros};
                    if (lane_in_range)
                        histogram[5*lane_errors +: 5] <= histogram[5*lane_errors +: 5] + 5'd1;
                end
            end
        end

    // bdi and stat of every level, from the last frame counted
    reg [25:0] tcm_status_next;

    always @* begin
        tcm_status_next = 26'd0;
        for (i = 0; i < 6; i = i + 1) begin
            tcm_status_next[i] = tcm_status_received[8*i+3];
            tcm_status_next[8+3*i +: 3] = tcm_status_received[8*i +: 3];
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tcm_status <= 26'd0;
        else if (row_update && frame_end && frame_clean_now)
            tcm_status <= tcm_status_next;

    // payload and multiframe errors move to the sequencer at each report
    wire take_prbs = take_valid && total == 4'd10;
    wire take_mfas = take_valid && total == 4'd11;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            prbs_row <= 16'd0;
            prbs_ready <= 16'd0;
            mfas_row <= 2'd0;
            mfas_ready <= 2'd0;
        end else begin
            if (row_update) begin
                prbs_ready <= (take_prbs ? 16'd0 : prbs_ready) + prbs_row;
                prbs_row <= prbs_error_valid ? {8'd0, prbs_error_bits} : 16'd0;
                mfas_ready <= (take_mfas ? 2'd0 : mfas_ready) + mfas_row;
                mfas_row <= {1'b0, mfas_error};
            end else begin
                if (take_prbs)
                    prbs_ready <= 16'd0;
                if (prbs_error_valid)
                    prbs_row <= prbs_row + {8'd0, prbs_error_bits};
                if (take_mfas)
                    mfas_ready <= 2'd0;
                if (mfas_error)
                    mfas_row <= mfas_row + 2'd1;
            end
        end

    // command scheduling
    // rows count into the active delta bank. a snapshot or clear swaps the
    // banks between two rows and then folds the idle bank into the snapshot
    // copy, zeroing it, in the clocks the sequencer leaves free.
    wire pipe_empty = !issue_valid && !sum_valid && !delta_we;
    wire swap = (pending_snapshot || pending_clear) && !initializing && !zeroing && !sweeping
             && !running && pipe_empty && accounting_quiet;
    wire read_go = read_pending && !initializing
                && !(snap_we && snap_waddr == read_address);
    wire sweep_go = sweeping && !running && !read_go;

    assign busy = initializing || pending_snapshot || pending_clear || sweeping
               || (issue_valid && issue_sweep) || (sum_valid && sum_sweep) || snap_we;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            initializing <= 1'b1;
            zeroing <= 1'b0;
            init_index <= 10'd0;
            active <= 1'b0;
            base_zero <= 1'b0;
            pending_snapshot <= 1'b0;
            pending_clear <= 1'b0;
            sweeping <= 1'b0;
            sweep_index <= 9'd0;
            sweep_add <= 1'b0;
            sweep_keep <= 1'b0;
            snapshot_taken <= 1'b0;
            pending_copy <= 16'd0;
            bip_pending_copy <= 9'd0;
        end else begin
            // the second page of the delta banks is zeroed after the
            // snapshot copy, before any report can reach the sequencer
            if (initializing || zeroing) begin
                init_index <= init_index + 10'd1;
                if (init_index == INIT_LAST) begin
                    initializing <= 1'b0;
                    zeroing <= 1'b1;
                end
                if (init_index == ZERO_LAST)
                    zeroing <= 1'b0;
            end

            pending_snapshot <= (pending_snapshot && !swap) || (command_valid && command_snapshot);
            pending_clear <= (pending_clear && !swap) || (command_valid && command_clear);
            snapshot_taken <= swap && pending_snapshot;

            if (swap) begin
                pending_copy <= pending_snapshot ? accounting_pending : 16'd0;
                bip_pending_copy <= pending_snapshot ? bip_pending : 9'd0;
                active <= !active;
                base_zero <= pending_clear;
                sweeping <= 1'b1;
                sweep_index <= 9'd0;
                sweep_add <= pending_snapshot;
                sweep_keep <= pending_snapshot && !base_zero;
            end else if (sweep_go) begin
                sweep_index <= sweep_index + 9'd1;
                if (sweep_index == SWEEP_LAST)
                    sweeping <= 1'b0;
            end
        end

    // snapshot position stamp
    // Rows are counted up to the clock before the swap. A report in the swap
    // clock goes to the new bank, and no injector report meets a swap.
    reg [31:0] rx_rows;
    reg [35:0] tx_reports;
    reg [31:0] stamp_rx_rows;
    reg [31:0] stamp_tx_rows;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rx_rows <= 32'd0;
            tx_reports <= 36'd0;
            stamp_rx_rows <= 32'd0;
            stamp_tx_rows <= 32'd0;
        end else begin
            if (rep_seen)
                rx_rows <= rx_rows + 32'd1;
            if (acct_valid)
                tx_reports <= tx_reports + 36'd1;
            if (swap && pending_snapshot) begin
                stamp_rx_rows <= rx_rows;
                stamp_tx_rows <= tx_reports[35:4];
            end
        end

    // read, add, write
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_sweep <= 1'b0;
            issue_bank <= 1'b0;
            issue_index <= 9'd0;
            issue_amount <= 17'd0;
            sum_valid <= 1'b0;
            sum_sweep <= 1'b0;
            sum_bank <= 1'b0;
            sum_index <= 9'd0;
            sum_amount <= 17'd0;
            sum_delta <= 48'd0;
            sum_snap <= 48'd0;
            delta_we <= 1'b0;
            delta_waddr <= 10'd0;
            delta_wdata <= 48'd0;
            snap_we <= 1'b0;
            snap_waddr <= 9'd0;
            snap_wdata <= 48'd0;
        end else begin
            issue_valid <= running || sweep_go;
            issue_sweep <= !running;
            issue_bank <= running ? active : !active;
            issue_index <= running ? step_index : sweep_index;
            issue_amount <= step_amount;

            sum_valid <= issue_valid;
            sum_sweep <= issue_sweep;
            sum_bank <= issue_bank;
            sum_index <= issue_index;
            sum_amount <= issue_amount;
            sum_delta <= delta_rdata;
            sum_snap <= snap_rdata;

            if (initializing || zeroing) begin
                delta_we <= 1'b1;
                delta_waddr <= initializing ? {init_index[8], 1'b0, init_index[7:0]}
                                            : {init_index[5], 4'b1000, init_index[4:0]};
                delta_wdata <= 48'd0;
                snap_we <= initializing;
                snap_waddr <= init_index[8:0];
                snap_wdata <= 48'd0;
            end else begin
                delta_we <= sum_valid;
                delta_waddr <= {sum_bank, sum_index};
                delta_wdata <= sum_sweep ? 48'd0 : sum_delta + {31'd0, sum_amount};
                snap_we <= sum_valid && sum_sweep;
                snap_waddr <= sum_index;
                snap_wdata <= (sweep_keep ? sum_snap : 48'd0) + (sweep_add ? sum_delta : 48'd0);
            end
        end

    // injection accounting
    wire [7:0] position_compared = {held_tcm_select, 2'b11} & {8{held_bip}};

    rx_accounting accounting (
        .clk(clk),
        .rst_n(rst_n),
        .acct_valid(acct_valid),
        .acct_index(acct_index),
        .acct_count(acct_count),
        .bip_valid(bip_valid),
        .bip_index(bip_index),
        .bip_mask(bip_mask),
        .bip_overwritten(bip_overwritten),
        .row_start(row_update && row_ok),
        .row_number(rep_row_now),
        .row_frame(frame_mfas[1:0]),
        .row_errors(held_errors),
        .row_uncorrectable(held_uncorrectable),
        .row_compared(position_compared),
        .row_received(position_received),
        .row_computed(bip_before),
        .clear(swap && pending_clear),
        .take_valid(take_valid),
        .take_index(total),
        .amounts(accounting_amounts),
        .pending(accounting_pending),
        .bip_take_valid(bip_take_valid),
        .bip_take_index(step[2:0]),
        .bip_amounts(bip_amounts),
        .bip_pending(bip_pending),
        .due(accounting_due),
        .quiet(accounting_quiet)
    );

    cell_sram_2p #(
        .DEPTH(1024),
        .WIDTH(48)
    ) delta_ram (
        .wr_clk(clk),
        .wr_en(delta_we),
        .wr_addr(delta_waddr),
        .wr_data(delta_wdata),
        .rd_clk(clk),
        .rd_en(running || sweep_go),
        .rd_addr(running ? {active, step_index} : {!active, sweep_index}),
        .rd_data(delta_rdata)
    );

    cell_sram_2p #(
        .DEPTH(512),
        .WIDTH(48)
    ) snap_ram (
        .wr_clk(clk),
        .wr_en(snap_we),
        .wr_addr(snap_waddr),
        .wr_data(snap_wdata),
        .rd_clk(clk),
        .rd_en(read_go || sweep_go),
        .rd_addr(read_go ? read_address : sweep_index),
        .rd_data(snap_rdata)
    );

    // host reads of the snapshot copy
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_address <= 9'd0;
            read_upper <= 1'b0;
            read_issued <= 1'b0;
            read_copy <= 1'b0;
            read_bip_copy <= 1'b0;
            read_stamp <= 1'b0;
            read_ready <= 1'b0;
            read_data <= 32'd0;
        end else begin
            if (read_valid) begin
                read_pending <= 1'b1;
                read_address <= read_index;
                read_upper <= read_high;
            end else if (read_go || (read_pending && initializing))
                read_pending <= 1'b0;

            read_issued <= read_go;
            read_copy <= read_address == PENDING_SLOT;
            read_bip_copy <= read_address == BIP_PENDING_SLOT;
            read_stamp <= read_address == STAMP_SLOT;
            read_ready <= read_issued || (read_pending && initializing);
            if (read_issued && read_copy)
                read_data <= read_upper ? 32'd0 : {16'd0, pending_copy};
            else if (read_issued && read_bip_copy)
                read_data <= read_upper ? 32'd0 : {23'd0, bip_pending_copy};
            else if (read_issued && read_stamp)
                read_data <= read_upper ? stamp_tx_rows : stamp_rx_rows;
            else if (read_issued)
                read_data <= read_upper ? {16'd0, snap_rdata[47:32]} : snap_rdata[31:0];
            else
                read_data <= 32'd0;
        end

    // frame events for the defects, a clock after the last-row report
    wire       frame_taken = row_update && frame_end && frame_clean_now;
    wire       frame_compared = frame_end && frame_clean_now && clean_last && clean_before;
    wire [7:0] selected_now = {frame_tcm_select, 2'b11};
    reg  [7:0] differs_now;

    always @* begin
        for (i = 0; i < 8; i = i + 1)
            differs_now[i] = (position_received[8*i +: 8] ^ bip_before) != 8'd0;
    end

    assign frame_status = {tcm_status_received, pm_status_received, sm_status_received};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_counted <= 1'b0;
            frame_errored <= 8'd0;
            frame_selected <= 8'd0;
        end else begin
            frame_counted <= frame_taken;
            frame_errored <= frame_taken && frame_compared ? differs_now & selected_now : 8'd0;
            frame_selected <= frame_taken ? selected_now : 8'd0;
        end

    // row sums for the intervals, in two adder stages after the held report
    reg        row_held;
    reg        group_valid;
    reg [23:0] group_symbols;
    reg [39:0] group_bits;
    reg [11:0] group_corrected;
    reg [11:0] group_uncorrectable;
    wire [23:0] quad_symbols;
    wire [39:0] quad_bits;
    wire [11:0] quad_corrected;
    wire [11:0] quad_uncorrectable;

    assign row_count = rx_rows;

    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quad
            wire [3:0]  corrected_lane = {4{held_counted}} & ~held_uncorrectable[4*q +: 4];
            wire [15:0] symbols = held_errors[16*q +: 16];
            wire [27:0] ones = held_ones[28*q +: 28];
            wire [27:0] zeros = held_zeros[28*q +: 28];
            wire [7:0]  bits [0:3];
            wire [3:0]  errors [0:3];
            wire [3:0]  fixed;
            genvar k;

            for (k = 0; k < 4; k = k + 1) begin : g_lane
                assign bits[k] = corrected_lane[k] ? {1'b0, ones[7*k +: 7]} + {1'b0, zeros[7*k +: 7]} : 8'd0;
                assign errors[k] = corrected_lane[k] ? symbols[4*k +: 4] : 4'd0;
                assign fixed[k] = corrected_lane[k] && symbols[4*k +: 4] != 4'd0;
            end

            // balanced sums, two adders deep after the lane stage
            wire [3:0] failed = {4{held_counted}} & held_uncorrectable[4*q +: 4];

            assign quad_bits[10*q +: 10] = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});
            assign quad_symbols[6*q +: 6] = ({2'd0, errors[0]} + {2'd0, errors[1]}) + ({2'd0, errors[2]} + {2'd0, errors[3]});
            assign quad_corrected[3*q +: 3] = ({2'd0, fixed[0]} + {2'd0, fixed[1]}) + ({2'd0, fixed[2]} + {2'd0, fixed[3]});
            assign quad_uncorrectable[3*q +: 3] = ({2'd0, failed[0]} + {2'd0, failed[1]})
                                                + ({2'd0, failed[2]} + {2'd0, failed[3]});
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row_held <= 1'b0;
            group_valid <= 1'b0;
            group_symbols <= 24'd0;
            group_bits <= 40'd0;
            group_corrected <= 12'd0;
            group_uncorrectable <= 12'd0;
            row_sum_valid <= 1'b0;
            row_symbols <= 8'd0;
            row_bits <= 11'd0;
            row_corrected <= 5'd0;
            row_uncorrectable <= 5'd0;
        end else begin
            row_held <= row_update;
            group_valid <= row_held;
            group_symbols <= quad_symbols;
            group_bits <= quad_bits;
            group_corrected <= quad_corrected;
            group_uncorrectable <= quad_uncorrectable;

            row_sum_valid <= group_valid;
            row_symbols <= ({2'd0, group_symbols[5:0]} + {2'd0, group_symbols[11:6]})
                         + ({2'd0, group_symbols[17:12]} + {2'd0, group_symbols[23:18]});
            row_bits <= ({1'd0, group_bits[9:0]} + {1'd0, group_bits[19:10]})
                      + ({1'd0, group_bits[29:20]} + {1'd0, group_bits[39:30]});
            row_corrected <= ({2'd0, group_corrected[2:0]} + {2'd0, group_corrected[5:3]})
                           + ({2'd0, group_corrected[8:6]} + {2'd0, group_corrected[11:9]});
            row_uncorrectable <= ({2'd0, group_uncorrectable[2:0]} + {2'd0, group_uncorrectable[5:3]})
                               + ({2'd0, group_uncorrectable[8:6]} + {2'd0, group_uncorrectable[11:9]});
        end

endmodule
