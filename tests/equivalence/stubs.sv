// Stand-ins for the generator's submodules in the equivalence check

// The reference and the engine pass every input through to the planar output,
// so comparing planar compares what the real submodules would see.
module planar_reference (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   log2w,
  input  logic [1:0]   log2h,
  input  logic [4:0]   avail,
  input  logic         loading,
  input  logic [3:0]   step,
  input  logic [39:0]  top_chunk,
  input  logic [39:0]  left_chunk,
  input  logic [9:0]   corner_sample,
  output logic [447:0] top_difference,
  output logic [447:0] left_difference,
  output logic [13:0]  top_offset,
  output logic [13:0]  left_offset,
  output logic [15:0]  base
);
  assign top_difference = {342'd0, rst, scan_en, log2w, log2h, avail, loading, step, top_chunk, left_chunk, corner_sample};
  assign left_difference = 448'd0;
  assign top_offset = 14'd0;
  assign left_offset = 14'd0;
  assign base = 16'd0;
endmodule

module planar_engine (
  input  logic         clk,
  input  logic [1:0]   log2w,
  input  logic [1:0]   log2h,
  input  logic         emission,
  input  logic [447:0] top_difference,
  input  logic [447:0] left_difference,
  input  logic [13:0]  top_offset,
  input  logic [13:0]  left_offset,
  input  logic [15:0]  base,
  input  logic [5:0]   pl_block,
  input  logic [5:0]   em_pl_block,
  output logic [159:0] planar
);
  assign planar = {37'd0, log2w, log2h, emission, pl_block, em_pl_block, top_difference[105:0]};
endmodule

// Macros and gates are removed after their ports are exposed
(* blackbox *)
module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);
endmodule

(* blackbox *)
module sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);
endmodule

(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);
endmodule
