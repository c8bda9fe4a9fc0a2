`timescale 1ns / 1ps

module lane_edge_tb;

    localparam WORDS = 50 * 255;
    localparam LATENCY = 765;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        in_valid = 1'b0;
    reg        in_start = 1'b0;
    reg  [7:0] in_symbol = 8'd0;
    reg        in_side = 1'b0;
    wire       ready;
    wire       out_valid;
    wire       out_start;
    wire [7:0] out_symbol;
    wire       out_side;
    wire       out_corrected;
    wire [3:0] rep_errors;
    wire [6:0] rep_ones;
    wire [6:0] rep_zeros;
    wire       rep_uncorrectable;

    rs_decoder_lane lane (
        .clk(clk),
        .rst_n(rst_n),
        .ready(ready),
        .in_valid(in_valid),
        .in_start(in_start),
        .in_symbol(in_symbol),
        .in_side(in_side),
        .out_valid(out_valid),
        .out_start(out_start),
        .out_symbol(out_symbol),
        .out_side(out_side),
        .out_corrected(out_corrected),
        .rep_errors(rep_errors),
        .rep_ones(rep_ones),
        .rep_zeros(rep_zeros),
        .rep_uncorrectable(rep_uncorrectable)
    );

    always #5 clk = !clk;

    // run options
    integer pacing = 0;
    integer cut = 0;
    reg     require_reach = 1'b0;

    initial begin
        if (!$value$plusargs("pacing=%d", pacing))
            pacing = 0;
        if (!$value$plusargs("cut=%d", cut))
            cut = 0;
        require_reach = $test$plusargs("reach");
    end

    // reference arithmetic modulo x^8 + x^4 + x^3 + x^2 + 1
    function [7:0] multiply;
        input [7:0] x;
        input [7:0] y;
        reg   [7:0] shifted;
        integer     i;
        begin
            multiply = 8'd0;
            shifted = x;
            for (i = 0; i < 8; i = i + 1) begin
                if (y[i])
                    multiply = multiply ^ shifted;
                shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
            end
        end
    endfunction

    function [3:0] weight;
        input [7:0] x;
        integer     i;
        begin
            weight = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                weight = weight + {3'd0, x[i]};
        end
    endfunction

    // stimulus and expected output of every input word
    reg [7:0] stimulus_symbol [0:WORDS-1];
    reg       stimulus_start [0:WORDS-1];
    reg       stimulus_side [0:WORDS-1];
    reg       expect_live [0:WORDS-1];
    reg [7:0] expect_symbol [0:WORDS-1];
    reg [3:0] expect_errors [0:WORDS-1];
    reg [6:0] expect_ones [0:WORDS-1];
    reg [6:0] expect_zeros [0:WORDS-1];
    reg       expect_uncorrectable [0:WORDS-1];

    reg [7:0] generator [0:16];
    reg [7:0] codeword [0:254];
    reg [7:0] pattern [0:254];
    reg [7:0] feedback;
    reg [7:0] root;
    integer   seed = 7;
    integer   count = 0;
    integer   cut_at = -1;
    integer   i;
    integer   j;
    integer   n;
    integer   errors;
    integer   ones;
    integer   zeros;
    reg       beyond;

    // g(x) = product of (x + alpha^i) for i = 0 to 15, generator[j] the coefficient of x^j
    task build_generator;
        begin
            for (j = 0; j < 17; j = j + 1)
                generator[j] = j == 0 ? 8'd1 : 8'd0;
            root = 8'd1;
            for (i = 0; i < 16; i = i + 1) begin
                for (j = 16; j > 0; j = j - 1)
                    generator[j] = generator[j - 1] ^ multiply(generator[j], root);
                generator[0] = multiply(generator[0], root);
                root = multiply(root, 8'h02);
            end
        end
    endtask

    // Errors go on positions first to first + run - 1 (modulo 255) and, with
    // at_254, on position 254 as well. More than 8 errors must be reported as
    // uncorrectable, which holds for the codewords of this seed.
    task add_codeword;
        input integer first;
        input integer run;
        input         at_254;
        begin
            for (j = 0; j < 239; j = j + 1)
                codeword[j] = $random(seed);
            for (j = 239; j < 255; j = j + 1)
                codeword[j] = 8'd0;
            for (j = 0; j < 239; j = j + 1) begin
                feedback = codeword[j] ^ codeword[239];
                for (n = 0; n < 15; n = n + 1)
                    codeword[239 + n] = codeword[240 + n] ^ multiply(feedback, generator[15 - n]);
                codeword[254] = multiply(feedback, generator[0]);
            end

            for (j = 0; j < 255; j = j + 1)
                pattern[j] = 8'd0;
            for (j = 0; j < run; j = j + 1)
                pattern[(first + j) % 255] = 8'd1 + {$random(seed)} % 255;
            if (at_254)
                pattern[254] = 8'd1 + {$random(seed)} % 255;

            errors = 0;
            ones = 0;
            zeros = 0;
            for (j = 0; j < 255; j = j + 1)
                if (pattern[j] != 8'd0) begin
                    errors = errors + 1;
                    ones = ones + weight((codeword[j] ^ pattern[j]) & pattern[j]);
                    zeros = zeros + weight(codeword[j] & pattern[j]);
                end
            beyond = errors > 8;

            for (j = 0; j < 255; j = j + 1) begin
                stimulus_symbol[count] = codeword[j] ^ pattern[j];
                stimulus_start[count] = j == 0;
                stimulus_side[count] = $random(seed);
                expect_live[count] = 1'b1;
                expect_symbol[count] = beyond ? codeword[j] ^ pattern[j] : codeword[j];
                expect_errors[count] = beyond ? 4'd0 : errors;
                expect_ones[count] = beyond ? 7'd0 : ones;
                expect_zeros[count] = beyond ? 7'd0 : zeros;
                expect_uncorrectable[count] = beyond;
                count = count + 1;
            end
        end
    endtask

    integer expect_live_words = 0;
    integer expect_reports = 0;
    integer expect_dropped = 0;
    integer k;

    initial begin
        #1;
        build_generator;

        // 8 roots at the end of the search
        for (k = 0; k < 6; k = k + 1)
            add_codeword(246, 8, 1'b0);

        // a root at 254, the first position searched, then roots at the start
        for (k = 0; k < 6; k = k + 1) begin
            add_codeword(247, 7, 1'b1);
            add_codeword(0, 8, 1'b0);
        end

        // L = 0 between full root lists
        for (k = 0; k < 4; k = k + 1) begin
            add_codeword(0, 0, 1'b0);
            add_codeword(246, 8, 1'b0);
        end

        // 9 errors
        for (k = 0; k < 4; k = k + 1) begin
            add_codeword(240, 9, 1'b0);
            add_codeword(245, 8, 1'b1);
        end

        // The first of these is leaving at the cut, with its corrections in its
        // first symbols. The other two have L = 8, so whichever search runs at
        // the cut reads the buffer.
        add_codeword(0, 8, 1'b0);
        add_codeword(246, 8, 1'b0);
        add_codeword(247, 7, 1'b1);

        // a codeword cut short, which drops the words of the lane from the cut on
        if (cut > 0) begin
            cut_at = count;
            for (j = 0; j < cut; j = j + 1) begin
                stimulus_symbol[count] = $random(seed);
                stimulus_start[count] = j == 0;
                stimulus_side[count] = $random(seed);
                expect_live[count] = 1'b0;
                count = count + 1;
            end
            for (j = cut_at + cut - LATENCY; j < cut_at + cut; j = j + 1)
                expect_live[j] = 1'b0;
        end

        for (k = 0; k < 8; k = k + 1)
            add_codeword(246, 8, 1'b0);
        for (k = 0; k < 4; k = k + 1)
            add_codeword(3, 3, 1'b0);

        for (j = 0; j < count; j = j + 1)
            if (expect_live[j]) begin
                expect_live_words = expect_live_words + 1;
                if (stimulus_start[j])
                    expect_reports = expect_reports + 1;
            end else begin
                expect_dropped = expect_dropped + 1;
            end
    end

    // drive
    integer sent = 0;
    integer clocks = 0;
    integer stall_seed = 11;
    reg     stall;

    initial begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        wait (ready);
        while (sent < count) begin
            @(negedge clk);
            clocks = clocks + 1;
            case (pacing)
                1: stall = clocks % 16 == 15;
                2: stall = {$random(stall_seed)} % 4 == 0;
                default: stall = 1'b0;
            endcase
            if (stall) begin
                in_valid = 1'b0;
                in_start = 1'bx;
                in_symbol = 8'hxx;
                in_side = 1'bx;
            end else begin
                in_valid = 1'b1;
                in_start = stimulus_start[sent];
                in_symbol = stimulus_symbol[sent];
                in_side = stimulus_side[sent];
                sent = sent + 1;
            end
        end

        // three codewords of zeros push the last codeword out
        for (k = 0; k < 3 * 255; k = k + 1) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_start = k % 255 == 0;
            in_symbol = 8'd0;
            in_side = 1'b0;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
        repeat (20) @(posedge clk);
        finish_run;
    end

    // read port probes
    // A lookup deferred by an output read is lost if the output reads again in
    // the next clock. The lane allows that only on the clock of an early start.
    reg     read_before = 1'b0;
    integer clashes_at_cut = 0;
    integer blocked_at_cut = 0;
    integer clashes_elsewhere = 0;
    integer blocked_elsewhere = 0;

    always @(posedge clk)
        if (rst_n) begin
            if (lane.output_read && read_before) begin
                if (lane.misaligned)
                    clashes_at_cut = clashes_at_cut + 1;
                else
                    clashes_elsewhere = clashes_elsewhere + 1;
            end
            if (lane.output_read && lane.chien_forney.deferred) begin
                if (lane.misaligned)
                    blocked_at_cut = blocked_at_cut + 1;
                else
                    blocked_elsewhere = blocked_elsewhere + 1;
            end
            read_before = lane.output_read;
        end

    // output check
    integer outputs = 0;
    integer startup_words = 0;
    integer startup_failures = 0;
    integer live_words = 0;
    integer live_failures = 0;
    integer dropped_words = 0;
    integer dropped_failures = 0;
    integer reports = 0;
    integer uncorrectable = 0;
    integer printed = 0;
    integer source;
    reg     zero_word;
    reg     wrong;

    always @(posedge clk)
        if (rst_n && out_valid) begin
            source = outputs - LATENCY;
            outputs = outputs + 1;
            zero_word = out_symbol === 8'd0 && out_side === 1'b0 && out_start === 1'b0 && out_corrected === 1'b0
                && rep_errors === 4'd0 && rep_ones === 7'd0 && rep_zeros === 7'd0 && rep_uncorrectable === 1'b0;
            wrong = 1'b0;
            if (source < 0) begin
                startup_words = startup_words + 1;
                wrong = !zero_word;
                if (wrong)
                    startup_failures = startup_failures + 1;
            end else if (source < count) begin
                if (expect_live[source]) begin
                    live_words = live_words + 1;
                    wrong = out_symbol !== expect_symbol[source]
                        || out_side !== stimulus_side[source]
                        || out_start !== stimulus_start[source]
                        || out_corrected !== (expect_symbol[source] != stimulus_symbol[source]);
                    if (stimulus_start[source]) begin
                        reports = reports + 1;
                        if (rep_uncorrectable === 1'b1)
                            uncorrectable = uncorrectable + 1;
                        wrong = wrong || rep_errors !== expect_errors[source] || rep_ones !== expect_ones[source]
                            || rep_zeros !== expect_zeros[source]
                            || rep_uncorrectable !== expect_uncorrectable[source];
                    end
                    if (wrong)
                        live_failures = live_failures + 1;
                end else begin
                    dropped_words = dropped_words + 1;
                    wrong = !zero_word;
                    if (wrong)
                        dropped_failures = dropped_failures + 1;
                end
            end
            if (wrong && printed < 10) begin
                printed = printed + 1;
                $display("  word %0d (input %0d): symbol %02h side %b start %b corrected %b rep %0d %0d %0d %b",
                         outputs - 1, source, out_symbol, out_side, out_start, out_corrected,
                         rep_errors, rep_ones, rep_zeros, rep_uncorrectable);
            end
        end

    integer passed = 0;
    integer failed = 0;
    reg     pass;

    task count_result;
        begin
            if (pass)
                passed = passed + 1;
            else
                failed = failed + 1;
        end
    endtask

    task finish_run;
        begin
            $display("pacing %0d, cut after %0d symbols, %0d input words, %0d clocks",
                     pacing, cut, count, clocks);
            pass = startup_words == LATENCY && startup_failures == 0;
            count_result;
            $display("startup_words_zero                       %s  %0d words, %0d not zero",
                     pass ? "pass" : "FAIL", startup_words, startup_failures);
            pass = live_words == expect_live_words && reports == expect_reports && live_failures == 0;
            count_result;
            $display("live_words_decoded                       %s  %0d of %0d words, %0d reports (%0d uncorrectable), %0d wrong",
                     pass ? "pass" : "FAIL", live_words, expect_live_words, reports, uncorrectable, live_failures);
            pass = dropped_words == expect_dropped && dropped_failures == 0;
            count_result;
            $display("dropped_words_zero                       %s  %0d of %0d words, %0d not zero",
                     pass ? "pass" : "FAIL", dropped_words, expect_dropped, dropped_failures);
            pass = clashes_elsewhere == 0 && blocked_elsewhere == 0;
            count_result;
            $display("port_clash_only_at_early_start           %s  %0d back-to-back reads, %0d blocked lookups elsewhere",
                     pass ? "pass" : "FAIL", clashes_elsewhere, blocked_elsewhere);
            if (require_reach) begin
                pass = clashes_at_cut > 0 && blocked_at_cut > 0;
                count_result;
                $display("early_start_reached                      %s  %0d back-to-back reads, %0d blocked lookups",
                         pass ? "pass" : "FAIL", clashes_at_cut, blocked_at_cut);
            end else begin
                $display("early start                                    %0d back-to-back reads, %0d blocked lookups",
                         clashes_at_cut, blocked_at_cut);
            end
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end
    endtask

endmodule
