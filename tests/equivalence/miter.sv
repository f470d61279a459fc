// Miter of the reference and the working planar_generator
module miter (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         cu_start,
  input  logic [2:0]   cu_count,
  input  logic [1:0]   cu_log2w,
  input  logic [1:0]   cu_log2h,
  input  logic [9:0]   cu_x,
  input  logic [3:0]   cu_y,
  input  logic [4:0]   cu_avail,
  input  logic         em_load,
  input  logic [319:0] em_bottom,
  input  logic [319:0] em_right,
  input  logic         recon_valid,
  input  logic [79:0]  recon_data,
  input  logic [11:0]  recon_x,
  input  logic [5:0]   recon_y,
  input  logic         recon_column,
  input  logic         recon_half,
  input  logic         recon_last,
  input  logic         pl_req,
  input  logic [5:0]   pl_block,
  input  logic         em_pl_req,
  input  logic [5:0]   em_pl_block,
  input  logic [191:0] line_rd_data,
  input  logic [63:0]  map_rd_data
);

  logic         rst;
  logic         old_ref_ready, new_ref_ready;
  logic         old_recon_ready, new_recon_ready;
  logic [159:0] old_planar, new_planar;
  logic         old_line_rd_en, new_line_rd_en;
  logic [7:0]   old_line_rd_addr, new_line_rd_addr;
  logic         old_line_wr_en, new_line_wr_en;
  logic [7:0]   old_line_wr_addr, new_line_wr_addr;
  logic [191:0] old_line_wr_data, new_line_wr_data;
  logic         old_map_rd_en, new_map_rd_en;
  logic [6:0]   old_map_rd_addr, new_map_rd_addr;
  logic         old_map_wr_en, new_map_wr_en;
  logic [6:0]   old_map_wr_addr, new_map_wr_addr;
  logic [63:0]  old_map_wr_data, new_map_wr_data;

  // both generators
`define GENERATOR(module_name, side) \
  module_name side``_unit ( \
    .clk (clk), .rst (rst), .scan_en (1'b0), \
    .cu_start (cu_start), .cu_count (cu_count), .cu_log2w (cu_log2w), .cu_log2h (cu_log2h), \
    .cu_x (cu_x), .cu_y (cu_y), .cu_avail (cu_avail), .em_load (em_load), \
    .em_bottom (em_bottom), .em_right (em_right), .ref_ready (side``_ref_ready), \
    .recon_valid (recon_valid), .recon_ready (side``_recon_ready), .recon_data (recon_data), \
    .recon_x (recon_x), .recon_y (recon_y), .recon_column (recon_column), .recon_half (recon_half), \
    .recon_last (recon_last), .pl_req (pl_req), .pl_block (pl_block), .em_pl_req (em_pl_req), \
    .em_pl_block (em_pl_block), .planar (side``_planar), \
    .line_rd_data (line_rd_data), .map_rd_data (map_rd_data), \
    .line_rd_en (side``_line_rd_en), .line_rd_addr (side``_line_rd_addr), \
    .line_wr_en (side``_line_wr_en), .line_wr_addr (side``_line_wr_addr), .line_wr_data (side``_line_wr_data), \
    .map_rd_en (side``_map_rd_en), .map_rd_addr (side``_map_rd_addr), \
    .map_wr_en (side``_map_wr_en), .map_wr_addr (side``_map_wr_addr), .map_wr_data (side``_map_wr_data) \
  );

  `GENERATOR(planar_generator_old, old)
  `GENERATOR(planar_generator_new, new)

  // reset for the first three cycles
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst = rst_in || cycle != 2'd3;

  // The macro ports are compared from the second cycle and the planar output
  // from the fourth, once reset has reached the reference and engine inputs.
  // An address or write data only counts while its enable is asserted.
  always_comb begin
    if (cycle != 2'd0) begin
      line_read_enable: assert (old_line_rd_en == new_line_rd_en);
      line_read_address: assert (!old_line_rd_en || old_line_rd_addr == new_line_rd_addr);
      line_write_enable: assert (old_line_wr_en == new_line_wr_en);
      line_write_address: assert (!old_line_wr_en || old_line_wr_addr == new_line_wr_addr);
      line_write_data: assert (!old_line_wr_en || old_line_wr_data == new_line_wr_data);
      map_read_enable: assert (old_map_rd_en == new_map_rd_en);
      map_read_address: assert (!old_map_rd_en || old_map_rd_addr == new_map_rd_addr);
      map_write_enable: assert (old_map_wr_en == new_map_wr_en);
      map_write_address: assert (!old_map_wr_en || old_map_wr_addr == new_map_wr_addr);
      map_write_data: assert (!old_map_wr_en || old_map_wr_data == new_map_wr_data);
      reference_ready: assert (old_ref_ready == new_ref_ready);
      reconstruction_ready: assert (old_recon_ready == new_recon_ready);
    end
    if (cycle == 2'd3) begin
      planar_output: assert (old_planar == new_planar);
    end
  end

endmodule
