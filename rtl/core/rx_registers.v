module rx_registers #(
    parameter PM_PERIOD_RESET    = 60000000,
    parameter PM_PERIOD_LONGEST  = 66845700,

    // derived from the longest period, never set from outside
    parameter PERIOD_WIDTH       = $clog2(PM_PERIOD_LONGEST + 1),
    parameter FRAME_WIDTH        = PM_PERIOD_LONGEST / 1020 < 65536 ? 16 : $clog2(PM_PERIOD_LONGEST / 1020 + 1),
    parameter DEG_WIDTH          = FRAME_WIDTH + 4,
    parameter RECORD_WORDS       = FRAME_WIDTH > 16 ? 32 : 16,
    parameter RING_ADDRESS_WIDTH = $clog2(64 * RECORD_WORDS)
) (
    input             clk,
    input             rst_n,

    input             reg_valid,
    input             reg_write,
    input      [17:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ready,
    output reg [31:0] reg_rdata,

    output            tx_reg_valid,
    input             tx_reg_ready,
    input      [31:0] tx_reg_rdata,

    input             in_frame,
    input             lof,
    input             line_down,
    input             lost_frame,
    input             frame_done,
    input             decoder_ready,
    input      [7:0]  rx_mfas,
    input             prbs_locked,
    input             multiframe_locked,
    output reg [3:0]  oof_threshold,
    output reg [5:0]  tcm_select,
    input      [25:0] tcm_status,

    output     [3:0]  oh_word,
    input      [31:0] oh_pre_data,
    input      [31:0] oh_post_data,

    output            tti_read,
    output     [6:0]  tti_word,
    output            exp_read,
    output            exp_write,
    output     [6:0]  exp_word,
    output     [31:0] exp_wdata,
    input             tti_ready,
    input      [31:0] tti_data,
    input      [31:0] tti_status,
    input      [31:0] tti_tcm_status,
    input      [7:0]  tti_changed,
    output     [7:0]  tti_clear,

    output     [15:0] tim_mode,
    output     [7:0]  tim_action,
    output reg [7:0]  tim_write,
    input      [255:0] defects,
    input      [255:0] defect_latch,
    output            latch_clear,
    output     [2:0]  latch_trail,
    output     [12:0] latch_bits,
    output     [8*DEG_WIDTH-1:0] deg_ctrl,

    output reg [PERIOD_WIDTH-1:0] pm_period,
    output reg        pm_close,
    input      [31:0] pm_seconds,
    output            record_read,
    output     [RING_ADDRESS_WIDTH-1:0] record_address,
    input             record_ready,
    input      [31:0] record_data,

    output            measure_valid,
    output            measure_write,
    output     [11:0] measure_address,
    output     [31:0] measure_wdata,
    input             measure_ready,
    input      [31:0] measure_rdata,

    output            command_valid,
    output            command_snapshot,
    output            command_clear,
    input             analyzer_busy,
    output            counter_read,
    output     [8:0]  counter_index,
    output            counter_high,
    input             counter_ready,
    input      [31:0] counter_data
);

    localparam [17:0] CORE_CTRL      = 18'h01000;
    localparam [17:0] ALARM_LATCH    = 18'h01002;
    localparam [17:0] OOF_THRESHOLD  = 18'h01003;
    localparam [17:0] RX_TCM_SELECT  = 18'h01007;
    localparam [17:0] TTI_CHANGE     = 18'h01221;
    localparam [14:0] DEFECTS        = 15'h0202;
    localparam [14:0] DEFECT_LATCH   = 15'h0203;
    localparam [14:0] TIM_CTRL       = 15'h0204;
    localparam [14:0] DEG_CTRL       = 15'h0205;
    localparam [17:0] PM_PERIOD      = 18'h01030;
    localparam [17:0] PM_CTRL        = 18'h01031;
    localparam [31:0] PERIOD_LOW     = 32'd1024;
    localparam [31:0] PERIOD_HIGH    = PM_PERIOD_LONGEST;
    localparam [PERIOD_WIDTH-1:0] PERIOD_FIRST = PM_PERIOD_RESET[PERIOD_WIDTH-1:0];
    localparam [DEG_WIDTH-1:0]    DEG_FIRST    = 7 << FRAME_WIDTH;

    // writes of the release 1.0 to 1.2 registers, in the clock of the request
    wire tx_hit = (reg_addr >= 18'h03000 && reg_addr <= 18'h05FFF)
               || (reg_addr >= 18'h10000 && reg_addr <= 18'h11FFF);
    wire host_write = reg_valid && reg_write;

    assign tx_reg_valid = reg_valid && tx_hit;
    assign command_valid = host_write && reg_addr == CORE_CTRL;
    assign command_snapshot = reg_wdata[0];
    assign command_clear = reg_wdata[1];
    assign tti_clear = host_write && reg_addr == TTI_CHANGE ? reg_wdata[7:0] : 8'd0;

    // every other request is taken from flops a clock later, so that no
    // decode or read multiplexer hangs on the router's address flop
    reg        request_valid;
    reg        request_write;
    reg [17:0] request_addr;
    reg [31:0] request_wdata;

    // the trace decode is taken with the request, so that its range compares
    // are off the path from the request flops into the trace read selects
    reg        request_tti_pair;
    reg        request_tti_tcm;
    reg [6:0]  request_tti_word;
    reg        request_measure;

    wire       next_tti_pair = reg_addr[17:5] == 13'h0090;
    wire       next_tti_tcm = reg_addr[17:4] >= 14'h0124 && reg_addr[17:4] <= 14'h0129;
    wire [2:0] next_tcm_trail = reg_addr[6:4] - 3'd2;
    wire       next_measure = reg_addr[17:8] == 10'h018 || reg_addr[17:11] == 7'h05;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_addr <= 18'd0;
            request_wdata <= 32'd0;
            request_tti_pair <= 1'b0;
            request_tti_tcm <= 1'b0;
            request_tti_word <= 7'd0;
            request_measure <= 1'b0;
        end else begin
            request_valid <= reg_valid && !tx_hit;
            request_measure <= reg_valid && next_measure;
            if (reg_valid) begin
                request_write <= reg_write;
                request_addr <= reg_addr;
                request_wdata <= reg_wdata;
                request_tti_pair <= next_tti_pair;
                request_tti_tcm <= next_tti_tcm;
                request_tti_word <= next_tti_pair ? {2'd0, reg_addr[4:0]} : {next_tcm_trail, reg_addr[3:0]};
            end
        end

    // request decode
    wire [17:0] address = request_addr;
    wire        read = request_valid && !request_write;
    wire        write = request_valid && request_write;
    wire [2:0]  trail = address[2:0];
    wire [14:0] octet = address[17:3];
    wire        oh_pre_hit = address[17:4] == 14'h0110;
    wire        oh_post_hit = address[17:4] == 14'h0111;
    wire        tti_pair_hit = request_tti_pair;
    wire        tti_tcm_hit = request_tti_tcm;
    wire        exp_hit = address[17:7] == 11'h026;
    wire        record_hit;
    wire [4:0]  counter_lane = address[9:5];
    wire [3:0]  counter_number = address[4:1];
    wire        counter_hit = address[17:10] == 8'h08
                           && (counter_lane == 5'd16 || (!counter_lane[4] && counter_number <= 4'd12));
    wire        accounting_hit = address[17:5] == 13'h0120 && counter_number <= 4'd12;
    wire        bip_accounting_hit = address[17:5] == 13'h0121 && counter_number <= 4'd5;
    wire [2:0]  tcm_level = address[6:4];
    wire        tcm_hit = address[17:7] == 11'h04c && tcm_level <= 3'd5 && !address[3];
    wire        counter_any = counter_hit || accounting_hit || bip_accounting_hit || tcm_hit;

    assign oh_word = address[3:0];
    assign tti_read = read && (tti_pair_hit || tti_tcm_hit);
    assign tti_word = request_tti_word;
    assign exp_read = read && exp_hit;
    assign exp_write = write && exp_hit;
    assign exp_word = address[6:0];
    assign exp_wdata = request_wdata;
    assign record_read = read && record_hit;

    // slots 32 to 63 of 32-word records sit at 0x01C00, above the measurement registers
    generate
        if (RECORD_WORDS == 16) begin : g_ring
            assign record_hit = address[17:10] == 8'h05;
            assign record_address = address[9:0];
        end else begin : g_long_ring
            assign record_hit = address[17:10] == 8'h05 || address[17:10] == 8'h07;
            assign record_address = {address[11], address[9:0]};
        end
    endgenerate

    // measurement registers and the event log, bit 11 for the log
    // These leave in the clock of reg_valid, because rx_measure registers the
    // request with its own decode and so acts in the same clock as the request
    // flops here.
    assign measure_valid = reg_valid && next_measure;
    assign measure_write = reg_write;
    assign measure_address = {reg_addr[13], reg_addr[10:0]};
    assign measure_wdata = reg_wdata;

    // totals live in lane slot 13 of the counter memory, accounting in slot 14,
    // and the second page holds bip-8 accounting in slot b and tcm t in {t + 1, q}
    assign counter_read = read && counter_any;
    assign counter_index = tcm_hit ? {4'b1000, tcm_level + 3'd2, address[2:1]}
                         : bip_accounting_hit ? {4'b1000, 1'b0, counter_number}
                         : accounting_hit ? {1'b0, counter_number, 4'd14}
                         : counter_lane[4] ? {1'b0, counter_number, 4'd13} : {1'b0, counter_lane[3:0], counter_number};
    assign counter_high = address[0];

    assign latch_clear = write && octet == DEFECT_LATCH;
    assign latch_trail = trail;
    assign latch_bits = request_wdata[12:0];

    // status and alarms
    reg  [2:0]  alarm_latch;
    reg  [31:0] oof_count;
    reg  [31:0] frame_count;
    reg         lof_last;

    wire [2:0] alarm_set = {line_down, lof && !lof_last, lost_frame};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            alarm_latch <= 3'd0;
            oof_count <= 32'd0;
            frame_count <= 32'd0;
            lof_last <= 1'b0;
            oof_threshold <= 4'd5;
            tcm_select <= 6'd0;
        end else begin
            lof_last <= lof;
            if (host_write && reg_addr == ALARM_LATCH)
                alarm_latch <= (alarm_latch & ~reg_wdata[2:0]) | alarm_set;
            else
                alarm_latch <= alarm_latch | alarm_set;
            if (lost_frame)
                oof_count <= oof_count + 32'd1;
            if (frame_done)
                frame_count <= frame_count + 32'd1;
            if (host_write && reg_addr == OOF_THRESHOLD && reg_wdata[3:0] != 4'd0)
                oof_threshold <= reg_wdata[3:0];
            if (host_write && reg_addr == RX_TCM_SELECT)
                tcm_select <= reg_wdata[5:0];
        end

    // trail settings and the interval
    reg [2:0]  tim_setting [0:7];
    reg [DEG_WIDTH-1:0] deg_setting [0:7];
    integer    t;

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_setting
            assign tim_mode[2*g +: 2] = tim_setting[g][1:0];
            assign tim_action[g] = tim_setting[g][2];
            assign deg_ctrl[DEG_WIDTH*g +: DEG_WIDTH] = deg_setting[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (t = 0; t < 8; t = t + 1) begin
                tim_setting[t] <= 3'd0;
                deg_setting[t] <= DEG_FIRST;
            end
            tim_write <= 8'd0;
            pm_period <= PERIOD_FIRST;
            pm_close <= 1'b0;
        end else begin
            tim_write <= 8'd0;
            if (write && octet == TIM_CTRL) begin
                tim_setting[trail] <= {request_wdata[4], request_wdata[1:0]};
                tim_write[trail] <= 1'b1;
            end
            if (write && octet == DEG_CTRL && request_wdata[DEG_WIDTH-1 -: 4] != 4'd0)
                deg_setting[trail] <= request_wdata[DEG_WIDTH-1:0];
            if (write && address == PM_PERIOD && request_wdata >= PERIOD_LOW && request_wdata <= PERIOD_HIGH)
                pm_period <= request_wdata[PERIOD_WIDTH-1:0];
            pm_close <= write && address == PM_CTRL && request_wdata[0];
        end

    // live words as they were in the clock of the request
    reg [7:0]  core_status_held;
    reg [2:0]  alarm_latch_held;
    reg [31:0] oof_count_held;
    reg [31:0] frame_count_held;
    reg [7:0]  rx_mfas_held;
    reg [25:0] tcm_status_held;
    reg [31:0] tti_status_held;
    reg [7:0]  tti_changed_held;
    reg [31:0] tti_tcm_status_held;
    reg [31:0] pm_seconds_held;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            core_status_held <= 8'd0;
            alarm_latch_held <= 3'd0;
            oof_count_held <= 32'd0;
            frame_count_held <= 32'd0;
            rx_mfas_held <= 8'd0;
            tcm_status_held <= 26'd0;
            tti_status_held <= 32'd0;
            tti_changed_held <= 8'd0;
            tti_tcm_status_held <= 32'd0;
            pm_seconds_held <= 32'd0;
        end else begin
            core_status_held <= {multiframe_locked, prbs_locked, decoder_ready, analyzer_busy,
                                 line_down, lof, !in_frame, in_frame};
            alarm_latch_held <= alarm_latch;
            oof_count_held <= oof_count;
            frame_count_held <= frame_count;
            rx_mfas_held <= rx_mfas;
            tcm_status_held <= tcm_status;
            tti_status_held <= tti_status;
            tti_changed_held <= tti_changed;
            tti_tcm_status_held <= tti_tcm_status;
            pm_seconds_held <= pm_seconds;
        end

    // read multiplexer, one group of eight addresses at a time
    reg [31:0] group_data;
    reg [31:0] local_data;

    always @* begin
        group_data = 32'd0;
        case (octet)
            15'h0200:
                case (trail)
                    3'd1:    group_data = {24'd0, core_status_held};
                    3'd2:    group_data = {29'd0, alarm_latch_held};
                    3'd3:    group_data = {28'd0, oof_threshold};
                    3'd4:    group_data = oof_count_held;
                    3'd5:    group_data = frame_count_held;
                    3'd6:    group_data = {24'd0, rx_mfas_held};
                    3'd7:    group_data = {26'd0, tcm_select};
                    default: group_data = 32'd0;
                endcase
            15'h0201:     group_data = trail == 3'd0 ? {6'd0, tcm_status_held} : 32'd0;
            DEFECTS:      group_data = defects[32*trail +: 32];
            DEFECT_LATCH: group_data = defect_latch[32*trail +: 32];
            TIM_CTRL:     group_data = {27'd0, tim_setting[trail][2], 2'd0, tim_setting[trail][1:0]};
            DEG_CTRL:     group_data[DEG_WIDTH-1:0] = deg_setting[trail];
            15'h0206:
                case (trail)
                    3'd0:    group_data[PERIOD_WIDTH-1:0] = pm_period;
                    3'd2:    group_data = pm_seconds_held;
                    default: group_data = 32'd0;
                endcase
            15'h0244:
                case (trail)
                    3'd0:    group_data = tti_status_held;
                    3'd1:    group_data = {24'd0, tti_changed_held};
                    3'd2:    group_data = tti_tcm_status_held;
                    default: group_data = 32'd0;
                endcase
            default:      group_data = 32'd0;
        endcase
        local_data = oh_pre_hit ? oh_pre_data : oh_post_hit ? oh_post_data : group_data;
    end

    // one request at a time
    reg waiting_tx;
    reg waiting_counter;
    reg waiting_tti;
    reg waiting_record;
    reg waiting_measure;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            waiting_tx <= 1'b0;
            waiting_counter <= 1'b0;
            waiting_tti <= 1'b0;
            waiting_record <= 1'b0;
            waiting_measure <= 1'b0;
            reg_ready <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ready <= 1'b0;
            if (reg_valid && tx_hit)
                waiting_tx <= 1'b1;
            else if (reg_valid && reg_write) begin
                reg_ready <= 1'b1;
                reg_rdata <= 32'd0;
            end

            if (read) begin
                if (counter_any)
                    waiting_counter <= 1'b1;
                else if (tti_pair_hit || tti_tcm_hit || exp_hit)
                    waiting_tti <= 1'b1;
                else if (record_hit)
                    waiting_record <= 1'b1;
                else if (request_measure)
                    waiting_measure <= 1'b1;
                else begin
                    reg_ready <= 1'b1;
                    reg_rdata <= local_data;
                end
            end

            if (waiting_tx && tx_reg_ready) begin
                waiting_tx <= 1'b0;
                reg_ready <= 1'b1;
                reg_rdata <= tx_reg_rdata;
            end

            if (waiting_counter && counter_ready) begin
                waiting_counter <= 1'b0;
                reg_ready <= 1'b1;
                reg_rdata <= counter_data;
            end

            if (waiting_tti && tti_ready) begin
                waiting_tti <= 1'b0;
                reg_ready <= 1'b1;
                reg_rdata <= tti_data;
            end

            if (waiting_record && record_ready) begin
                waiting_record <= 1'b0;
                reg_ready <= 1'b1;
                reg_rdata <= record_data;
            end

            if (waiting_measure && measure_ready) begin
                waiting_measure <= 1'b0;
                reg_ready <= 1'b1;
                reg_rdata <= measure_rdata;
            end
        end

endmodule
