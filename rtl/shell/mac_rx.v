module mac_rx (
    input             rgmii_rxc,
    input             rgmii_rx_ctl,
    input      [3:0]  rgmii_rxd,

    input             mac_clk,
    input             mac_rst_n,

    output            frame_ready,
    input             fetch,
    output reg        byte_valid,
    output reg [7:0]  byte_data,
    input             release_frame,
    input      [10:0] release_bytes
);

    localparam [10:0] MAX_FRAME = 11'd1518;
    localparam [10:0] MIN_FRAME = 11'd64;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // ddr capture
    wire [4:0] rise;
    wire [4:0] fall;
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_pin
            IDDRX1F capture (
                .D(pins[p]),
                .SCLK(rgmii_rxc),
                .RST(1'b0),
                .Q0(rise[p]),
                .Q1(fall[p])
            );
        end
    endgenerate

    wire rx_rst_n;
    wire pointer_rst_n;

    reset_sync rx_reset (
        .clk(rgmii_rxc),
        .async_rst_n(mac_rst_n),
        .rst_n(rx_rst_n)
    );

    // The write half of the packet FIFO takes the bridge reset through a
    // synchronizer of its own, never the receiver's reset alone, because the
    // read half in mac_clk must restart with it.
    reset_sync pointer_reset (
        .clk(rgmii_rxc),
        .async_rst_n(mac_rst_n),
        .rst_n(pointer_rst_n)
    );

    // Q1 may pair with the Q0 before or after it, and the SFD decides which,
    // because D5 reads 5D under the wrong pairing
    reg [4:0] rise_last;
    reg       late_pairing;

    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n)
            rise_last <= 5'd0;
        else
            rise_last <= rise;

    wire [7:0] byte_early = {fall[3:0], rise[3:0]};
    wire [7:0] byte_late = {fall[3:0], rise_last[3:0]};
    wire [7:0] rx_byte = late_pairing ? byte_late : byte_early;
    wire       rx_dv = late_pairing ? rise_last[4] : rise[4];
    wire       rx_er = rx_dv ^ fall[4];

    // frame writer
    localparam [2:0] W_IDLE     = 3'd0;
    localparam [2:0] W_PREAMBLE = 3'd1;
    localparam [2:0] W_FRAME    = 3'd2;
    localparam [2:0] W_LENGTH   = 3'd3;
    localparam [2:0] W_COMMIT   = 3'd4;
    localparam [2:0] W_DISCARD  = 3'd5;

    reg  [2:0]  write_state;
    reg  [11:0] frame_start;
    reg  [10:0] frame_bytes;

    // write_state decodes kept in flops, loaded with the state
    reg         framing;
    reg         length_low;

    // checks of the byte count, set as the count steps
    reg         frame_short;
    reg         frame_full;

    // frame_start + 2 + frame_bytes, the address of the next byte and the
    // next frame_start at the commit
    reg  [11:0] write_pointer;

    // frame_bytes + 3, the room of the byte now arriving
    reg  [11:0] space_needed;
    reg  [31:0] crc;
    reg         frame_bad;
    reg  [11:0] released_rx;
    wire [31:0] crc_next;

    mac_crc32 receive_crc (
        .crc_in(crc),
        .data(rx_byte),
        .crc_out(crc_next)
    );

    // space is judged one byte early, so the compare has a clock of its own
    reg  [11:0] free_space;
    reg         room;

    // 2048 less the bytes in use, taken as an inversion of bit 11 because
    // yosys maps the subtract from a constant as a ripple chain of LUTs
    wire [11:0] unused_offset = released_rx - frame_start;

    // In a frame the room is judged for the byte after the one arriving, and
    // in the SFD clock for the first byte, so the need counts one more in a
    // frame. The need is loaded with 3 outside a frame and not at the SFD,
    // which keeps the SFD compare off its enable.
    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n) begin
            free_space <= 12'd0;
            room <= 1'b0;
        end else begin
            free_space <= {~unused_offset[11], unused_offset[10:0]};
            room <= framing ? (space_needed < free_space) : (space_needed <= free_space);
        end

    wire byte_taken = framing && rx_dv && !rx_er && !frame_full && room;
    wire frame_good = !frame_bad && !frame_short && crc == CRC_RESIDUE;

    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n) begin
            write_state <= W_IDLE;
            framing <= 1'b0;
            length_low <= 1'b0;
            late_pairing <= 1'b0;
        end else begin
            length_low <= 1'b0;

            case (write_state)
                W_IDLE:
                    if (rise[4]) begin
                        write_state <= W_PREAMBLE;
                        late_pairing <= 1'b0;
                    end

                W_PREAMBLE:
                    if (!rise[4])
                        write_state <= W_IDLE;
                    else if (byte_early == 8'hD5 || byte_late == 8'hD5) begin
                        late_pairing <= byte_early != 8'hD5;
                        write_state <= W_FRAME;
                        framing <= 1'b1;
                    end else if (byte_early != 8'h55 && byte_late != 8'h55)
                        write_state <= W_DISCARD;

                W_FRAME:
                    if (!rx_dv) begin
                        framing <= 1'b0;
                        if (frame_good) begin
                            write_state <= W_LENGTH;
                            length_low <= 1'b1;
                        end else
                            write_state <= W_IDLE;
                    end

                W_LENGTH:
                    write_state <= W_COMMIT;

                W_COMMIT:
                    write_state <= W_IDLE;

                default:
                    if (!rise[4])
                        write_state <= W_IDLE;
            endcase
        end

    // counts and checks of the frame, started over in every preamble clock
    // rather than at the SFD
    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n) begin
            frame_bytes <= 11'd0;
            frame_short <= 1'b1;
            frame_full <= 1'b0;
            write_pointer <= 12'd0;
            crc <= 32'hFFFFFFFF;
            frame_bad <= 1'b0;
        end else if (write_state == W_PREAMBLE) begin
            frame_bytes <= 11'd0;
            frame_short <= 1'b1;
            frame_full <= 1'b0;
            write_pointer <= frame_start + 12'd2;
            crc <= 32'hFFFFFFFF;
            frame_bad <= 1'b0;
        end else if (framing && rx_dv) begin
            if (byte_taken) begin
                frame_bytes <= frame_bytes + 11'd1;
                if (frame_bytes == MIN_FRAME - 11'd1)
                    frame_short <= 1'b0;
                frame_full <= frame_bytes == MAX_FRAME - 11'd1;
                write_pointer <= write_pointer + 12'd1;
                crc <= crc_next;
            end else
                frame_bad <= 1'b1;
        end

    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n)
            space_needed <= 12'd3;
        else if (!framing)
            space_needed <= 12'd3;
        else if (byte_taken)
            space_needed <= space_needed + 12'd1;

    // The address and data are loaded whether or not the write goes ahead,
    // so that their enables wait for no frame check. Only ram_write decides.
    reg         ram_write;
    reg  [10:0] ram_write_address;
    reg  [7:0]  ram_write_data;

    always @(posedge rgmii_rxc or negedge rx_rst_n)
        if (!rx_rst_n) begin
            ram_write <= 1'b0;
            ram_write_address <= 11'd0;
            ram_write_data <= 8'd0;
        end else begin
            ram_write <= byte_taken || (framing && !rx_dv && frame_good) || length_low;

            if (framing) begin
                ram_write_address <= rx_dv ? write_pointer[10:0] : frame_start[10:0];
                ram_write_data <= rx_dv ? rx_byte : {5'd0, frame_bytes[10:8]};
            end else if (length_low) begin
                ram_write_address <= frame_start[10:0] + 11'd1;
                ram_write_data <= frame_bytes[7:0];
            end
        end

    always @(posedge rgmii_rxc or negedge pointer_rst_n)
        if (!pointer_rst_n)
            frame_start <= 12'd0;
        else if (write_state == W_COMMIT)
            frame_start <= write_pointer;

    // Both pointers jump by a whole frame, so each is held on its own side
    // while a toggle crosses, and the far side loads all bits at once after
    // the toggle leaves its synchronizer.
    reg  [11:0] committed_held;
    reg         committed_request;
    wire        committed_request_mac;
    reg         committed_taken;
    wire        committed_taken_rx;
    reg  [11:0] committed_mac;

    reg  [11:0] released;
    reg  [11:0] released_held;
    reg         released_request;
    wire        released_request_rx;
    reg         released_taken;
    wire        released_taken_mac;

    // committed pointer to mac_clk
    always @(posedge rgmii_rxc or negedge pointer_rst_n)
        if (!pointer_rst_n) begin
            committed_held <= 12'd0;
            committed_request <= 1'b0;
        end else if (committed_request == committed_taken_rx && committed_held != frame_start) begin
            committed_held <= frame_start;
            committed_request <= !committed_request;
        end

    sync_bit committed_request_sync (
        .clk(mac_clk),
        .rst_n(mac_rst_n),
        .d(committed_request),
        .q(committed_request_mac)
    );

    always @(posedge mac_clk or negedge mac_rst_n)
        if (!mac_rst_n) begin
            committed_mac <= 12'd0;
            committed_taken <= 1'b0;
        end else if (committed_request_mac != committed_taken) begin
            committed_mac <= committed_held;
            committed_taken <= committed_request_mac;
        end

    sync_bit committed_taken_sync (
        .clk(rgmii_rxc),
        .rst_n(pointer_rst_n),
        .d(committed_taken),
        .q(committed_taken_rx)
    );

    // released pointer to rgmii_rxc
    always @(posedge mac_clk or negedge mac_rst_n)
        if (!mac_rst_n) begin
            released_held <= 12'd0;
            released_request <= 1'b0;
        end else if (released_request == released_taken_mac && released_held != released) begin
            released_held <= released;
            released_request <= !released_request;
        end

    sync_bit released_request_sync (
        .clk(rgmii_rxc),
        .rst_n(pointer_rst_n),
        .d(released_request),
        .q(released_request_rx)
    );

    always @(posedge rgmii_rxc or negedge pointer_rst_n)
        if (!pointer_rst_n) begin
            released_rx <= 12'd0;
            released_taken <= 1'b0;
        end else if (released_request_rx != released_taken) begin
            released_rx <= released_held;
            released_taken <= released_request_rx;
        end

    sync_bit released_taken_sync (
        .clk(mac_clk),
        .rst_n(mac_rst_n),
        .d(released_taken),
        .q(released_taken_mac)
    );

    // frame reader, with the buffer output registered before the parser
    reg  [11:0] read_pointer;
    reg         fetched;
    wire [7:0]  buffer_data;
    wire [11:0] released_next = release_frame ? released + 12'd2 + {1'b0, release_bytes} : released;

    always @(posedge mac_clk or negedge mac_rst_n)
        if (!mac_rst_n) begin
            released <= 12'd0;
            read_pointer <= 12'd0;
            fetched <= 1'b0;
            byte_valid <= 1'b0;
            byte_data <= 8'd0;
        end else begin
            fetched <= fetch;
            byte_valid <= fetched;
            byte_data <= buffer_data;
            released <= released_next;
            if (release_frame)
                read_pointer <= released_next;
            else if (fetch)
                read_pointer <= read_pointer + 12'd1;
        end

    assign frame_ready = committed_mac != released;

    cell_sram_2p #(
        .DEPTH(2048),
        .WIDTH(8)
    ) buffer (
        .wr_clk(rgmii_rxc),
        .wr_en(ram_write),
        .wr_addr(ram_write_address),
        .wr_data(ram_write_data),
        .rd_clk(mac_clk),
        .rd_en(fetch),
        .rd_addr(read_pointer[10:0]),
        .rd_data(buffer_data)
    );

endmodule
