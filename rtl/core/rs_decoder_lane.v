module rs_decoder_lane (
    input            clk,
    input            rst_n,
    output reg       ready,

    input            in_valid,
    input            in_start,
    input      [7:0] in_symbol,
    input            in_side,

    output reg       out_valid,
    output reg       out_start,
    output reg [7:0] out_symbol,
    output reg       out_side,
    output reg       out_corrected,
    output reg [3:0] rep_errors,
    output reg [6:0] rep_ones,
    output reg [6:0] rep_zeros,
    output reg       rep_uncorrectable
);

    // codeword position
    reg        aligned;
    reg  [7:0] count;
    wire       take = in_valid && ready;
    wire [7:0] index = in_start ? 8'd0 : count;
    wire       symbol_valid = take && (aligned || in_start);
    wire       last = symbol_valid && index == 8'd254;
    wire       misaligned = take && in_start && aligned && count != 8'd0;

    // pipeline state, one codeword per stage
    reg  [1:0] write_slot;
    reg        key_live;
    reg        chien_live;
    reg        output_live;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ready <= 1'b0;
            aligned <= 1'b0;
            count <= 8'd0;
            write_slot <= 2'd0;
            key_live <= 1'b0;
            chien_live <= 1'b0;
            output_live <= 1'b0;
        end else begin
            // the forney inverse is logic, so there is no table to load
            ready <= 1'b1;

            if (symbol_valid) begin
                aligned <= 1'b1;
                count <= last ? 8'd0 : index + 8'd1;
            end

            // an early start drops every codeword in flight
            if (misaligned) begin
                key_live <= 1'b0;
                chien_live <= 1'b0;
                output_live <= 1'b0;
            end else if (last) begin
                write_slot <= write_slot + 2'd1;
                key_live <= 1'b1;
                chien_live <= key_live;
                output_live <= chien_live;
            end
        end

    // syndromes
    wire [127:0] syndromes;

    rs_syndrome syndrome (
        .clk(clk),
        .rst_n(rst_n),
        .enable(symbol_valid),
        .first(index == 8'd0),
        .symbol(in_symbol),
        .syndromes(syndromes)
    );

    // key equation
    wire [71:0] locator;
    wire [63:0] evaluator;
    wire [4:0]  length;
    wire        key_done;

    rs_key_equation key_equation (
        .clk(clk),
        .rst_n(rst_n),
        .start(last),
        .syndromes(syndromes),
        .locator(locator),
        .evaluator(evaluator),
        .length(length),
        .done(key_done)
    );

    // symbol 254 of the last three codewords
    reg  [8:0] final_symbol [0:2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            final_symbol[0] <= 9'd0;
            final_symbol[1] <= 9'd0;
            final_symbol[2] <= 9'd0;
        end else if (last) begin
            final_symbol[0] <= {in_side, in_symbol};
            final_symbol[1] <= final_symbol[0];
            final_symbol[2] <= final_symbol[1];
        end

    // chien search and forney
    // The search starts when its key equation is done, by which time write_slot has
    // moved on to the next codeword, so the slot of the search is one behind it.
    wire        output_read = symbol_valid && !index[0] && !last;
    wire        lookup_en;
    wire [1:0]  lookup_slot;
    wire [6:0]  lookup_pair;
    wire [17:0] read_data;
    wire [63:0] positions;
    wire [63:0] values;
    wire [3:0]  roots;
    wire        correctable;
    wire [6:0]  ones;
    wire [6:0]  zeros;

    rs_chien_forney chien_forney (
        .clk(clk),
        .rst_n(rst_n),
        .start(key_done),
        .locator(locator),
        .evaluator(evaluator),
        .length(length),
        .slot(write_slot - 2'd1),
        .last_symbol(final_symbol[0][7:0]),
        .port_free(!output_read),
        .lookup_en(lookup_en),
        .lookup_slot(lookup_slot),
        .lookup_pair(lookup_pair),
        .lookup_data({read_data[16:9], read_data[7:0]}),
        .positions(positions),
        .values(values),
        .roots(roots),
        .correctable(correctable),
        .ones(ones),
        .zeros(zeros)
    );

    // symbol buffer, four codeword slots of 127 symbol pairs
    // Symbols are kept in pairs so that the output reads on every other word only and
    // the lookups of the search get the port in between. Symbol 254 bypasses the
    // buffer, so the output never reads on two clocks in a row. Writes, output reads
    // and lookups each work in their own slot, so no address is ever read and written
    // in one clock.
    reg  [8:0]  even_half;
    wire        write_en = symbol_valid && index[0];
    wire [17:0] write_data = {even_half, in_side, in_symbol};
    wire [8:0]  write_address = {write_slot, index[7:1]};
    wire [8:0]  read_address = output_read ? {write_slot + 2'd1, index[7:1]} : {lookup_slot, lookup_pair};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            even_half <= 9'd0;
        else if (symbol_valid && !index[0])
            even_half <= {in_side, in_symbol};

    cell_sram_2p #(
        .DEPTH(512),
        .WIDTH(18)
    ) buffer (
        .wr_clk(clk),
        .wr_en(write_en),
        .wr_addr(write_address),
        .wr_data(write_data),
        .rd_clk(clk),
        .rd_en(output_read || lookup_en),
        .rd_addr(read_address),
        .rd_data(read_data)
    );

    // corrections of the codeword leaving
    reg [7:0] error_position [0:7];
    reg [7:0] error_value [0:7];
    reg [7:0] error_mask;
    reg [3:0] held_errors;
    reg [6:0] held_ones;
    reg [6:0] held_zeros;
    reg       held_uncorrectable;
    integer   k;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            error_mask <= 8'd0;
            held_errors <= 4'd0;
            held_ones <= 7'd0;
            held_zeros <= 7'd0;
            held_uncorrectable <= 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                error_position[k] <= 8'd0;
                error_value[k] <= 8'd0;
            end
        end else if (last) begin
            for (k = 0; k < 8; k = k + 1) begin
                error_position[k] <= positions[8*k +: 8];
                error_value[k] <= values[8*k +: 8];
                error_mask[k] <= correctable && k < roots;
            end
            held_errors <= correctable ? roots : 4'd0;
            held_ones <= correctable ? ones : 7'd0;
            held_zeros <= correctable ? zeros : 7'd0;
            held_uncorrectable <= !correctable;
        end

    reg [7:0] error;
    reg       hit;
    integer   m;

    always @* begin
        error = 8'd0;
        hit = 1'b0;
        for (m = 0; m < 8; m = m + 1)
            if (error_mask[m] && error_position[m] == index) begin
                error = error | error_value[m];
                hit = 1'b1;
            end
    end

    // output pass
    reg       pass_valid;
    reg       pass_live;
    reg       pass_start;
    reg       pass_even;
    reg       pass_hit;
    reg [7:0] pass_error;
    reg [8:0] odd_half;
    wire [8:0] half = pass_even ? read_data[17:9] : odd_half;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pass_valid <= 1'b0;
            pass_live <= 1'b0;
            pass_start <= 1'b0;
            pass_even <= 1'b0;
            pass_hit <= 1'b0;
            pass_error <= 8'd0;
            odd_half <= 9'd0;
            out_valid <= 1'b0;
            out_start <= 1'b0;
            out_symbol <= 8'd0;
            out_side <= 1'b0;
            out_corrected <= 1'b0;
            rep_errors <= 4'd0;
            rep_ones <= 7'd0;
            rep_zeros <= 7'd0;
            rep_uncorrectable <= 1'b0;
        end else begin
            pass_valid <= take;
            pass_live <= symbol_valid && output_live && !misaligned;
            pass_start <= symbol_valid && output_live && !misaligned && index == 8'd0;
            pass_even <= output_read;
            pass_hit <= hit;
            pass_error <= error;
            if (last)
                odd_half <= final_symbol[2];
            else if (pass_even)
                odd_half <= read_data[8:0];

            // unwritten slots read as X in the asic model, so words of no codeword leave as zero
            out_valid <= pass_valid;
            out_start <= pass_start;
            out_symbol <= pass_live ? half[7:0] ^ pass_error : 8'd0;
            out_side <= pass_live ? half[8] : 1'b0;
            out_corrected <= pass_live && pass_hit;
            rep_errors <= pass_start ? held_errors : 4'd0;
            rep_ones <= pass_start ? held_ones : 7'd0;
            rep_zeros <= pass_start ? held_zeros : 7'd0;
            rep_uncorrectable <= pass_start && held_uncorrectable;
        end

endmodule
