module mac_tx (
    input             mac_clk,
    input             mac_clk90,
    input             mac_rst_n,

    input             start,
    input      [47:0] destination,
    input      [47:0] source,
    input      [7:0]  opcode,
    input      [7:0]  status,
    input      [15:0] sequence_number,
    input      [15:0] epoch,
    input      [15:0] count,
    input      [31:0] address,
    input      [8:0]  data_words,
    output            busy,

    output            ram_read,
    output     [7:0]  ram_address,
    input      [31:0] ram_data,

    output            rgmii_txc,
    output            rgmii_tx_ctl,
    output     [3:0]  rgmii_txd
);

    localparam [1:0] T_IDLE     = 2'd0;
    localparam [1:0] T_PREAMBLE = 2'd1;
    localparam [1:0] T_FRAME    = 2'd2;
    localparam [1:0] T_GAP      = 2'd3;

    reg [1:0]   state;
    reg [10:0]  position;
    reg [10:0]  frame_length;
    reg [10:0]  data_end;
    reg [10:0]  data_last;
    reg [10:0]  fcs_start;
    reg [10:0]  frame_last;
    reg [207:0] header;
    reg [31:0]  word;
    reg [8:0]   next_word;
    reg [31:0]  crc;
    reg [7:0]   line_byte;
    reg         line_enable;

    wire [10:0] data_length = 11'd26 + {data_words, 2'b00};
    wire [10:0] padded_length = data_length < 11'd60 ? 11'd60 : data_length;
    wire [1:0]  data_offset = position[1:0] - 2'd2;

    // position flags, registered a byte ahead
    reg         in_header;
    reg         in_data;
    reg         in_fcs;
    wire [1:0]  fcs_byte = position[1:0] - frame_length[1:0];
    wire [31:0] fcs = ~crc;
    wire [31:0] crc_next;

    // byte at the current position, the header shifting out from the top
    reg [7:0] frame_byte;

    always @(*)
        if (in_header)
            frame_byte = header[207:200];
        else if (in_data)
            frame_byte = word[31 - 8 * data_offset -: 8];
        else
            frame_byte = 8'd0;

    // the byte is chosen one clock before the crc takes it, to keep the
    // position compares and the crc tree in separate clocks
    reg       pipe_valid;
    reg       pipe_preamble;
    reg       pipe_fcs;
    reg [1:0] pipe_fcs_byte;
    reg [7:0] pipe_byte;

    mac_crc32 transmit_crc (
        .crc_in(crc),
        .data(pipe_byte),
        .crc_out(crc_next)
    );

    // the data word after the current one is read while this one is sent
    wire first_read = state == T_PREAMBLE && position == 11'd0;

    assign ram_read = first_read || (state == T_FRAME && in_data && data_offset == 2'd0);
    assign ram_address = first_read ? 8'd0 : next_word[7:0];

    always @(posedge mac_clk or negedge mac_rst_n)
        if (!mac_rst_n) begin
            state <= T_IDLE;
            position <= 11'd0;
            frame_length <= 11'd0;
            data_end <= 11'd0;
            data_last <= 11'd0;
            fcs_start <= 11'd0;
            frame_last <= 11'd0;
            header <= 208'd0;
            word <= 32'd0;
            next_word <= 9'd0;
            in_header <= 1'b0;
            in_data <= 1'b0;
            in_fcs <= 1'b0;
            pipe_valid <= 1'b0;
            pipe_preamble <= 1'b0;
            pipe_fcs <= 1'b0;
            pipe_fcs_byte <= 2'd0;
            pipe_byte <= 8'd0;
        end else begin
            pipe_valid <= 1'b0;
            pipe_preamble <= 1'b0;
            pipe_fcs <= 1'b0;

            case (state)
                T_IDLE:
                    if (start) begin
                        state <= T_PREAMBLE;
                        position <= 11'd0;
                        header <= {destination, source, 16'h88B5, opcode, status,
                                   sequence_number, epoch, count, address};
                        frame_length <= padded_length;
                        data_end <= data_length;
                    end

                T_PREAMBLE: begin
                    pipe_valid <= 1'b1;
                    pipe_preamble <= 1'b1;
                    pipe_byte <= position == 11'd7 ? 8'hD5 : 8'h55;
                    position <= position + 11'd1;
                    next_word <= 9'd1;
                    // limits of the byte compares, so that no adder sits in front of them
                    data_last <= data_end - 11'd1;
                    fcs_start <= frame_length - 11'd1;
                    frame_last <= frame_length + 11'd3;
                    in_header <= 1'b1;
                    in_data <= 1'b0;
                    in_fcs <= 1'b0;
                    if (position == 11'd7) begin
                        state <= T_FRAME;
                        position <= 11'd0;
                    end
                end

                T_FRAME: begin
                    pipe_valid <= 1'b1;
                    pipe_fcs <= in_fcs;
                    pipe_fcs_byte <= fcs_byte;
                    pipe_byte <= frame_byte;
                    position <= position + 11'd1;
                    header <= {header[199:0], 8'd0};
                    in_header <= position < 11'd25;
                    in_data <= position >= 11'd25 && position < data_last;
                    in_fcs <= position >= fcs_start;
                    if (position == frame_last) begin
                        state <= T_GAP;
                        position <= 11'd0;
                    end
                    if (position == 11'd25 || (in_data && data_offset == 2'd3))
                        word <= ram_data;
                    if (ram_read)
                        next_word <= next_word + 9'd1;
                end

                default: begin
                    position <= position + 11'd1;
                    if (position == 11'd12)
                        state <= T_IDLE;
                end
            endcase
        end

    // line byte and crc
    always @(posedge mac_clk or negedge mac_rst_n)
        if (!mac_rst_n) begin
            crc <= 32'hFFFFFFFF;
            line_byte <= 8'd0;
            line_enable <= 1'b0;
        end else begin
            line_enable <= pipe_valid;
            if (!pipe_valid)
                line_byte <= 8'd0;
            else if (pipe_preamble) begin
                line_byte <= pipe_byte;
                crc <= 32'hFFFFFFFF;
            end else if (pipe_fcs)
                line_byte <= fcs[8 * pipe_fcs_byte +: 8];
            else begin
                line_byte <= pipe_byte;
                crc <= crc_next;
            end
        end

    assign busy = state != T_IDLE;

    // rgmii ddr outputs, low nibble on the rising edge
    ODDRX1F data_out_0 (.SCLK(mac_clk), .RST(1'b0), .D0(line_byte[0]), .D1(line_byte[4]), .Q(rgmii_txd[0]));
    ODDRX1F data_out_1 (.SCLK(mac_clk), .RST(1'b0), .D0(line_byte[1]), .D1(line_byte[5]), .Q(rgmii_txd[1]));
    ODDRX1F data_out_2 (.SCLK(mac_clk), .RST(1'b0), .D0(line_byte[2]), .D1(line_byte[6]), .Q(rgmii_txd[2]));
    ODDRX1F data_out_3 (.SCLK(mac_clk), .RST(1'b0), .D0(line_byte[3]), .D1(line_byte[7]), .Q(rgmii_txd[3]));
    ODDRX1F control_out (.SCLK(mac_clk), .RST(1'b0), .D0(line_enable), .D1(line_enable), .Q(rgmii_tx_ctl));

    // the clock leaves a quarter period after the data, centred in its eye
    ODDRX1F clock_out (.SCLK(mac_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
