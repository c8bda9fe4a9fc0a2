`timescale 1ps / 1ps

module bridge_tb;

    localparam MAC_PERIOD = 8000;
    localparam CORE_PERIOD = 16667;
    localparam RXC_PERIOD = 7999;
    localparam SLOW_BASE = 20'h05000;
    localparam SLOW_CYCLES = 60;
    localparam SLOWER_BASE = 20'h05100;
    localparam SLOWER_CYCLES = 3000;
    localparam HELD_BASE = 20'h05200;

    localparam [7:0] OP_READ = 8'h01;
    localparam [7:0] OP_WRITE = 8'h02;
    localparam [7:0] OP_READ_BURST = 8'h03;
    localparam [7:0] OP_WRITE_BURST = 8'h04;
    localparam [7:0] OP_OPEN = 8'h05;

    localparam [7:0] DONE = 8'h00;
    localparam [7:0] REPLAY = 8'h01;
    localparam [7:0] CLOSED = 8'h02;

    localparam [47:0] BRIDGE_ADDRESS = 48'h02004F545534;
    localparam [47:0] HOST_ADDRESS = 48'h020000000001;

    reg [47:0] station = BRIDGE_ADDRESS;

    // read by the synchronizer model
    reg late_rise = 1'b0;

    integer passed = 0;
    integer failed = 0;

    // clocks and resets
    reg mac_clk = 1'b0;
    reg mac_clk90 = 1'b0;
    reg core_clk = 1'b0;
    reg rgmii_rxc = 1'b0;
    reg mac_rst_n = 1'b0;
    reg core_rst_n = 1'b0;

    always #(MAC_PERIOD / 2) mac_clk = !mac_clk;
    always @(mac_clk) mac_clk90 <= #(MAC_PERIOD / 4) mac_clk;
    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(RXC_PERIOD / 2) rgmii_rxc = !rgmii_rxc;

    // device
    reg        rgmii_rx_ctl = 1'b0;
    reg  [3:0] rgmii_rxd = 4'd0;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       mdc;
    wire       mdio;
    wire       phy_rst_n;

    wire        reg_valid;
    wire        reg_write;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_ready = 1'b0;
    reg  [31:0] reg_rdata = 32'd0;

    pullup (mdio);

    host_bridge #(
        .PHY_RESET_CYCLES(64)
    ) dut (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_rst_n(phy_rst_n),
        .mac_clk(mac_clk),
        .mac_clk90(mac_clk90),
        .mac_rst_n(mac_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ready(reg_ready),
        .reg_rdata(reg_rdata)
    );

    // a handshake that never completes ends the run as a failure, at about
    // six times the length of a good run
    initial begin
        repeat (5000)
            #1000000;
        failed = failed + 1;
        $display("FAIL %0t ns: run still going after 5 ms", $time / 1000);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // checks
    task check;
        input       condition;
        input [8*72-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t ns: %0s", $time / 1000, name);
            end
        end
    endtask

    // crc-32 of the host side, written apart from the rtl
    function [31:0] crc_update;
        input [31:0] crc;
        input [7:0]  data;
        integer      i;
        reg          feedback;
        begin
            crc_update = crc;
            for (i = 0; i < 8; i = i + 1) begin
                feedback = crc_update[0] ^ data[i];
                crc_update = {1'b0, crc_update[31:1]};
                if (feedback)
                    crc_update = crc_update ^ 32'hEDB88320;
            end
        end
    endfunction

    // register port model, every word 0 after power-up
    reg  [31:0] registers [0:65535];
    reg  [15:0] writes [0:65535];
    reg  [15:0] reads [0:65535];
    integer     owed = 0;
    integer     latency = 0;
    reg         pending_write;
    reg  [19:0] pending_address;
    reg  [31:0] pending_data;
    integer     port_errors = 0;
    integer     transfers = 0;
    integer     k;

    // an access in HELD_BASE waits while answer_held is set
    reg         answer_held = 1'b0;
    wire        holding = answer_held && pending_address[19:8] == HELD_BASE[19:8];

    initial
        for (k = 0; k < 65536; k = k + 1) begin
            registers[k] = 32'd0;
            writes[k] = 16'd0;
            reads[k] = 16'd0;
        end

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            owed <= 0;
            latency <= 0;
            reg_ready <= 1'b0;
        end else begin
            reg_ready <= 1'b0;
            if (reg_valid) begin
                if (owed != 0)
                    port_errors = port_errors + 1;
                owed <= 1;
                transfers = transfers + 1;
                pending_write <= reg_write;
                pending_address <= reg_addr;
                pending_data <= reg_wdata;
                latency <= reg_addr[19:8] == SLOWER_BASE[19:8] ? SLOWER_CYCLES
                           : reg_addr[19:8] == SLOW_BASE[19:8] ? SLOW_CYCLES : 1 + (transfers % 3);
            end else if (owed != 0 && !holding) begin
                if (latency <= 1) begin
                    owed <= 0;
                    reg_ready <= 1'b1;
                    if (pending_write) begin
                        registers[pending_address[15:0]] <= pending_data;
                        writes[pending_address[15:0]] <= writes[pending_address[15:0]] + 16'd1;
                        reg_rdata <= 32'hDEADBEEF;
                    end else begin
                        reg_rdata <= registers[pending_address[15:0]];
                        reads[pending_address[15:0]] <= reads[pending_address[15:0]] + 16'd1;
                    end
                end else
                    latency <= latency - 1;
            end
        end

    // the bus must be quiet while the core side is in reset
    always @(posedge core_clk)
        if (!core_rst_n && reg_valid)
            port_errors = port_errors + 1;

    // phy receive side: the clock is centred in each nibble
    reg  [7:0] line [0:2047];
    integer    line_length = 0;
    integer    line_position = 0;
    integer    error_position = -1;
    reg        line_busy = 1'b0;

    always @(negedge rgmii_rxc) begin
        #(RXC_PERIOD / 4);
        if (line_busy && line_position < line_length) begin
            rgmii_rxd = line[line_position][3:0];
            rgmii_rx_ctl = 1'b1;
        end else begin
            rgmii_rxd = 4'd0;
            rgmii_rx_ctl = 1'b0;
            line_busy = 1'b0;
        end
    end

    always @(posedge rgmii_rxc) begin
        #(RXC_PERIOD / 4);
        if (line_busy && line_position < line_length) begin
            rgmii_rxd = line[line_position][7:4];
            rgmii_rx_ctl = line_position != error_position;
            line_position = line_position + 1;
        end
    end

    // request frame under construction, from the destination address on
    reg  [7:0]  frame [0:2047];
    integer     frame_length;
    reg  [31:0] words [0:255];

    task build;
        input [7:0]  opcode;
        input [15:0] sequence_number;
        input [15:0] count;
        input [31:0] address;
        integer      i;
        integer      data_words;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                frame[i] = station[47 - 8 * i -: 8];
                frame[6 + i] = HOST_ADDRESS[47 - 8 * i -: 8];
            end
            frame[12] = 8'h88;
            frame[13] = 8'hB5;
            frame[14] = opcode;
            frame[15] = 8'h00;
            frame[16] = sequence_number[15:8];
            frame[17] = sequence_number[7:0];
            frame[18] = 8'h00;
            frame[19] = 8'h00;
            frame[20] = count[15:8];
            frame[21] = count[7:0];
            for (i = 0; i < 4; i = i + 1)
                frame[22 + i] = address[31 - 8 * i -: 8];
            data_words = (opcode == OP_WRITE || opcode == OP_WRITE_BURST) ? count : 0;
            for (i = 0; i < 4 * data_words; i = i + 1)
                frame[26 + i] = words[i / 4][31 - 8 * (i % 4) -: 8];
            frame_length = 26 + 4 * data_words;
            while (frame_length < 60) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
        end
    endtask

    // send the frame with preamble and fcs, optionally broken
    task send;
        input corrupt_fcs;
        input integer error_at;
        integer     i;
        reg [31:0]  crc;
        begin
            wait (!line_busy);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1)
                line[i] = 8'h55;
            line[7] = 8'hD5;
            for (i = 0; i < frame_length; i = i + 1) begin
                line[8 + i] = frame[i];
                crc = crc_update(crc, frame[i]);
            end
            crc = ~crc;
            if (corrupt_fcs)
                crc = crc ^ 32'h00000100;
            for (i = 0; i < 4; i = i + 1)
                line[8 + frame_length + i] = crc[8 * i +: 8];
            line_length = 12 + frame_length;
            line_position = 0;
            error_position = error_at < 0 ? -1 : 8 + error_at;
            line_busy = 1'b1;
            wait (!line_busy);
            #(12 * RXC_PERIOD);
        end
    endtask

    // mac transmit side, sampled on txc
    reg  [7:0]  incoming [0:2047];
    integer     incoming_length = 0;
    reg  [3:0]  low_nibble;
    reg         enable_rise;
    reg         in_frame = 1'b0;
    reg  [7:0]  response [0:2047];
    integer     response_length = 0;
    integer     responses = 0;
    integer     bad_responses = 0;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        enable_rise = rgmii_tx_ctl;
        if (!rgmii_tx_ctl && in_frame) begin
            in_frame = 1'b0;
            take_response;
        end
    end

    always @(negedge rgmii_txc)
        if (enable_rise) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                incoming_length = 0;
            end
            incoming[incoming_length] = {rgmii_txd, low_nibble};
            incoming_length = incoming_length + 1;
        end

    task take_response;
        integer    i;
        integer    start;
        reg [31:0] crc;
        begin
            start = 0;
            while (start < incoming_length && incoming[start] == 8'h55)
                start = start + 1;
            crc = 32'hFFFFFFFF;
            for (i = start + 1; i < incoming_length; i = i + 1)
                crc = crc_update(crc, incoming[i]);
            if (start != 7 || incoming[start] != 8'hD5 || crc != 32'hDEBB20E3
                || incoming_length - start - 1 < 64)
                bad_responses = bad_responses + 1;
            else begin
                response_length = incoming_length - start - 5;
                for (i = 0; i < response_length; i = i + 1)
                    response[i] = incoming[start + 1 + i];
                responses = responses + 1;
            end
        end
    endtask

    // the fields of the last response
    wire [47:0] response_destination = {response[0], response[1], response[2],
                                        response[3], response[4], response[5]};
    wire [47:0] response_source = {response[6], response[7], response[8],
                                   response[9], response[10], response[11]};
    wire [15:0] response_type = {response[12], response[13]};
    wire [7:0]  response_opcode = response[14];
    wire [7:0]  response_status = response[15];
    wire [15:0] response_sequence = {response[16], response[17]};
    wire [15:0] response_epoch = {response[18], response[19]};
    wire [15:0] response_count = {response[20], response[21]};
    wire [31:0] response_address = {response[22], response[23], response[24], response[25]};

    function [31:0] response_word;
        input integer i;
        response_word = {response[26 + 4 * i], response[27 + 4 * i],
                         response[28 + 4 * i], response[29 + 4 * i]};
    endfunction

    // one request and its response, or a time-out
    integer seen_before;
    reg     answered;

    task exchange;
        input integer timeout_us;
        integer waited;
        begin
            seen_before = responses;
            send(1'b0, -1);
            waited = 0;
            while (responses == seen_before && waited < timeout_us * 10) begin
                #100000;
                waited = waited + 1;
            end
            answered = responses != seen_before;
        end
    endtask

    task request;
        input [7:0]  opcode;
        input [15:0] sequence_number;
        input [15:0] count;
        input [31:0] address;
        begin
            build(opcode, sequence_number, count, address);
            exchange(200);
        end
    endtask

    task expect_response;
        input [7:0]  opcode;
        input [15:0] sequence_number;
        input [7:0]  status;
        input [8*72-1:0] name;
        begin
            check(answered && response_opcode == (opcode | 8'h80)
                  && response_sequence == sequence_number && response_status == status
                  && response_type == 16'h88B5 && response_destination == HOST_ADDRESS
                  && response_source == station, name);
        end
    endtask

    // scenarios
    integer i;
    integer epoch_seen;
    integer before;
    integer transfers_before;
    reg     all_equal;
    reg [15:0] sequence_next;

`ifdef DUMP
    initial begin
        $dumpfile("bridge_tb.vcd");
        $dumpvars(0, bridge_tb);
    end
`endif

    `include "bridge_tests.vh"

endmodule
