    // scenarios in order, each leaving the bridge with a session open
    task write_one;
        input [15:0] sequence_number;
        input [19:0] address;
        input [31:0] value;
        begin
            words[0] = value;
            request(OP_WRITE, sequence_number, 16'd1, {12'd0, address});
        end
    endtask

    task open_session;
        input [15:0] sequence_number;
        input [31:0] tag;
        begin
            request(OP_OPEN, sequence_number, 16'd1, tag);
            expect_response(OP_OPEN, sequence_number, DONE, "session open is answered DONE");
            check(response_address == tag, "session open echoes its tag");
            epoch_seen = response_epoch;
        end
    endtask

    task expect_silence;
        input [8*72-1:0] name;
        begin
            exchange(40);
            check(!answered, name);
        end
    endtask

    // the held read is answered at the 900th byte of a frame on the line,
    // and the line position is kept when the parser has released it
    integer release_position = -1;

    always @(posedge rgmii_rxc)
        if (answer_held && line_busy && line_position == 8 + 900)
            answer_held = 1'b0;

    always @(posedge mac_clk)
        if (late_rise && release_position < 0 && dut.receive.released == 12'd768)
            release_position = line_position;

    task pad;
        input integer length;
        begin
            while (frame_length < length) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
        end
    endtask

    task wait_transfer;
        begin
            transfers_before = transfers;
            while (transfers == transfers_before)
                @(posedge core_clk);
        end
    endtask

    reg [63:0] mdio_frame;
    integer    mdc_last_rise;
    integer    mdc_period;

    always @(posedge mdc) begin
        if (dut.management.busy)
            mdio_frame = {mdio_frame[62:0], mdio};
        mdc_period = $time - mdc_last_rise;
        mdc_last_rise = $time;
    end

    initial begin
        check(~crc_update(crc_update(crc_update(crc_update(crc_update(crc_update(
              crc_update(crc_update(crc_update(32'hFFFFFFFF, "1"), "2"), "3"), "4"), "5"),
              "6"), "7"), "8"), "9") == 32'hCBF43926, "testbench crc-32 of 123456789");

        // power-on, the sides released apart
        #(20 * MAC_PERIOD);
        mac_rst_n = 1'b1;
        #(7 * CORE_PERIOD);
        core_rst_n = 1'b1;
        wait (phy_rst_n);
        check(1, "phy reset released after the mac side reset");

        // no session yet
        write_one(16'd1, 20'h01010, 32'h1);
        expect_response(OP_WRITE, 16'd1, CLOSED, "access before any session open is refused");
        check(writes[16'h1010] == 0 && transfers == 0, "refused access never reaches the register port");

        open_session(16'd100, 32'h12345678);
        check(epoch_seen == 0, "epoch is 0 after power-on");

        // single words
        write_one(16'd101, 20'h01003, 32'hA5A5A5A5);
        expect_response(OP_WRITE, 16'd101, DONE, "write is answered DONE");
        check(writes[16'h1003] == 1 && registers[16'h1003] == 32'hA5A5A5A5, "write reaches the register once");

        request(OP_READ, 16'd102, 16'd1, 32'h01003);
        expect_response(OP_READ, 16'd102, DONE, "read is answered DONE");
        check(response_word(0) == 32'hA5A5A5A5 && response_length == 60, "read returns the word in a minimum frame");

        // retries and duplicates
        registers[16'h1003] = 32'h11111111;
        before = reads[16'h1003];
        exchange(200);
        expect_response(OP_READ, 16'd102, REPLAY, "retried read is answered REPLAY");
        check(response_word(0) == 32'hA5A5A5A5 && reads[16'h1003] == before, "replay returns the cached word without a read");

        write_one(16'd103, 20'h01004, 32'h77);
        expect_response(OP_WRITE, 16'd103, DONE, "write before its duplicates");
        exchange(200);
        expect_response(OP_WRITE, 16'd103, REPLAY, "first duplicate write is a replay");
        exchange(200);
        expect_response(OP_WRITE, 16'd103, REPLAY, "second duplicate write is a replay");
        check(writes[16'h1004] == 1, "duplicated write executed once");

        // bursts
        for (i = 0; i < 16; i = i + 1)
            words[i] = 32'hB0000000 + i;
        request(OP_WRITE_BURST, 16'd104, 16'd16, 32'h02000);
        expect_response(OP_WRITE_BURST, 16'd104, DONE, "write burst of 16");
        all_equal = 1;
        for (i = 0; i < 16; i = i + 1)
            if (registers[16'h2000 + i] != 32'hB0000000 + i || writes[16'h2000 + i] != 1)
                all_equal = 0;
        check(all_equal, "write burst lands once on consecutive addresses");

        request(OP_READ_BURST, 16'd105, 16'd16, 32'h02000);
        expect_response(OP_READ_BURST, 16'd105, DONE, "read burst of 16");
        all_equal = response_length == 26 + 64;
        for (i = 0; i < 16; i = i + 1)
            if (response_word(i) != 32'hB0000000 + i)
                all_equal = 0;
        check(all_equal, "read burst returns the words in order");

        for (i = 0; i < 256; i = i + 1)
            registers[16'h3000 + i] = {i[7:0], ~i[7:0], i[7:0], 8'h3C};
        request(OP_READ_BURST, 16'd106, 16'd256, 32'h03000);
        expect_response(OP_READ_BURST, 16'd106, DONE, "read burst of 256");
        all_equal = response_length == 26 + 1024 && response_count == 256;
        for (i = 0; i < 256; i = i + 1)
            if (response_word(i) != {i[7:0], ~i[7:0], i[7:0], 8'h3C})
                all_equal = 0;
        check(all_equal, "read burst of 256 returns every word");

        for (i = 0; i < 256; i = i + 1)
            words[i] = 32'hC0DE0000 + i;
        request(OP_WRITE_BURST, 16'd107, 16'd256, 32'h10000);
        expect_response(OP_WRITE_BURST, 16'd107, DONE, "write burst of 256");
        all_equal = 1;
        for (i = 0; i < 256; i = i + 1)
            if (registers[i] != 32'hC0DE0000 + i || writes[i] != 1)
                all_equal = 0;
        check(all_equal, "write burst of 256 lands once");

        // bridge registers stay in mac_clk
        before = transfers;
        request(OP_READ_BURST, 16'd108, 16'd3, 32'h00040);
        expect_response(OP_READ_BURST, 16'd108, DONE, "bridge register read");
        check(response_word(0) == 32'h0200 && response_word(1) == 32'h4F545534
              && response_word(2) == 32'h00010000 && transfers == before,
              "address, status and epoch read locally");

        // frames that are dropped
        before = responses;
        build(OP_READ, 16'd109, 16'd1, 32'h01003);
        send(1'b1, -1);
        send(1'b0, 20);
        frame[5] = frame[5] ^ 8'h01;
        expect_silence("wrong destination is dropped");
        build(OP_READ, 16'd109, 16'd1, 32'h01003);
        frame[13] = 8'h00;
        expect_silence("wrong EtherType is dropped");
        build(OP_READ, 16'd109, 16'd1, 32'h01003);
        frame_length = 40;
        expect_silence("runt frame is dropped");
        build(OP_READ_BURST, 16'd109, 16'd0, 32'h01003);
        expect_silence("burst of 0 words is dropped");
        build(OP_READ_BURST, 16'd109, 16'd257, 32'h01003);
        expect_silence("burst of 257 words is dropped");
        build(OP_READ, 16'd109, 16'd2, 32'h01003);
        expect_silence("single read with count 2 is dropped");
        build(OP_READ, 16'd109, 16'd1, 32'h00100000);
        expect_silence("address above 0xFFFFF is dropped");
        build(OP_READ_BURST, 16'd109, 16'd32, 32'h000FFFF0);
        expect_silence("burst running past 0xFFFFF is dropped");
        build(OP_WRITE_BURST, 16'd109, 16'd16, 32'h01000);
        frame_length = 26 + 16;
        while (frame_length < 60) begin
            frame[frame_length] = 8'h00;
            frame_length = frame_length + 1;
        end
        expect_silence("write burst shorter than its count is dropped");
        build(8'h06, 16'd109, 16'd1, 32'h01003);
        expect_silence("unknown opcode is dropped");
        build(8'h81, 16'd109, 16'd1, 32'h01003);
        expect_silence("response opcode is dropped");
        check(responses == before, "bad FCS and RX_ER frames drew no response");

        request(OP_READ, 16'd109, 16'd1, 32'h00044);
        expect_response(OP_READ, 16'd109, DONE, "good frame after the dropped ones");
        check(response_word(0) == 10, "BRIDGE_DROPS counts the parser drops");

        // two reads of BRIDGE_FRAMES one answered request apart
        request(OP_READ, 16'd110, 16'd1, 32'h00043);
        expect_response(OP_READ, 16'd110, DONE, "first BRIDGE_FRAMES read");
        before = response_word(0);
        request(OP_READ, 16'd111, 16'd1, 32'h00043);
        expect_response(OP_READ, 16'd111, DONE, "second BRIDGE_FRAMES read");
        check(before > 0 && response_word(0) == before + 1, "BRIDGE_FRAMES counts each answered request once");

        // a restarted program reuses the cached sequence number
        write_one(16'd200, 20'h01005, 32'h1);
        expect_response(OP_WRITE, 16'd200, DONE, "write of the first program");
        open_session(16'd199, 32'h2);
        write_one(16'd200, 20'h01005, 32'h2);
        expect_response(OP_WRITE, 16'd200, DONE, "same sequence after a new open is executed");
        check(writes[16'h1005] == 2 && registers[16'h1005] == 32'h2, "first write of the new program is not dropped");

        request(OP_OPEN, 16'd201, 16'd1, 32'h3);
        exchange(200);
        expect_response(OP_OPEN, 16'd201, DONE, "repeated open is executed again");

        // core side reset with a write outstanding
        words[0] = 32'h5005;
        build(OP_WRITE, 16'd202, 16'd1, 32'h05004);
        seen_before = responses;
        fork
            send(1'b0, -1);
            wait_transfer;
        join
        core_rst_n = 1'b0;
        #(10 * CORE_PERIOD);
        core_rst_n = 1'b1;
        #(40000000);
        check(responses == seen_before, "request cut by a core reset is not answered");
        exchange(200);
        expect_response(OP_WRITE, 16'd202, CLOSED, "its retry is refused");
        check(writes[16'h5004] == 0, "write cut by the core reset executed at most once");
        open_session(16'd203, 32'h4);
        check(epoch_seen == 1, "epoch counts the core reset");
        write_one(16'd204, 20'h05004, 32'h5005);
        expect_response(OP_WRITE, 16'd204, DONE, "write after the new open");
        check(writes[16'h5004] == 1, "write after the core reset executed once");

        // mac side reset with a write on the crossing, then a new access at once
        words[0] = 32'h5109;
        build(OP_WRITE, 16'd205, 16'd1, 32'h05108);
        fork
            send(1'b0, -1);
            wait_transfer;
        join
        mac_rst_n = 1'b0;
        #(20 * MAC_PERIOD);
        mac_rst_n = 1'b1;
        build(OP_WRITE, 16'd205, 16'd1, 32'h05108);
        exchange(200);
        expect_response(OP_WRITE, 16'd205, CLOSED, "retry after the mac reset is refused");
        check(writes[16'h5108] == 1, "mac side held until the core answered the old write");
        open_session(16'd206, 32'h5);
        check(epoch_seen == 2, "epoch counts the mac reset");
        write_one(16'd207, 20'h01008, 32'h8);
        expect_response(OP_WRITE, 16'd207, DONE, "access while the core still owes the old answer");
        check(port_errors == 0, "core side waits for the owed reg_ready before the next reg_valid");
        check(writes[16'h5108] == 1 && writes[16'h1008] == 1, "old write once, new write once");

        // access in the first cycle after the mac reset ends
        mac_rst_n = 1'b0;
        #(20 * MAC_PERIOD);
        build(OP_OPEN, 16'd220, 16'd1, 32'h6);
        @(posedge mac_clk);
        mac_rst_n = 1'b1;
        exchange(200);
        expect_response(OP_OPEN, 16'd220, DONE, "frame arriving as the mac reset ends is served");
        check(response_epoch == 3, "epoch after the second mac reset");

        // access in the first cycle after the core reset ends
        core_rst_n = 1'b0;
        #(10 * CORE_PERIOD);
        transfers_before = transfers;
        words[0] = 32'h6;
        build(OP_WRITE, 16'd208, 16'd1, 32'h01006);
        seen_before = responses;
        send(1'b0, -1);
        @(posedge core_clk);
        core_rst_n = 1'b1;
        for (i = 0; i < 2000 && responses == seen_before; i = i + 1)
            #(100000);
        answered = responses != seen_before;
        expect_response(OP_WRITE, 16'd208, CLOSED, "access waiting as the core reset ends is refused");
        check(transfers == transfers_before, "no transfer for the refused access");
        open_session(16'd209, 32'h7);
        write_one(16'd210, 20'h01006, 32'h6);
        expect_response(OP_WRITE, 16'd210, DONE, "first access after the core reset and open");
        check(writes[16'h1006] == 1, "that access executed once");

        // two core resets close together, from the pipeline model
        for (i = 0; i < 16; i = i + 1)
            registers[16'h4000 + i] = 32'h4000_0000 + 3 * i;
        core_rst_n = 1'b0;
        #(5 * CORE_PERIOD);
        core_rst_n = 1'b1;
        #(8 * CORE_PERIOD);
        core_rst_n = 1'b0;
        #(3 * CORE_PERIOD);
        core_rst_n = 1'b1;
        #(30 * CORE_PERIOD);
        core_rst_n = 1'b0;
        #(2 * CORE_PERIOD);
        core_rst_n = 1'b1;
        open_session(16'd211, 32'h8);
        request(OP_READ_BURST, 16'd212, 16'd16, 32'h04000);
        expect_response(OP_READ_BURST, 16'd212, DONE, "read burst after three close core resets");
        all_equal = 1;
        for (i = 0; i < 16; i = i + 1)
            if (response_word(i) != 32'h4000_0000 + 3 * i)
                all_equal = 0;
        check(all_equal && port_errors == 0, "every word paired with its own request");

        // a late copy of the open after a bridge reset, from the message model
        open_session(16'd300, 32'h9);
        before = epoch_seen;
        core_rst_n = 1'b0;
        #(10 * CORE_PERIOD);
        core_rst_n = 1'b1;
        request(OP_OPEN, 16'd300, 16'd1, 32'h9);
        expect_response(OP_OPEN, 16'd300, DONE, "late copy of the open reopens the session");
        write_one(16'd301, 20'h01007, 32'h301);
        expect_response(OP_WRITE, 16'd301, DONE, "write after the late open");
        check(response_epoch == before + 1 && writes[16'h1007] == 1,
              "new epoch in the response and the write executed once");

        // mdio write frame and mdc rate
        write_one(16'd302, 20'h00048, {5'd0, 1'b0, 5'd1, 5'd0, 16'h1140});
        expect_response(OP_WRITE, 16'd302, DONE, "MDIO_COMMAND write");
        #(30000000);
        check(mdio_frame == {32'hFFFFFFFF, 2'b01, 2'b01, 5'd1, 5'd0, 2'b10, 16'h1140},
              "mdio write frame bit for bit");
        check(mdc_period == 52 * MAC_PERIOD, "mdc at 2.40 MHz");
        request(OP_READ, 16'd303, 16'd1, 32'h00049);
        check(response_word(0) == 32'd0, "MDIO_STATUS shows not busy");

        // station address change
        write_one(16'd304, 20'h00041, 32'h4F545599);
        station = 48'h02004F545599;
        expect_response(OP_WRITE, 16'd304, DONE, "new address answers its own write");
        request(OP_READ, 16'd305, 16'd1, 32'h00041);
        expect_response(OP_READ, 16'd305, DONE, "request to the new address");
        station = BRIDGE_ADDRESS;
        build(OP_READ, 16'd306, 16'd1, 32'h00041);
        expect_silence("old address no longer answered");

        // A frame released while a long frame arrives moves the released
        // pointer from 510 to 768 in one clock, with the frame start at 1,280.
        // Every synchronizer takes a rising input a clock late, so a pointer
        // crossed bit by bit reads 0 for a clock and the burst loses its room.
        mac_rst_n = 1'b0;
        #(20 * MAC_PERIOD);
        mac_rst_n = 1'b1;
        late_rise = 1'b1;
        answer_held = 1'b1;
        before = responses;
        build(OP_OPEN, 16'd400, 16'd1, 32'hA);
        pad(504);
        send(1'b0, -1);
        build(OP_READ, 16'd401, 16'd1, {12'd0, HELD_BASE});
        pad(252);
        send(1'b0, -1);
        build(OP_READ, 16'd402, 16'd1, 32'h01003);
        pad(250);
        send(1'b0, -1);
        build(OP_READ, 16'd403, 16'd1, 32'h01004);
        pad(250);
        send(1'b0, -1);
        check(dut.receive.released == 12'd510 && dut.receive.frame_start == 12'd1280,
              "four frames in, released at 510 and frame start at 1,280");

        for (i = 0; i < 256; i = i + 1)
            words[i] = 32'hF1F00000 + i;
        build(OP_WRITE_BURST, 16'd404, 16'd256, 32'h06000);
        send(1'b0, -1);
        check(release_position > 8 + 900 && release_position < 8 + 1054,
              "the read is released while the burst arrives, after its 900th byte");
        for (i = 0; i < 4000 && responses != before + 5; i = i + 1)
            #100000;
        late_rise = 1'b0;
        answered = responses == before + 5;
        expect_response(OP_WRITE_BURST, 16'd404, DONE, "burst of 1,054 bytes arriving during a release is answered");
        all_equal = 1;
        for (i = 0; i < 256; i = i + 1)
            if (registers[16'h6000 + i] != 32'hF1F00000 + i || writes[16'h6000 + i] != 1)
                all_equal = 0;
        check(all_equal, "that burst lands once");
        request(OP_READ_BURST, 16'd405, 16'd2, 32'h00043);
        expect_response(OP_READ_BURST, 16'd405, DONE, "BRIDGE_FRAMES and BRIDGE_DROPS after the burst");
        check(response_word(0) == 5 && response_word(1) == 0, "five frames answered and none dropped since the mac reset");

        check(port_errors == 0, "register port protocol held throughout");
        check(bad_responses == 0, "every response had preamble, SFD, size and FCS right");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
