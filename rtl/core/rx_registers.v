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
    reg [2:0]  request_addr;
    reg [31:0] request_wdata;

    // Each consumer of a request has its own flops, decoded from reg_addr
    // with the request: the read strobes, the counter, expected trace,
    // record and overhead word addresses (loaded only for their own range,
    // so that they stay flops apart from request_addr), and one-hot selects
    // of the local read multiplexer and of the trail. No range compare sits
    // behind a request flop, and no request flop drives more than one block.
    reg [6:0]  request_tti_word;
    reg        request_tti_read;
    reg        request_exp_read;
    reg        request_exp_write;
    reg [6:0]  request_exp_word;
    reg [31:0] request_exp_wdata;
    reg        request_counter_read;
    reg [8:0]  request_counter_index;
    reg        request_counter_high;
    reg        request_record_read;
    reg [RING_ADDRESS_WIDTH-1:0] request_record_address;
    reg        request_measure_read;
    reg        request_local_read;
    reg [3:0]  request_oh_word;
    reg [9:0]  request_group;
    reg [7:0]  request_trail;

    // decode of reg_addr, in the order in which a read is answered
    wire [14:0] next_octet = reg_addr[17:3];
    wire       next_tti_pair = reg_addr[17:5] == 13'h0090;
    wire       next_tti_tcm = reg_addr[17:4] >= 14'h0124 && reg_addr[17:4] <= 14'h0129;
    wire [2:0] next_tcm_trail = reg_addr[6:4] - 3'd2;
    wire       next_measure = reg_addr[17:8] == 10'h018 || reg_addr[17:11] == 7'h05;
    wire       next_exp = reg_addr[17:7] == 11'h026;
    wire [4:0] next_counter_lane = reg_addr[9:5];
    wire [3:0] next_counter_number = reg_addr[4:1];
    wire       next_counter_hit = reg_addr[17:10] == 8'h08
                               && (next_counter_lane == 5'd16 || (!next_counter_lane[4] && next_counter_number <= 4'd12));
    wire       next_accounting = reg_addr[17:5] == 13'h0120 && next_counter_number <= 4'd12;
    wire       next_bip_accounting = reg_addr[17:5] == 13'h0121 && next_counter_number <= 4'd5;
    wire [2:0] next_tcm_level = reg_addr[6:4];
    wire       next_tcm = reg_addr[17:7] == 11'h04c && next_tcm_level <= 3'd5 && !reg_addr[3];
    wire       next_counter_any = next_counter_hit || next_accounting || next_bip_accounting || next_tcm;
    wire [8:0] next_counter_index = next_tcm ? {4'b1000, next_tcm_level + 3'd2, reg_addr[2:1]}
                                  : next_bip_accounting ? {4'b1000, 1'b0, next_counter_number}
                                  : next_accounting ? {1'b0, next_counter_number, 4'd14}
                                  : next_counter_lane[4] ? {1'b0, next_counter_number, 4'd13}
                                  : {1'b0, next_counter_lane[3:0], next_counter_number};
    wire       next_oh_pre = reg_addr[17:4] == 14'h0110;
    wire       next_oh_post = reg_addr[17:4] == 14'h0111;
    wire       next_record;
    wire [RING_ADDRESS_WIDTH-1:0] next_record_address;

    // slots 32 to 63 of 32-word records sit at 0x01C00, above the measurement registers
    generate
        if (RECORD_WORDS == 16) begin : g_ring
            assign next_record = reg_addr[17:10] == 8'h05;
            assign next_record_address = reg_addr[9:0];
        end else begin : g_long_ring
            assign next_record = reg_addr[17:10] == 8'h05 || reg_addr[17:10] == 8'h07;
            assign next_record_address = {reg_addr[11], reg_addr[9:0]};
        end
    endgenerate

    wire next_read = reg_valid && !tx_hit && !reg_write;
    wire next_tti = next_tti_pair || next_tti_tcm;
    wire [9:0] next_group = {next_oh_post, next_oh_pre,
                             next_octet == 15'h0244, next_octet == PM_PERIOD[17:3],
                             next_octet == DEG_CTRL, next_octet == TIM_CTRL,
                             next_octet == DEFECT_LATCH, next_octet == DEFECTS,
                             next_octet == 15'h0201, next_octet == 15'h0200};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_addr <= 3'd0;
            request_wdata <= 32'd0;
            request_tti_word <= 7'd0;
            request_tti_read <= 1'b0;
            request_exp_read <= 1'b0;
            request_exp_write <= 1'b0;
            request_exp_word <= 7'd0;
            request_exp_wdata <= 32'd0;
            request_counter_read <= 1'b0;
            request_counter_index <= 9'd0;
            request_counter_high <= 1'b0;
            request_record_read <= 1'b0;
            request_record_address <= {RING_ADDRESS_WIDTH{1'b0}};
            request_measure_read <= 1'b0;
            request_local_read <= 1'b0;
            request_oh_word <= 4'd0;
            request_group <= 10'd0;
            request_trail <= 8'd0;
        end else begin
            request_valid <= reg_valid && !tx_hit;
            request_counter_read <= next_read && next_counter_any;
            request_tti_read <= next_read && !next_counter_any && next_tti;
            request_exp_read <= next_read && !next_counter_any && !next_tti && next_exp;
            request_exp_write <= reg_valid && !tx_hit && reg_write && next_exp;
            request_record_read <= next_read && !next_counter_any && !next_tti && !next_exp && next_record;
            request_measure_read <= next_read && !next_counter_any && !next_tti && !next_exp && !next_record
                                 && next_measure;
            request_local_read <= next_read && !next_counter_any && !next_tti && !next_exp && !next_record
                               && !next_measure;
            if (reg_valid) begin
                request_write <= reg_write;
                request_addr <= reg_addr[2:0];
                request_wdata <= reg_wdata;
                request_tti_word <= next_tti_pair ? {2'd0, reg_addr[4:0]} : {next_tcm_trail, reg_addr[3:0]};
                request_group <= next_group;
                request_trail <= 8'd1 << reg_addr[2:0];
            end
            if (reg_valid && next_exp) begin
                request_exp_word <= reg_addr[6:0];
                request_exp_wdata <= reg_wdata;
            end
            if (reg_valid && next_counter_any) begin
                request_counter_index <= next_counter_index;
                request_counter_high <= reg_addr[0];
            end
            if (reg_valid && next_record)
                request_record_address <= next_record_address;
            if (reg_valid && (next_oh_pre || next_oh_post))
                request_oh_word <= reg_addr[3:0];
        end

    // request decode
    wire        write = request_valid && request_write;

    assign oh_word = request_oh_word;
    assign tti_read = request_tti_read;
    assign tti_word = request_tti_word;
    assign exp_read = request_exp_read;
    assign exp_write = request_exp_write;
    assign exp_word = request_exp_word;
    assign exp_wdata = request_exp_wdata;
    assign record_read = request_record_read;
    assign record_address = request_record_address;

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
    assign counter_read = request_counter_read;
    assign counter_index = request_counter_index;
    assign counter_high = request_counter_high;

    assign latch_clear = write && request_group[3];
    assign latch_trail = request_addr;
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
            for (t = 0; t < 8; t = t + 1) begin
                if (write && request_group[4] && request_trail[t]) begin
                    tim_setting[t] <= {request_wdata[4], request_wdata[1:0]};
                    tim_write[t] <= 1'b1;
                end
                if (write && request_group[5] && request_trail[t] && request_wdata[DEG_WIDTH-1 -: 4] != 4'd0)
                    deg_setting[t] <= request_wdata[DEG_WIDTH-1:0];
            end
            if (write && request_group[6] && request_trail[PM_PERIOD[2:0]] && request_wdata >= PERIOD_LOW && request_wdata <= PERIOD_HIGH)
                pm_period <= request_wdata[PERIOD_WIDTH-1:0];
            pm_close <= write && request_group[6] && request_trail[PM_CTRL[2:0]] && request_wdata[0];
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

    // read multiplexer, an AND-OR of the one-hot group and trail selects
    reg [31:0] local_data;
    integer    k;

    always @* begin
        local_data = 32'd0;
        for (k = 0; k < 8; k = k + 1)
            if (request_trail[k]) begin
                if (request_group[2])
                    local_data = local_data | defects[32*k +: 32];
                if (request_group[3])
                    local_data = local_data | defect_latch[32*k +: 32];
                if (request_group[4])
                    local_data = local_data | {27'd0, tim_setting[k][2], 2'd0, tim_setting[k][1:0]};
                if (request_group[5])
                    local_data[DEG_WIDTH-1:0] = local_data[DEG_WIDTH-1:0] | deg_setting[k];
            end
        if (request_group[0]) begin
            if (request_trail[1]) local_data = local_data | {24'd0, core_status_held};
            if (request_trail[2]) local_data = local_data | {29'd0, alarm_latch_held};
            if (request_trail[3]) local_data = local_data | {28'd0, oof_threshold};
            if (request_trail[4]) local_data = local_data | oof_count_held;
            if (request_trail[5]) local_data = local_data | frame_count_held;
            if (request_trail[6]) local_data = local_data | {24'd0, rx_mfas_held};
            if (request_trail[7]) local_data = local_data | {26'd0, tcm_select};
        end
        if (request_group[1] && request_trail[0])
            local_data = local_data | {6'd0, tcm_status_held};
        if (request_group[6]) begin
            if (request_trail[0]) local_data[PERIOD_WIDTH-1:0] = local_data[PERIOD_WIDTH-1:0] | pm_period;
            if (request_trail[2]) local_data = local_data | pm_seconds_held;
        end
        if (request_group[7]) begin
            if (request_trail[0]) local_data = local_data | tti_status_held;
            if (request_trail[1]) local_data = local_data | {24'd0, tti_changed_held};
            if (request_trail[2]) local_data = local_data | tti_tcm_status_held;
        end
        if (request_group[8])
            local_data = local_data | oh_pre_data;
        if (request_group[9])
            local_data = local_data | oh_post_data;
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

            if (request_counter_read)
                waiting_counter <= 1'b1;
            if (request_tti_read || request_exp_read)
                waiting_tti <= 1'b1;
            if (request_record_read)
                waiting_record <= 1'b1;
            if (request_measure_read)
                waiting_measure <= 1'b1;
            if (request_local_read) begin
                reg_ready <= 1'b1;
                reg_rdata <= local_data;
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
