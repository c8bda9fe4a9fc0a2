`timescale 1ns / 1ps

module gf_inverse_tb;

    reg  [7:0] a;
    wire [7:0] inverse;

    gf_inverse dut (
        .a(a),
        .inverse(inverse)
    );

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

    function [7:0] power_254;
        input [7:0] x;
        integer     i;
        begin
            power_254 = 8'd1;
            for (i = 0; i < 254; i = i + 1)
                power_254 = multiply(power_254, x);
        end
    endfunction

    integer value;
    integer checked = 0;
    integer wrong_power = 0;
    integer wrong_product = 0;
    integer passed = 0;
    integer failed = 0;

    initial begin
        for (value = 0; value < 256; value = value + 1) begin
            a = value[7:0];
            #1;
            checked = checked + 1;
            if (inverse !== power_254(a)) begin
                wrong_power = wrong_power + 1;
                if (wrong_power <= 8)
                    $display("  inverse of %02h is %02h, a^254 is %02h", a, inverse, power_254(a));
            end
            if (value != 0 && multiply(a, inverse) !== 8'd1)
                wrong_product = wrong_product + 1;
        end

        if (checked == 256 && wrong_power == 0) begin
            passed = passed + 1;
            $display("inverse_equals_power_254                 pass  %0d inputs, 0 wrong", checked);
        end else begin
            failed = failed + 1;
            $display("inverse_equals_power_254                 FAIL  %0d inputs, %0d wrong", checked, wrong_power);
        end
        if (checked == 256 && wrong_product == 0) begin
            passed = passed + 1;
            $display("product_with_inverse_is_one              pass  255 non-zero inputs, 0 wrong");
        end else begin
            failed = failed + 1;
            $display("product_with_inverse_is_one              FAIL  255 non-zero inputs, %0d wrong", wrong_product);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
