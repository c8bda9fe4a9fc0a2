module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    // a plain gate, so that an enable changing while the clock is high shows as a glitch
    assign CLKO = CLKI && CE;

`ifdef OTN_TB_HARNESS
    import "DPI-C" function void tb_model_fault(input string where, input string what);
`endif

    // edges only, so a tied CE (a reset buffer) never reports
    always @(posedge CE or negedge CE)
        if (CLKI) begin
            $display("DCCA %m: CE changed to %b while CLKI is high", CE);
`ifdef OTN_TB_HARNESS
            tb_model_fault($sformatf("%m"), "DCCA enable changed while the clock is high");
`endif
        end

endmodule
