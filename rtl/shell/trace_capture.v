module trace_capture (
    input              clk,
    input              rst_n,

    input              tap_valid,
    input      [127:0] tap_data,
    input      [15:0]  tap_corrected,
    input      [3:0]   tap_side,
    input              tap_uncorrectable,

    input              reg_valid,
    input              reg_write,
    input      [19:0]  reg_addr,
    input      [31:0]  reg_wdata,
    output reg         reg_ready,
    output reg [31:0]  reg_rdata
);

    localparam BANKS  = 12;
    localparam FRAMES = 8;

    localparam [12:0] LAST_ENTRY   = 13'd6143;
    localparam [12:0] DEFAULT_POST = 13'd3060;
    localparam [3:0]  DRAIN        = 4'd12;

    localparam [7:0] CTRL          = 8'h00;
    localparam [7:0] STATUS        = 8'h01;
    localparam [7:0] POST_COUNT    = 8'h02;
    localparam [7:0] TRIGGER_INDEX = 8'h03;
    localparam [7:0] WRITE_INDEX   = 8'h04;
    localparam [4:0] FRAME_START   = 5'h01;

    // request decode
    wire register_hit = reg_addr[19:8] == 12'h001;
    wire ring_hit     = reg_addr[19:16] == 4'h8;
    // entries above 6143 take the register path and read 0
    wire ring_read    = reg_valid && !reg_write && ring_hit && reg_addr[15:14] != 2'b11;
    wire ctrl_write   = reg_valid && reg_write && register_hit && reg_addr[7:0] == CTRL;
    wire post_write   = reg_valid && reg_write && register_hit && reg_addr[7:0] == POST_COUNT;

    wire arm_request     = ctrl_write && reg_wdata[0];
    wire trigger_request = ctrl_write && reg_wdata[3];
    wire stop_request    = ctrl_write && reg_wdata[4];

    // row start and in frame have no room in the 144-bit entry
    wire unused = &{tap_side[2], tap_side[0], reg_wdata[31:13]};

    // tree root
    reg         root_valid;
    reg         root_frame_start;
    reg         root_lof;
    reg         root_uncorrectable;
    reg [143:0] root_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            root_valid <= 1'b0;
            root_frame_start <= 1'b0;
            root_lof <= 1'b0;
            root_uncorrectable <= 1'b0;
        end else begin
            root_valid <= tap_valid;
            root_frame_start <= tap_side[1];
            root_lof <= tap_side[3];
            root_uncorrectable <= tap_uncorrectable;
        end

    always @(posedge clk)
        root_word <= {tap_data, tap_corrected};

    // capture control
    reg        armed;
    reg        stopped;
    reg        trigger_taken;
    reg        host_pending;
    reg        cause_lof;
    reg        cause_uncorrectable;
    reg        cause_host;
    reg        enable_lof;
    reg        enable_uncorrectable;
    reg [12:0] post_count;
    reg [12:0] remaining;
    reg [12:0] write_index;
    reg        wrapped;
    reg [12:0] trigger_index;
    reg [3:0]  drain;

    wire lof_event           = enable_lof && root_lof;
    wire uncorrectable_event = enable_uncorrectable && root_uncorrectable;

    wire capture   = root_valid && armed;
    wire trigger   = capture && !trigger_taken && (lof_event || uncorrectable_event || host_pending);
    wire last_word = capture && (trigger_taken ? remaining == 13'd1 : trigger && post_count == 13'd0);
    wire stop_now  = last_word || (stop_request && armed);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            armed <= 1'b0;
            stopped <= 1'b0;
            trigger_taken <= 1'b0;
            host_pending <= 1'b0;
            cause_lof <= 1'b0;
            cause_uncorrectable <= 1'b0;
            cause_host <= 1'b0;
            remaining <= 13'd0;
            write_index <= 13'd0;
            wrapped <= 1'b0;
            trigger_index <= 13'd0;
            drain <= 4'd0;
        end else if (arm_request) begin
            armed <= 1'b1;
            stopped <= 1'b0;
            trigger_taken <= 1'b0;
            host_pending <= trigger_request;
            cause_lof <= 1'b0;
            cause_uncorrectable <= 1'b0;
            cause_host <= 1'b0;
            remaining <= 13'd0;
            write_index <= 13'd0;
            wrapped <= 1'b0;
            trigger_index <= 13'd0;
            drain <= 4'd0;
        end else begin
            if (capture) begin
                write_index <= write_index == LAST_ENTRY ? 13'd0 : write_index + 13'd1;
                if (write_index == LAST_ENTRY)
                    wrapped <= 1'b1;
            end

            if (trigger) begin
                trigger_taken <= 1'b1;
                trigger_index <= write_index;
                cause_lof <= lof_event;
                cause_uncorrectable <= uncorrectable_event;
                cause_host <= host_pending;
                remaining <= post_count;
            end else if (capture && trigger_taken) begin
                remaining <= remaining - 13'd1;
            end

            if (trigger || stop_now)
                host_pending <= 1'b0;
            else if (trigger_request && armed && !trigger_taken)
                host_pending <= 1'b1;

            // stopped reads 1 only after the last word has passed the write
            // chain, so a ring read after it finds every word in its bank
            if (stop_now) begin
                armed <= 1'b0;
                stopped <= 1'b1;
                drain <= DRAIN;
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end

    // host settings
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            enable_lof <= 1'b1;
            enable_uncorrectable <= 1'b1;
            post_count <= DEFAULT_POST;
        end else begin
            if (ctrl_write) begin
                enable_lof <= reg_wdata[1];
                enable_uncorrectable <= reg_wdata[2];
            end
            if (post_write)
                post_count <= reg_wdata[12:11] == 2'b11 ? LAST_ENTRY : reg_wdata[12:0];
        end

    // frame starts, newest first
    // a slot loses its valid bit when the ring overwrites its entry, so the
    // host never gets an index whose word is gone
    reg [12:0]       frame_index [0:FRAMES-1];
    reg [FRAMES-1:0] frame_valid;
    integer          f;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_valid <= {FRAMES{1'b0}};
            for (f = 0; f < FRAMES; f = f + 1)
                frame_index[f] <= 13'd0;
        end else if (arm_request) begin
            frame_valid <= {FRAMES{1'b0}};
        end else if (capture) begin
            if (root_frame_start) begin
                frame_index[0] <= write_index;
                frame_valid[0] <= 1'b1;
                for (f = 1; f < FRAMES; f = f + 1) begin
                    frame_index[f] <= frame_index[f-1];
                    frame_valid[f] <= frame_valid[f-1] && frame_index[f-1] != write_index;
                end
            end else begin
                for (f = 0; f < FRAMES; f = f + 1)
                    frame_valid[f] <= frame_valid[f] && frame_index[f] != write_index;
            end
        end

    // register read
    reg [31:0] register_value;
    reg [2:0]  frame_slot;

    always @* begin
        frame_slot = reg_addr[2:0];
        register_value = 32'd0;
        case (reg_addr[7:0])
            CTRL:          register_value = {29'd0, enable_uncorrectable, enable_lof, 1'b0};
            STATUS:        register_value = {25'd0, cause_host, cause_uncorrectable, cause_lof,
                                             host_pending, stopped && drain == 4'd0,
                                             armed && trigger_taken, armed};
            POST_COUNT:    register_value = {19'd0, post_count};
            TRIGGER_INDEX: register_value = {trigger_taken, 18'd0, trigger_index};
            WRITE_INDEX:   register_value = {wrapped, 18'd0, write_index};
            default:
                if (reg_addr[7:3] == FRAME_START)
                    register_value = {frame_valid[frame_slot], 18'd0,
                                      frame_valid[frame_slot] ? frame_index[frame_slot] : 13'd0};
        endcase
    end

    // ring read request, held until the addressed bank answers
    reg         ring_pending;
    reg  [12:0] ring_entry;
    reg  [2:0]  ring_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ring_pending <= 1'b0;
            ring_entry <= 13'd0;
            ring_word <= 3'd0;
        end else begin
            ring_pending <= ring_read;
            if (ring_read) begin
                ring_entry <= reg_addr[15:3];
                ring_word <= reg_addr[2:0];
            end
        end

    // write chain, root to bank 0 and on to bank 11
    wire [143:0] chain_data    [0:BANKS-1];
    wire [8:0]   chain_address [0:BANKS-1];
    wire [3:0]   chain_bank    [0:BANKS-1];
    wire [BANKS-1:0] chain_valid;
    wire [31:0]  bank_word     [0:BANKS-1];
    wire [BANKS-1:0] bank_found;

    assign chain_data[0] = root_word;
    assign chain_address[0] = write_index[8:0];
    assign chain_bank[0] = write_index[12:9];
    assign chain_valid[0] = capture;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            localparam [3:0] BANK = b;

            reg  [143:0] branch_data;
            reg  [8:0]   branch_address;
            reg  [3:0]   branch_bank;
            (* keep *)
            reg          branch_valid;
            reg          read_waiting;
            reg          fetched;
            reg          found;
            reg  [31:0]  word;
            reg  [31:0]  selected;
            reg  [2:0]   word_select;
            wire [143:0] read_data;

            // keep on the process reaches the flops, so yosys does not merge
            // the twelve hops, and keep on branch_valid holds its name in the
            // last bank, where nothing else reads it
            (* keep *)
            always @(posedge clk) begin
                branch_data <= chain_data[b];
                branch_address <= chain_address[b];
                branch_bank <= chain_bank[b];
            end

            (* keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    branch_valid <= 1'b0;
                else
                    branch_valid <= chain_valid[b];

            if (b < BANKS - 1) begin : g_next
                assign chain_data[b+1] = branch_data;
                assign chain_address[b+1] = branch_address;
                assign chain_bank[b+1] = branch_bank;
                assign chain_valid[b+1] = branch_valid;
            end

            wire write = branch_valid && branch_bank == BANK;
            wire hit   = ring_entry[12:9] == BANK;

            // a read of the entry that this bank writes in the same clock
            // waits a clock, because the asic macro returns x for a read and
            // a write of one address together
            wire request   = ring_pending || read_waiting;
            wire collision = write && branch_address == ring_entry[8:0];
            wire read      = request && hit && !collision;

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    read_waiting <= 1'b0;
                    fetched <= 1'b0;
                    found <= 1'b0;
                end else begin
                    read_waiting <= request && hit && collision;
                    fetched <= read;
                    found <= fetched;
                end

            cell_sram_2p #(
                .DEPTH(512),
                .WIDTH(144)
            ) ring (
                .wr_clk(clk),
                .wr_en(write),
                .wr_addr(branch_address),
                .wr_data(branch_data),
                .rd_clk(clk),
                .rd_en(read),
                .rd_addr(ring_entry[8:0]),
                .rd_data(read_data)
            );

            // host word of the entry, zero unless this bank was read
            // each bank keeps its own copy of the word index, taken a clock
            // after the request and a clock before the read data, because the
            // one shared index fanned out to all twelve banks along the EBR
            // row took most of a core_clk period
            (* keep *)
            always @(posedge clk)
                word_select <= ring_word;

            always @* begin
                case (word_select)
                    3'd0:    selected = read_data[143:112];
                    3'd1:    selected = read_data[111:80];
                    3'd2:    selected = read_data[79:48];
                    3'd3:    selected = read_data[47:16];
                    3'd4:    selected = {16'd0, read_data[15:0]};
                    default: selected = 32'd0;
                endcase
            end

            always @(posedge clk)
                word <= selected & {32{fetched}};

            assign bank_word[b] = word;
            assign bank_found[b] = found;
        end
    endgenerate

    // answer merge, four neighbouring banks a group
    localparam GROUPS = BANKS / 4;

    wire [31:0] group_word [0:GROUPS-1];
    wire [GROUPS-1:0] group_found;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            reg [31:0] word;
            reg        found;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    found <= 1'b0;
                else
                    found <= |bank_found[4*g +: 4];

            always @(posedge clk)
                word <= bank_word[4*g] | bank_word[4*g+1] | bank_word[4*g+2] | bank_word[4*g+3];

            assign group_word[g] = word;
            assign group_found[g] = found;
        end
    endgenerate

    // response
    wire        ring_found = |group_found;
    wire [31:0] ring_value = group_word[0] | group_word[1] | group_word[2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reg_ready <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ready <= 1'b0;
            if (reg_valid && !ring_read) begin
                reg_ready <= 1'b1;
                reg_rdata <= register_hit && !reg_write ? register_value : 32'd0;
            end else if (ring_found) begin
                reg_ready <= 1'b1;
                reg_rdata <= ring_value;
            end
        end

endmodule
