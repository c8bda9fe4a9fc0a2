module gearbox_128_48 (
    input             clk,
    input             rst_n,
    input             word_valid,
    input     [127:0] word,
    output            word_take,
    output reg [47:0] out_data,
    output reg        underflow
);

    // three core words make eight line words, taken at phases 0, 2 and 5
    reg  [2:0]   phase;
    reg          started;
    reg  [111:0] held;
    wire         needs_word = phase == 3'd0 || phase == 3'd2 || phase == 3'd5;
    wire [127:0] next_word = word_valid ? word : 128'd0;

    // wait at phase 0 for the first word, then run without stopping
    wire advance = started || word_valid;

    assign word_take = advance && needs_word && word_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase <= 3'd0;
            started <= 1'b0;
            underflow <= 1'b0;
        end else if (advance) begin
            phase <= phase + 1'b1;
            started <= 1'b1;
            if (needs_word && !word_valid)
                underflow <= 1'b1;
        end

    // reset to zero, so the line carries zeros until the first word
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_data <= 48'd0;
            held <= 112'd0;
        end else if (advance)
            case (phase)
                3'd0: begin
                    out_data <= next_word[127:80];
                    held[79:0] <= next_word[79:0];
                end
                3'd1: out_data <= held[79:32];
                3'd2: begin
                    out_data <= {held[31:0], next_word[127:112]};
                    held <= next_word[111:0];
                end
                3'd3: out_data <= held[111:64];
                3'd4: out_data <= held[63:16];
                3'd5: begin
                    out_data <= {held[15:0], next_word[127:96]};
                    held[95:0] <= next_word[95:0];
                end
                3'd6: out_data <= held[95:48];
                default: out_data <= held[47:0];
            endcase

endmodule
