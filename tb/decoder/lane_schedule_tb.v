`timescale 1ns / 1ps

module lane_schedule_tb;

    localparam BEFORE = 16;
    localparam PARTIAL = 100;
    localparam AFTER = 12;
    localparam INPUTS = (BEFORE + AFTER) * 255 + PARTIAL;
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
    reg [7:0] stimulus_symbol [0:INPUTS-1];
    reg       stimulus_start [0:INPUTS-1];
    reg       stimulus_side [0:INPUTS-1];
    reg       expect_live [0:INPUTS-1];
    reg [7:0] expect_symbol [0:INPUTS-1];
    reg       expect_start [0:INPUTS-1];
    reg [3:0] expect_errors [0:INPUTS-1];
    reg [6:0] expect_ones [0:INPUTS-1];
    reg [6:0] expect_zeros [0:INPUTS-1];

    reg [7:0] generator [0:16];
    reg [7:0] codeword [0:254];
    reg [7:0] pattern [0:254];
    reg [7:0] feedback;
    reg [7:0] root;
    integer   seed = 1;
    integer   count = 0;
    integer   misaligned_at = 0;
    integer   i;
    integer   j;
    integer   n;
    integer   errors;
    integer   ones;
    integer   zeros;
    integer   where;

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

    // random information, parity by division, then the given number of errors
    task add_codeword;
        input integer error_count;
        input         live;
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
            errors = 0;
            while (errors < error_count) begin
                where = {$random(seed)} % 255;
                if (pattern[where] == 8'd0) begin
                    pattern[where] = 8'd1 + {$random(seed)} % 255;
                    errors = errors + 1;
                end
            end
            ones = 0;
            zeros = 0;
            for (j = 0; j < 255; j = j + 1) begin
                ones = ones + weight((codeword[j] ^ pattern[j]) & pattern[j]);
                zeros = zeros + weight(codeword[j] & pattern[j]);
            end

            for (j = 0; j < 255; j = j + 1) begin
                stimulus_symbol[count] = codeword[j] ^ pattern[j];
                stimulus_start[count] = j == 0;
                stimulus_side[count] = $random(seed);
                expect_live[count] = live;
                expect_symbol[count] = codeword[j];
                expect_start[count] = j == 0;
                expect_errors[count] = error_count;
                expect_ones[count] = ones;
                expect_zeros[count] = zeros;
                count = count + 1;
            end
        end
    endtask

    reg bad = 1'b0;

    initial begin
        bad = $test$plusargs("bad");
        build_generator;

        // codewords with 8 errors, every lookup of the search in use
        for (i = 0; i < BEFORE; i = i + 1)
            add_codeword(i % 4 == 3 ? i % 9 : 8, 1'b1);

        // a codeword cut short by an early start, which drops the three codewords
        // in flight and itself
        for (j = 0; j < PARTIAL; j = j + 1) begin
            stimulus_symbol[count] = $random(seed);
            stimulus_start[count] = j == 0;
            stimulus_side[count] = $random(seed);
            expect_live[count] = 1'b0;
            count = count + 1;
        end
        misaligned_at = count;
        for (j = misaligned_at - LATENCY; j < misaligned_at; j = j + 1)
            expect_live[j] = 1'b0;

        for (i = 0; i < AFTER; i = i + 1)
            add_codeword(i < AFTER - 3 ? 8 - i % 3 : 0, 1'b1);
    end

    // schedule probes
    integer sent = 0;
    integer cycle = 0;
    integer last_cycle = -1;
    integer transfer_cycle = -1;
    integer key_run = -1;
    integer key_run_changes = 0;
    integer lasts = 0;
    integer slack_min = 100000;
    integer slack_max = -1;
    integer slack_samples = 0;
    integer back_to_back = 0;
    integer early_starts = 0;
    integer deferrals = 0;
    integer lookups = 0;
    integer lost_lookups = 0;
    integer live_region = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        live_region = rst_n && sent >= 3 * 255 && sent < misaligned_at;

        if (lane.last) begin
            lasts = lasts + 1;
            last_cycle = cycle;
            // the output pass latches the results of the codeword two back here
            if (live_region && lasts >= 4 && transfer_cycle >= 0) begin
                slack_samples = slack_samples + 1;
                if (cycle - transfer_cycle - 1 < slack_min)
                    slack_min = cycle - transfer_cycle - 1;
                if (cycle - transfer_cycle - 1 > slack_max)
                    slack_max = cycle - transfer_cycle - 1;
            end
        end

        if (lane.key_done && last_cycle >= 0) begin
            if (key_run >= 0 && cycle - last_cycle != key_run)
                key_run_changes = key_run_changes + 1;
            key_run = cycle - last_cycle;
            if (lane.chien_forney.searching) begin
                if (lane.chien_forney.position == (bad ? 8'd252 : 8'd253))
                    back_to_back = back_to_back + 1;
                else
                    early_starts = early_starts + 1;
            end
        end

        if (lane.chien_forney.tally_first)
            transfer_cycle = cycle;

        if (live_region) begin
            if (lane.lookup_en)
                lookups = lookups + 1;
            if (lane.chien_forney.deferred) begin
                deferrals = deferrals + 1;
                if (lane.output_read || bad)
                    lost_lookups = lost_lookups + 1;
            end
        end
    end

    // drive, valid on every clock
    initial begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        wait (ready);
        while (sent < count || count == 0) begin
            @(negedge clk);
            if (sent < count) begin
                in_valid = 1'b1;
                in_start = stimulus_start[sent];
                in_symbol = stimulus_symbol[sent];
                in_side = stimulus_side[sent];
                sent = sent + 1;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
        repeat (20) @(posedge clk);
        finish_run;
    end

    // output check
    integer outputs = 0;
    integer live_words = 0;
    integer live_failures = 0;
    integer dropped_words = 0;
    integer dropped_failures = 0;
    integer reports = 0;
    integer printed = 0;
    integer source;
    reg     wrong;

    always @(posedge clk)
        if (rst_n && out_valid) begin
            source = outputs - LATENCY;
            outputs = outputs + 1;
            if (source >= 0 && source < count) begin
                if (expect_live[source]) begin
                    live_words = live_words + 1;
                    wrong = out_symbol !== (expect_symbol[source] ^ (bad && source == 1000))
                        || out_side !== stimulus_side[source]
                        || out_start !== expect_start[source]
                        || out_corrected !== (expect_symbol[source] != stimulus_symbol[source]);
                    if (expect_start[source]) begin
                        reports = reports + 1;
                        wrong = wrong || rep_errors !== expect_errors[source] || rep_ones !== expect_ones[source]
                            || rep_zeros !== expect_zeros[source] || rep_uncorrectable !== 1'b0;
                    end
                    if (wrong)
                        live_failures = live_failures + 1;
                end else begin
                    dropped_words = dropped_words + 1;
                    wrong = out_symbol !== 8'd0 || out_side !== 1'b0 || out_start !== 1'b0 || out_corrected !== 1'b0
                        || rep_errors !== 4'd0 || rep_uncorrectable !== 1'b0 || (bad && source == misaligned_at - 1);
                    if (wrong)
                        dropped_failures = dropped_failures + 1;
                end
                if (wrong && printed < 10) begin
                    printed = printed + 1;
                    $display("  word %0d (input %0d): symbol %02h side %b start %b corrected %b rep %0d %0d %0d %b",
                             outputs - 1, source, out_symbol, out_side, out_start, out_corrected,
                             rep_errors, rep_ones, rep_zeros, rep_uncorrectable);
                end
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
            pass = key_run > 0 && key_run_changes == 0 && !bad;
            count_result;
            $display("key_equation_run_constant                %s  done %0d clocks after last, %0d changes",
                     pass ? "pass" : "FAIL", key_run, key_run_changes);
            pass = back_to_back > 0 && early_starts == 0;
            count_result;
            $display("searches_back_to_back                    %s  %0d starts on the clock of position 253, %0d earlier",
                     pass ? "pass" : "FAIL", back_to_back, early_starts);
            pass = lookups > 0 && lost_lookups == 0;
            count_result;
            $display("lookups_never_lost                       %s  %0d lookups, %0d deferred, %0d lost",
                     pass ? "pass" : "FAIL", lookups, deferrals, lost_lookups);
            pass = slack_samples > 0 && slack_min >= (bad ? 255 : 0);
            count_result;
            $display("results_before_output_latch              %s  slack %0d to %0d clocks over %0d codewords",
                     pass ? "pass" : "FAIL", slack_min, slack_max, slack_samples);
            pass = live_words > 0 && live_failures == 0;
            count_result;
            $display("live_words_decoded                       %s  %0d words, %0d reports, %0d wrong",
                     pass ? "pass" : "FAIL", live_words, reports, live_failures);
            pass = dropped_words == LATENCY && dropped_failures == 0;
            count_result;
            $display("dropped_words_zero                       %s  %0d words, %0d not zero",
                     pass ? "pass" : "FAIL", dropped_words, dropped_failures);
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end
    endtask

endmodule
