module rx_registers (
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
    output     [4:0]  tti_word,
    input             tti_ready,
    input      [31:0] tti_data,
    input      [31:0] tti_status,
    input      [1:0]  tti_changed,
    output     [1:0]  tti_clear,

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

    localparam [17:0] CORE_CTRL     = 18'h01000;
    localparam [17:0] CORE_STATUS   = 18'h01001;
    localparam [17:0] ALARM_LATCH   = 18'h01002;
    localparam [17:0] OOF_THRESHOLD = 18'h01003;
    localparam [17:0] OOF_COUNT     = 18'h01004;
    localparam [17:0] FRAME_COUNT   = 18'h01005;
    localparam [17:0] RX_MFAS       = 18'h01006;
    localparam [17:0] RX_TCM_SELECT = 18'h01007;
    localparam [17:0] TCM_STATUS    = 18'h01008;
    localparam [17:0] TTI_STATUS    = 18'h01220;
    localparam [17:0] TTI_CHANGE    = 18'h01221;

    // address decode
    wire       tx_hit = (reg_addr >= 18'h03000 && reg_addr <= 18'h05FFF)
                     || (reg_addr >= 18'h10000 && reg_addr <= 18'h11FFF);
    wire       oh_pre_hit = reg_addr[17:4] == 14'h0110;
    wire       oh_post_hit = reg_addr[17:4] == 14'h0111;
    wire       tti_hit = reg_addr[17:5] == 13'h0090;
    wire [4:0] counter_lane = reg_addr[9:5];
    wire [3:0] counter_number = reg_addr[4:1];
    wire       counter_hit = reg_addr[17:10] == 8'h08
                          && (counter_lane == 5'd16 || (!counter_lane[4] && counter_number <= 4'd12));
    wire       accounting_hit = reg_addr[17:5] == 13'h0120 && counter_number <= 4'd12;
    wire       bip_accounting_hit = reg_addr[17:5] == 13'h0121 && counter_number <= 4'd5;
    wire [2:0] tcm_level = reg_addr[6:4];
    wire       tcm_hit = reg_addr[17:7] == 11'h04c && tcm_level <= 3'd5 && !reg_addr[3];

    assign tx_reg_valid = reg_valid && tx_hit;
    assign oh_word = reg_addr[3:0];
    assign tti_read = reg_valid && !reg_write && tti_hit;
    assign tti_word = reg_addr[4:0];

    // totals live in lane slot 13 of the counter memory, accounting in slot 14,
    // and the second page holds bip-8 accounting in slot b and tcm t in {t + 1, q}
    assign counter_read = reg_valid && !reg_write && (counter_hit || accounting_hit || bip_accounting_hit || tcm_hit);
    assign counter_index = tcm_hit ? {4'b1000, tcm_level + 3'd2, reg_addr[2:1]}
                         : bip_accounting_hit ? {4'b1000, 1'b0, counter_number}
                         : accounting_hit ? {1'b0, counter_number, 4'd14}
                         : counter_lane[4] ? {1'b0, counter_number, 4'd13} : {1'b0, counter_lane[3:0], counter_number};
    assign counter_high = reg_addr[0];

    wire host_write = reg_valid && reg_write;
    wire unused_wdata = ^reg_wdata[31:4];

    assign command_valid = host_write && reg_addr == CORE_CTRL;
    assign command_snapshot = reg_wdata[0];
    assign command_clear = reg_wdata[1];
    assign tti_clear = host_write && reg_addr == TTI_CHANGE ? reg_wdata[1:0] : 2'd0;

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

    reg [31:0] local_data;

    always @* begin
        local_data = 32'd0;
        if (oh_pre_hit)
            local_data = oh_pre_data;
        else if (oh_post_hit)
            local_data = oh_post_data;
        else
            case (reg_addr)
                CORE_STATUS:   local_data = {24'd0, multiframe_locked, prbs_locked, decoder_ready,
                                             analyzer_busy, line_down, lof, !in_frame, in_frame};
                ALARM_LATCH:   local_data = {29'd0, alarm_latch};
                OOF_THRESHOLD: local_data = {28'd0, oof_threshold};
                OOF_COUNT:     local_data = oof_count;
                FRAME_COUNT:   local_data = frame_count;
                RX_MFAS:       local_data = {24'd0, rx_mfas};
                RX_TCM_SELECT: local_data = {26'd0, tcm_select};
                TCM_STATUS:    local_data = {6'd0, tcm_status};
                TTI_STATUS:    local_data = tti_status;
                TTI_CHANGE:    local_data = {30'd0, tti_changed};
                default:       local_data = 32'd0;
            endcase
    end

    // one request at a time
    reg waiting_tx;
    reg waiting_counter;
    reg waiting_tti;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            waiting_tx <= 1'b0;
            waiting_counter <= 1'b0;
            waiting_tti <= 1'b0;
            reg_ready <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ready <= 1'b0;
            if (reg_valid) begin
                if (tx_hit)
                    waiting_tx <= 1'b1;
                else if (counter_read)
                    waiting_counter <= 1'b1;
                else if (tti_read)
                    waiting_tti <= 1'b1;
                else begin
                    reg_ready <= 1'b1;
                    reg_rdata <= reg_write ? 32'd0 : local_data;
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
        end

endmodule
