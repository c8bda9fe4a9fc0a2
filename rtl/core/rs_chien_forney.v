module rs_chien_forney (
    input             clk,
    input             rst_n,
    input             start,
    input      [71:0] locator,
    input      [63:0] evaluator,
    input      [4:0]  length,
    input      [1:0]  slot,
    input      [7:0]  last_symbol,

    input             port_free,
    output            lookup_en,
    output     [1:0]  lookup_slot,
    output     [6:0]  lookup_pair,
    input      [15:0] lookup_data,

    output     [63:0] positions,
    output     [63:0] values,
    output reg [3:0]  roots,
    output reg        correctable,
    output reg [6:0]  ones,
    output reg [6:0]  zeros
);

    integer k;

    // locator degree
    reg [3:0] locator_degree;
    integer   d;

    always @* begin
        locator_degree = 4'd0;
        for (d = 1; d < 9; d = d + 1)
            if (locator[8*d +: 8] != 8'd0)
                locator_degree = d[3:0];
    end

    // search state
    reg       searching;
    reg [7:0] position;
    reg [1:0] search_slot;
    reg       search_lookups;
    reg [3:0] search_length;
    reg       search_degree_ok;
    reg [3:0] draining_length;
    reg       draining_degree_ok;

    reg [7:0] locator_term [0:8];
    reg [7:0] evaluator_term [0:7];
    wire [7:0] locator_step [0:8];
    wire [7:0] evaluator_step [0:7];

    // term j holds lambda_j x^j for x = alpha^(position + 1)
    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_locator
            gf_mul_alpha #(.POWER(j)) step (
                .a(locator_term[j]),
                .product(locator_step[j])
            );
        end
        for (j = 0; j < 8; j = j + 1) begin : g_evaluator
            gf_mul_alpha #(.POWER(j)) step (
                .a(evaluator_term[j]),
                .product(evaluator_step[j])
            );
        end
    endgenerate

    reg [7:0] locator_sum;
    reg [7:0] odd_sum;
    reg [7:0] evaluator_sum;
    integer   t;

    always @* begin
        locator_sum = 8'd0;
        odd_sum = 8'd0;
        evaluator_sum = 8'd0;
        for (t = 0; t < 9; t = t + 1) begin
            locator_sum = locator_sum ^ locator_term[t];
            if (t % 2 == 1)
                odd_sum = odd_sum ^ locator_term[t];
        end
        for (t = 0; t < 8; t = t + 1)
            evaluator_sum = evaluator_sum ^ evaluator_term[t];
    end

    // received pairs
    // A pair is read on its even position or, if the port is taken, on the odd one.
    // The lane never takes the port on two clocks in a row, so the pair is in place
    // when its even position reaches the tally stage, and its odd half is kept one
    // clock longer for the odd position.
    reg        deferred;
    reg        lookup_pending;
    reg [15:0] lookup_word;
    reg [7:0]  odd_received;
    wire       pair_start = searching && search_lookups && !position[0] && position != 8'd254;

    assign lookup_en = (pair_start || deferred) && port_free;
    assign lookup_slot = search_slot;
    assign lookup_pair = position[7:1];

    // found stage
    reg       found_root;
    reg       found_first;
    reg [7:0] found_position;
    reg [7:0] found_odd_sum;
    reg [7:0] found_evaluator_sum;

    wire [7:0] odd_inverse;

    gf_inverse invert (
        .a(found_odd_sum),
        .inverse(odd_inverse)
    );

    // forney stage, e = omega(x) / (x lambda'(x))
    reg       forney_root;
    reg       forney_first;
    reg [7:0] forney_position;
    reg [7:0] forney_inverse;
    reg [7:0] forney_evaluator_sum;

    wire [7:0] error_value;

    gf_mul multiply (
        .a(forney_evaluator_sum),
        .b(forney_inverse),
        .product(error_value)
    );

    // tally stage
    reg       tally_root;
    reg       tally_first;
    reg [7:0] tally_position;
    reg [7:0] tally_value;

    // the first position of every search is 254, which is not in the buffer
    wire [7:0] received = tally_first ? last_symbol : tally_position[0] ? odd_received : lookup_word[15:8];
    wire [7:0] one_bits = received & tally_value;
    wire [7:0] zero_bits = ~received & tally_value;
    reg  [3:0] one_count;
    reg  [3:0] zero_count;
    integer    b;

    always @* begin
        one_count = 4'd0;
        zero_count = 4'd0;
        for (b = 0; b < 8; b = b + 1) begin
            one_count = one_count + {3'd0, one_bits[b]};
            zero_count = zero_count + {3'd0, zero_bits[b]};
        end
    end

    // root list of the codeword in the tally stage
    reg [7:0] list_position [0:7];
    reg [7:0] list_value [0:7];
    reg [3:0] list_count;
    reg [6:0] list_ones;
    reg [6:0] list_zeros;
    reg       list_zero_value;

    // results of the codeword before, held until the next one replaces them
    reg [7:0] result_position [0:7];
    reg [7:0] result_value [0:7];

    // The list of a codeword is finished when position 254 of the next codeword
    // reaches the tally stage, four clocks after that start. The list moves to the
    // results in that clock, while the new list takes its first entry.
    wire [3:0] tally_count = tally_first ? 4'd0 : list_count;
    wire [6:0] tally_ones = tally_first ? 7'd0 : list_ones;
    wire [6:0] tally_zeros = tally_first ? 7'd0 : list_zeros;
    wire       tally_zero_value = tally_first ? 1'b0 : list_zero_value;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            searching <= 1'b0;
            position <= 8'd0;
            search_slot <= 2'd0;
            search_lookups <= 1'b0;
            search_length <= 4'd0;
            search_degree_ok <= 1'b0;
            draining_length <= 4'd0;
            draining_degree_ok <= 1'b0;
            deferred <= 1'b0;
            lookup_pending <= 1'b0;
            lookup_word <= 16'd0;
            odd_received <= 8'd0;
            found_root <= 1'b0;
            found_first <= 1'b0;
            found_position <= 8'd0;
            found_odd_sum <= 8'd0;
            found_evaluator_sum <= 8'd0;
            forney_root <= 1'b0;
            forney_first <= 1'b0;
            forney_position <= 8'd0;
            forney_inverse <= 8'd0;
            forney_evaluator_sum <= 8'd0;
            tally_root <= 1'b0;
            tally_first <= 1'b0;
            tally_position <= 8'd0;
            tally_value <= 8'd0;
            list_count <= 4'd0;
            list_ones <= 7'd0;
            list_zeros <= 7'd0;
            list_zero_value <= 1'b0;
            roots <= 4'd0;
            correctable <= 1'b0;
            ones <= 7'd0;
            zeros <= 7'd0;
            for (k = 0; k < 9; k = k + 1)
                locator_term[k] <= 8'd0;
            for (k = 0; k < 8; k = k + 1) begin
                evaluator_term[k] <= 8'd0;
                list_position[k] <= 8'd0;
                list_value[k] <= 8'd0;
                result_position[k] <= 8'd0;
                result_value[k] <= 8'd0;
            end
        end else begin
            // search, position 254 first, then 0 to 253
            if (searching) begin
                for (k = 0; k < 9; k = k + 1)
                    locator_term[k] <= locator_step[k];
                for (k = 0; k < 8; k = k + 1)
                    evaluator_term[k] <= evaluator_step[k];
                position <= position == 8'd254 ? 8'd0 : position + 8'd1;
                if (position == 8'd253)
                    searching <= 1'b0;
            end

            if (start) begin
                searching <= 1'b1;
                position <= 8'd254;
                search_slot <= slot;
                search_lookups <= length != 5'd0 && length <= 5'd8;
                search_length <= length[3:0];
                search_degree_ok <= {1'b0, locator_degree} == length && length <= 5'd8;
                draining_length <= search_length;
                draining_degree_ok <= search_degree_ok;
                for (k = 0; k < 9; k = k + 1)
                    locator_term[k] <= locator[8*k +: 8];
                for (k = 0; k < 8; k = k + 1)
                    evaluator_term[k] <= evaluator[8*k +: 8];
            end

            deferred <= pair_start && !port_free;
            lookup_pending <= lookup_en;
            if (lookup_pending)
                lookup_word <= lookup_data;
            odd_received <= lookup_word[7:0];

            found_root <= searching && locator_sum == 8'd0;
            found_first <= searching && position == 8'd254;
            found_position <= position;
            found_odd_sum <= odd_sum;
            found_evaluator_sum <= evaluator_sum;

            forney_root <= found_root;
            forney_first <= found_first;
            forney_position <= found_position;
            forney_inverse <= odd_inverse;
            forney_evaluator_sum <= found_evaluator_sum;

            tally_root <= forney_root;
            tally_first <= forney_first;
            tally_position <= forney_position;
            tally_value <= error_value;

            // list, newest root in entry 0
            if (tally_root) begin
                list_position[0] <= tally_position;
                list_value[0] <= tally_value;
                for (k = 1; k < 8; k = k + 1) begin
                    list_position[k] <= list_position[k - 1];
                    list_value[k] <= list_value[k - 1];
                end
            end
            if (tally_first || tally_root) begin
                list_count <= tally_count + {3'd0, tally_root};
                list_ones <= tally_ones + (tally_root ? {3'd0, one_count} : 7'd0);
                list_zeros <= tally_zeros + (tally_root ? {3'd0, zero_count} : 7'd0);
                list_zero_value <= tally_zero_value || (tally_root && tally_value == 8'd0);
            end

            if (tally_first) begin
                for (k = 0; k < 8; k = k + 1) begin
                    result_position[k] <= list_position[k];
                    result_value[k] <= list_value[k];
                end
                roots <= list_count;
                correctable <= draining_degree_ok && list_count == draining_length && !list_zero_value;
                ones <= list_ones;
                zeros <= list_zeros;
            end
        end

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_result
            assign positions[8*m +: 8] = result_position[m];
            assign values[8*m +: 8] = result_value[m];
        end
    endgenerate

endmodule
