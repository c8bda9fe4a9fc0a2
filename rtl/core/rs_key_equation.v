module rs_key_equation (
    input          clk,
    input          rst_n,
    input          start,
    input  [127:0] syndromes,
    output [71:0]  locator,
    output [63:0]  evaluator,
    output [4:0]   length,
    output reg     done
);

    localparam IDLE    = 2'd0;
    localparam ITERATE = 2'd1;
    localparam OMEGA   = 2'd2;

    reg [1:0] phase;
    reg [3:0] round;
    reg [3:0] step;
    reg [2:0] omega_index;
    reg [2:0] omega_term;

    reg [7:0] syndrome [0:15];
    reg [7:0] lambda [0:8];
    reg [7:0] previous [0:8];
    reg [7:0] omega [0:7];
    reg [7:0] previous_below;
    reg [7:0] gamma;
    reg [7:0] delta;
    reg [4:0] length_reg;

    reg       mac_valid;
    reg       mac_first;
    reg       mac_last;
    reg       mac_final;
    reg [7:0] mac_lambda;
    reg [7:0] mac_syndrome;
    reg [7:0] accumulator;

    integer k;

    // inversion-free update, lambda_j = gamma * lambda_j + delta * b_(j-1)
    wire [7:0] scaled_lambda;
    wire [7:0] scaled_previous;
    wire [7:0] lambda_next = scaled_lambda ^ scaled_previous;
    wire       change = delta != 8'd0 && {length_reg, 1'b0} <= {2'b00, round};

    gf_mul update_lambda (
        .a(gamma),
        .b(lambda[0]),
        .product(scaled_lambda)
    );

    gf_mul update_previous (
        .a(delta),
        .b(previous_below),
        .product(scaled_previous)
    );

    // discrepancy and evaluator terms
    wire [7:0] mac_product;
    wire [7:0] accumulator_next = (mac_first ? 8'd0 : accumulator) ^ mac_product;

    gf_mul multiply_accumulate (
        .a(mac_lambda),
        .b(mac_syndrome),
        .product(mac_product)
    );

    // pointer to S_(r+1-j) for the next discrepancy or S_(i-j) for omega_i, zero outside 0 to 15
    reg  [5:0] syndrome_pointer;
    wire [7:0] syndrome_term = syndrome_pointer[5:4] == 2'b00 ? syndrome[syndrome_pointer[3:0]] : 8'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase <= IDLE;
            round <= 4'd0;
            step <= 4'd0;
            omega_index <= 3'd0;
            omega_term <= 3'd0;
            syndrome_pointer <= 6'd0;
            previous_below <= 8'd0;
            gamma <= 8'd0;
            delta <= 8'd0;
            length_reg <= 5'd0;
            mac_valid <= 1'b0;
            mac_first <= 1'b0;
            mac_last <= 1'b0;
            mac_final <= 1'b0;
            done <= 1'b0;
            mac_lambda <= 8'd0;
            mac_syndrome <= 8'd0;
            accumulator <= 8'd0;
            for (k = 0; k < 16; k = k + 1)
                syndrome[k] <= 8'd0;
            for (k = 0; k < 9; k = k + 1) begin
                lambda[k] <= 8'd0;
                previous[k] <= 8'd0;
            end
            for (k = 0; k < 8; k = k + 1)
                omega[k] <= 8'd0;
        end else begin
            mac_valid <= 1'b0;
            mac_last <= 1'b0;
            mac_final <= 1'b0;

            // outputs hold their final values from the clock of done
            done <= mac_final;

            if (mac_valid)
                accumulator <= accumulator_next;

            if (mac_valid && mac_last) begin
                for (k = 0; k < 7; k = k + 1)
                    omega[k] <= omega[k + 1];
                omega[7] <= accumulator_next;
            end

            if (start) begin
                phase <= ITERATE;
                round <= 4'd0;
                step <= 4'd0;
                syndrome_pointer <= 6'd1;
                previous_below <= 8'd0;
                gamma <= 8'd1;
                delta <= syndromes[7:0];
                length_reg <= 5'd0;
                for (k = 0; k < 16; k = k + 1)
                    syndrome[k] <= syndromes[8*k +: 8];
                for (k = 0; k < 9; k = k + 1) begin
                    lambda[k] <= k == 0 ? 8'd1 : 8'd0;
                    previous[k] <= k == 0 ? 8'd1 : 8'd0;
                end
            end else if (phase == ITERATE) begin
                if (step != 4'd9) begin
                    // both rings turn once per round, coefficient j at the head
                    for (k = 0; k < 8; k = k + 1) begin
                        lambda[k] <= lambda[k + 1];
                        previous[k] <= previous[k + 1];
                    end
                    lambda[8] <= lambda_next;
                    previous[8] <= change ? lambda[0] : previous_below;
                    previous_below <= previous[0];

                    mac_valid <= 1'b1;
                    mac_first <= step == 4'd0;
                    mac_lambda <= lambda_next;
                    mac_syndrome <= syndrome_term;
                    syndrome_pointer <= syndrome_pointer - 6'd1;
                    step <= step + 4'd1;
                end else begin
                    // the last discrepancy term lands in this clock
                    delta <= accumulator_next;
                    if (change) begin
                        gamma <= delta;
                        length_reg <= {1'b0, round} + 5'd1 - length_reg;
                    end
                    previous_below <= 8'd0;
                    step <= 4'd0;
                    round <= round + 4'd1;
                    syndrome_pointer <= {2'b00, round} + 6'd2;
                    if (round == 4'd15) begin
                        phase <= OMEGA;
                        omega_index <= 3'd0;
                        omega_term <= 3'd0;
                        syndrome_pointer <= 6'd0;
                    end
                end
            end else if (phase == OMEGA) begin
                mac_valid <= 1'b1;
                mac_first <= omega_term == 3'd0;
                mac_last <= omega_term == omega_index;
                mac_final <= omega_term == 3'd7;
                mac_lambda <= lambda[{1'b0, omega_term}];
                mac_syndrome <= syndrome_term;
                if (omega_term == omega_index) begin
                    omega_term <= 3'd0;
                    omega_index <= omega_index + 3'd1;
                    syndrome_pointer <= {3'b000, omega_index} + 6'd1;
                    if (omega_index == 3'd7)
                        phase <= IDLE;
                end else begin
                    omega_term <= omega_term + 3'd1;
                    syndrome_pointer <= syndrome_pointer - 6'd1;
                end
            end
        end

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_locator
            assign locator[8*j +: 8] = lambda[j];
        end
        for (j = 0; j < 8; j = j + 1) begin : g_evaluator
            assign evaluator[8*j +: 8] = omega[j];
        end
    endgenerate

    assign length = length_reg;

endmodule
