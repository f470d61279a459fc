// BOUZOUKI-CIIP merge evaluator, flat top level
module bouzouki #(
  parameter int SAMPLES_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [233:0] pred_data,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [31:0]  cand_data,

  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [159:0] orig_data,
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [79:0]  recon_data,
  input  logic [11:0]  recon_x,
  input  logic [5:0]   recon_y,
  input  logic         recon_column,
  input  logic         recon_half,
  input  logic         recon_last,

  output logic         final_valid,
  input  logic         final_ready,
  output logic [159:0] final_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic core_in_reset_p_n;
  logic apb_reset_n;
  logic apb_in_reset_c_n;
  logic rst;
  logic core_in_reset_p;
  logic prst;
  logic apb_in_reset_c;

  reset_sync core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync core_reset_in_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_in_reset_p_n)
  );

  reset_sync apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_reset_n)
  );

  reset_sync apb_reset_in_clk (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_in_reset_c_n)
  );

  assign rst = !core_reset_n;
  assign core_in_reset_p = !core_in_reset_p_n;
  assign prst = !apb_reset_n;
  assign apb_in_reset_c = !apb_in_reset_c_n;

  // The chains are stitched into the netlist after placement
  assign scan_out = 16'd0;

  // The units clear their handshake registers only on a clock edge, so the
  // core reset also holds these ports off from its asynchronous assertion.
  logic unit_recon_ready;
  logic unit_final_valid;
  logic unit_dec_valid;

  assign recon_ready = unit_recon_ready && !rst;
  assign final_valid = unit_final_valid && !rst;
  assign dec_valid = unit_dec_valid && !rst;

  // Current CU
  logic         cu_start;
  logic [2:0]   cu_count;
  logic [1:0]   cu_log2w;
  logic [1:0]   cu_log2h;
  logic [9:0]   cu_x;
  logic [3:0]   cu_y;
  logic [1:0]   cu_wi;
  logic [4:0]   cu_avail;
  logic [11:0]  cand_dir;
  logic [17:0]  cand_bcw;
  logic [47:0]  cand_merge_bits;
  logic [59:0]  cand_amvp_bits;

  // Handshakes between units
  logic         ref_ready;
  logic         bits_ready;
  logic         dec_done;
  logic         em_done;
  logic         em_load;
  logic         err_header;
  logic         err_desc;
  logic         err_block;

  // Positions
  logic         pos_valid;
  logic [2:0]   pos_cand;
  logic         pos_bi;
  logic         pos_last;
  logic [223:0] pos_p0;
  logic [223:0] pos_p1;
  logic [159:0] pos_orig;
  logic         pl_req;
  logic [5:0]   pl_block;
  logic         em_pl_req;
  logic [5:0]   em_pl_block;
  logic [159:0] planar;

  // Sums and winner
  logic         sum_valid;
  logic [2:0]   sum_cand;
  logic         sum_last;
  logic [161:0] sum_h;
  logic         win_valid;
  logic [2:0]   win_cand;
  logic [2:0]   win_h;

  // Emission
  logic         em_rd_en;
  logic [2:0]   em_rd_cand;
  logic [5:0]   em_rd_block;
  logic [223:0] em_rd_l0;
  logic [223:0] em_rd_l1;
  logic [319:0] em_bottom;
  logic [319:0] em_right;

  // Registers
  logic         low_delay;
  logic [15:0]  lambda;
  logic [5:0]   ciip_bits;
  logic [29:0]  bcw_ld;
  logic [17:0]  bcw_ra;

  candidate_store #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) candidates (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_data       (pred_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .orig_valid      (orig_valid),
    .orig_ready      (orig_ready),
    .orig_data       (orig_data),
    .err_header      (err_header),
    .err_desc        (err_desc),
    .err_block       (err_block),
    .cu_start        (cu_start),
    .cu_count        (cu_count),
    .cu_log2w        (cu_log2w),
    .cu_log2h        (cu_log2h),
    .cu_x            (cu_x),
    .cu_y            (cu_y),
    .cu_wi           (cu_wi),
    .cu_avail        (cu_avail),
    .cand_dir        (cand_dir),
    .cand_bcw        (cand_bcw),
    .cand_merge_bits (cand_merge_bits),
    .cand_amvp_bits  (cand_amvp_bits),
    .ref_ready       (ref_ready),
    .bits_ready      (bits_ready),
    .dec_held        (unit_dec_valid),
    .em_done         (em_done),
    .pos_valid       (pos_valid),
    .pos_cand        (pos_cand),
    .pos_bi          (pos_bi),
    .pos_last        (pos_last),
    .pos_p0          (pos_p0),
    .pos_p1          (pos_p1),
    .pos_orig        (pos_orig),
    .pl_req          (pl_req),
    .pl_block        (pl_block),
    .em_rd_en        (em_rd_en),
    .em_rd_cand      (em_rd_cand),
    .em_rd_block     (em_rd_block),
    .em_rd_l0        (em_rd_l0),
    .em_rd_l1        (em_rd_l1)
  );

  planar_generator planar_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cu_start     (cu_start),
    .cu_count     (cu_count),
    .cu_log2w     (cu_log2w),
    .cu_log2h     (cu_log2h),
    .cu_x         (cu_x),
    .cu_y         (cu_y),
    .cu_avail     (cu_avail),
    .em_load      (em_load),
    .em_bottom    (em_bottom),
    .em_right     (em_right),
    .recon_valid  (recon_valid),
    .recon_ready  (unit_recon_ready),
    .recon_data   (recon_data),
    .recon_x      (recon_x),
    .recon_y      (recon_y),
    .recon_column (recon_column),
    .recon_half   (recon_half),
    .recon_last   (recon_last),
    .ref_ready    (ref_ready),
    .pl_req       (pl_req),
    .pl_block     (pl_block),
    .em_pl_req    (em_pl_req),
    .em_pl_block  (em_pl_block),
    .planar       (planar)
  );

  transform_datapath #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) datapath (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .pos_valid (pos_valid),
    .pos_cand  (pos_cand),
    .pos_bi    (pos_bi),
    .pos_last  (pos_last),
    .pos_p0    (pos_p0),
    .pos_p1    (pos_p1),
    .pos_orig  (pos_orig),
    .planar    (planar),
    .cu_wi     (cu_wi),
    .sum_valid (sum_valid),
    .sum_cand  (sum_cand),
    .sum_last  (sum_last),
    .sum_h     (sum_h)
  );

  cost_select costs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cu_start        (cu_start),
    .cu_count        (cu_count),
    .cu_log2w        (cu_log2w),
    .cu_log2h        (cu_log2h),
    .cu_x            (cu_x),
    .cu_y            (cu_y),
    .cand_dir        (cand_dir),
    .cand_bcw        (cand_bcw),
    .cand_merge_bits (cand_merge_bits),
    .cand_amvp_bits  (cand_amvp_bits),
    .low_delay       (low_delay),
    .lambda          (lambda),
    .ciip_bits       (ciip_bits),
    .bcw_ld          (bcw_ld),
    .bcw_ra          (bcw_ra),
    .sum_valid       (sum_valid),
    .sum_cand        (sum_cand),
    .sum_last        (sum_last),
    .sum_h           (sum_h),
    .bits_ready      (bits_ready),
    .dec_valid       (unit_dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_done        (dec_done),
    .win_valid       (win_valid),
    .win_cand        (win_cand),
    .win_h           (win_h)
  );

  winner_emit emission (
    .clk         (clk),
    .rst         (rst),
    .cu_log2w    (cu_log2w),
    .cu_log2h    (cu_log2h),
    .cu_wi       (cu_wi),
    .cand_dir    (cand_dir),
    .win_valid   (win_valid),
    .win_cand    (win_cand),
    .win_h       (win_h),
    .em_load     (em_load),
    .ref_ready   (ref_ready),
    .em_pl_req   (em_pl_req),
    .em_pl_block (em_pl_block),
    .planar      (planar),
    .em_rd_en    (em_rd_en),
    .em_rd_cand  (em_rd_cand),
    .em_rd_block (em_rd_block),
    .em_rd_l0    (em_rd_l0),
    .em_rd_l1    (em_rd_l1),
    .final_valid (unit_final_valid),
    .final_ready (final_ready),
    .final_data  (final_data),
    .em_done     (em_done),
    .em_bottom   (em_bottom),
    .em_right    (em_right)
  );

  apb_regs registers (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset_p (core_in_reset_p),
    .clk             (clk),
    .rst             (rst),
    .apb_in_reset_c  (apb_in_reset_c),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .pprot           (pprot),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .err_header      (err_header),
    .err_desc        (err_desc),
    .err_block       (err_block),
    .dec_done        (dec_done),
    .low_delay       (low_delay),
    .lambda          (lambda),
    .ciip_bits       (ciip_bits),
    .bcw_ld          (bcw_ld),
    .bcw_ra          (bcw_ra)
  );

endmodule
