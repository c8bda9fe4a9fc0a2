module gf_inverse (
    input      [7:0] a,
    output reg [7:0] inverse
);

    // Column i of each basis change is the image of alpha^i. The map sends alpha to
    // 4a (h = 4, l = a), a root of x^8 + x^4 + x^3 + x^2 + 1 in GF(16)[z] modulo
    // z^2 + z + N, with N = d and GF(16) modulo y^4 + y + 1. Of the 64 such maps
    // this one gave the fewest LUTs.
    localparam [63:0] TO_COMPOSITE   = 64'h13_30_f8_53_42_3c_4a_01;
    localparam [63:0] FROM_COMPOSITE = 64'hfa_90_59_19_0a_4e_98_01;
    localparam [3:0]  NORM_CONSTANT  = 4'hd;

    function [3:0] gf16_mul;
        input [3:0] x;
        input [3:0] y;
        reg   [6:0] wide;
        integer     i;
        begin
            wide = 7'd0;
            for (i = 0; i < 4; i = i + 1)
                if (y[i])
                    wide = wide ^ ({3'd0, x} << i);
            for (i = 6; i >= 4; i = i - 1)
                if (wide[i])
                    wide = wide ^ (7'h13 << (i - 4));
            gf16_mul = wide[3:0];
        end
    endfunction

    function [7:0] linear_map;
        input [63:0] columns;
        input [7:0]  x;
        integer      i;
        begin
            linear_map = 8'd0;
            for (i = 0; i < 8; i = i + 1)
                if (x[i])
                    linear_map = linear_map ^ columns[8*i +: 8];
        end
    endfunction

    reg [7:0] composite;
    reg [3:0] high;
    reg [3:0] low;
    reg [3:0] norm;
    reg [3:0] norm_2;
    reg [3:0] norm_4;
    reg [3:0] norm_8;
    reg [3:0] norm_inverse;

    // (h z + l)^-1 = (h z + h + l) / (N h^2 + h l + l^2), and 0 maps to 0
    always @* begin
        composite = linear_map(TO_COMPOSITE, a);
        high = composite[7:4];
        low = composite[3:0];
        norm = gf16_mul(NORM_CONSTANT, gf16_mul(high, high)) ^ gf16_mul(high, low) ^ gf16_mul(low, low);

        // n^-1 = n^14 = n^2 n^4 n^8
        norm_2 = gf16_mul(norm, norm);
        norm_4 = gf16_mul(norm_2, norm_2);
        norm_8 = gf16_mul(norm_4, norm_4);
        norm_inverse = gf16_mul(gf16_mul(norm_2, norm_4), norm_8);

        inverse = linear_map(FROM_COMPOSITE, {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)});
    end

endmodule
