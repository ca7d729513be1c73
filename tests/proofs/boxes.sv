// Macros and the clock-gate cell as black boxes: their outputs become free.
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
endmodule

(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in,
                       output [63:0] rd_out);
endmodule

(* blackbox *)
module fakeram_32x46 (input clk, input ce_in, input we_in, input [4:0] addr_in, input [45:0] wd_in,
                      output [45:0] rd_out);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
