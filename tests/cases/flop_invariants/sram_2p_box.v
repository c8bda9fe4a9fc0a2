// a black box with the ports of cell_sram_2p, so that a proof over the logic
// around a memory leaves its read data free
(* blackbox *)
module cell_sram_2p #(
    parameter DEPTH = 512,
    parameter WIDTH = 36
) (
    input                      wr_clk,
    input                      wr_en,
    input  [$clog2(DEPTH)-1:0] wr_addr,
    input  [WIDTH-1:0]         wr_data,
    input                      rd_clk,
    input                      rd_en,
    input  [$clog2(DEPTH)-1:0] rd_addr,
    output [WIDTH-1:0]         rd_data
);
endmodule
