// Candidate store of the merge evaluator. A CU header and its descriptors wait
// in the next slot until the current CU has finished, while its original blocks
// go to the bank that the current CU does not use. A prediction block of the
// current CU is checked in the entry register, written to its own macro and, if
// it completes a position, issued with the other list's block and the original
// read at the same index. Operands leave two cycles after the issue. A macro
// that was not read gives zeros, so each list's select is a plain OR of its six
// macros, and the same path serves the emission reads.
module candidate_store #(
  parameter int SAMPLES_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [233:0] pred_data,
  input  logic         cand_valid,
  output logic         cand_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cand_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [159:0] orig_data,

  output logic         err_header,
  output logic         err_desc,
  output logic         err_block,

  output logic         cu_start,
  output logic [2:0]   cu_count,
  output logic [1:0]   cu_log2w,
  output logic [1:0]   cu_log2h,
  output logic [9:0]   cu_x,
  output logic [3:0]   cu_y,
  output logic [1:0]   cu_wi,
  output logic [4:0]   cu_avail,
  output logic [11:0]  cand_dir,
  output logic [17:0]  cand_bcw,
  output logic [47:0]  cand_merge_bits,
  output logic [59:0]  cand_amvp_bits,

  input  logic         ref_ready,
  input  logic         bits_ready,
  input  logic         dec_held,
  input  logic         em_done,

  output logic         pos_valid,
  output logic [2:0]   pos_cand,
  output logic         pos_bi,
  output logic         pos_last,
  output logic [223:0] pos_p0,
  output logic [223:0] pos_p1,
  output logic [159:0] pos_orig,
  output logic         pl_req,
  output logic [5:0]   pl_block,

  input  logic         em_rd_en,
  input  logic [2:0]   em_rd_cand,
  input  logic [5:0]   em_rd_block,
  output logic [223:0] em_rd_l0,
  output logic [223:0] em_rd_l1
);

  localparam int CANDIDATES = 6;
  localparam int POSITION_GAP = 16 / SAMPLES_PER_CYCLE;
  localparam logic [1:0] GAP_RELOAD = 2'(POSITION_GAP - 1);
  localparam int GROUP_P = 224 / POSITION_GAP;
  localparam int GROUP_ORIG = 160 / POSITION_GAP;

  // Resets
  //
  // The unit's flops and clock gates reset from a registered copy of rst, which carries the large
  // fanout, so that rst itself reaches only the ready ports. Those must fall as soon as rst rises,
  // and port_reset holds them low in the one cycle by which unit_reset trails rst. The two copies
  // are kept apart to keep the ports off the large tree.
  logic unit_reset;
  logic port_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_reset <= rst;
    port_reset <= rst;
  end

  // Next slot
  logic        next_valid;
  logic [2:0]  next_count;
  logic [2:0]  next_descriptors;
  logic [3:0]  next_lists;
  logic [1:0]  next_log2w;
  logic [1:0]  next_log2h;
  logic [9:0]  next_x;
  logic [3:0]  next_y;
  logic [1:0]  next_wi;
  logic [4:0]  next_avail;
  logic [11:0] next_dir;
  logic [17:0] next_bcw;
  logic [47:0] next_merge_bits;
  logic [59:0] next_amvp_bits;
  logic        next_bank;
  logic [6:0]  next_originals;
  logic [6:0]  next_blocks;
  logic [2:0]  next_blocks_log2;
  logic        next_expects;
  logic        next_complete;
  logic        bank_toggle;

  // Current slot
  logic        current_valid;
  logic        current_bank;
  logic [6:0]  current_originals;
  logic [6:0]  current_blocks;
  logic [5:0]  block_mask;
  logic [9:0]  remaining;
  logic [9:0]  remaining_next;
  logic        remaining_one;
  logic        remaining_two;
  logic        ref_seen;
  logic        bits_seen;
  logic        em_seen;
  logic        current_finish;
  logic        current_open;
  logic        advance;

  // West descriptor port
  logic        word_header;
  logic [2:0]  word_count;
  logic [1:0]  word_log2w;
  logic [1:0]  word_log2h;
  logic [4:0]  word_right;
  logic [4:0]  word_bottom;
  logic [1:0]  word_dir;
  logic [2:0]  word_bcw;
  logic        header_bad;
  logic        descriptor_bad;
  logic        cand_take;
  logic        header_write;
  logic        header_take;
  logic        descriptor_write;
  logic        descriptor_take;

  // North original port
  logic        current_wants_originals;
  logic        next_wants_originals;
  logic        orig_take;
  logic [6:0]  next_originals_after;
  logic        orig_write;
  logic        orig_write_bank;
  logic [5:0]  orig_write_block;
  logic [159:0] orig_write_data;
  logic        orig_clock;

  // Entry register and issue
  logic        pred_take;
  logic        entry_valid;
  logic [2:0]  entry_candidate;
  logic        entry_list;
  logic [5:0]  entry_block;
  logic [223:0] entry_data;
  logic        entry_clock;
  logic        entry_free;
  logic        entry_load;
  logic        entry_fits;
  logic [2:0]  load_candidate;
  logic        load_list;
  logic [5:0]  load_block;
  logic [1:0]  load_marks;
  logic        skid_valid;
  logic [2:0]  skid_candidate;
  logic        skid_list;
  logic [5:0]  skid_block;
  logic [223:0] skid_data;
  logic        skid_clock;
  logic        skid_load;
  logic [1:0]  entry_marks;
  logic [11:0] list_usable;
  logic [15:0] usable_tagged;
  logic [15:0] dir_tagged;
  logic        entry_bi;
  logic        entry_pass;
  logic        entry_completes;
  logic        entry_issue;
  logic        entry_drop;
  logic        position_issue;
  logic [1:0]  gap_count;
  logic        gap_busy;
  logic [63:0] scoreboard [CANDIDATES][2];

  // Macros
  logic [5:0]   macro_block;
  logic         emission_open;
  logic [223:0] prediction_data [CANDIDATES][2];
  logic [159:0] original_data [2];

  // Select stage
  logic         select_position;
  logic         select_emission;
  logic         select_bypass_l0;
  logic         select_bypass_l1;
  logic [2:0]   select_cand;
  logic         select_bi;
  logic         select_last;
  logic [223:0] bypass_data;
  logic         bypass_clock;
  logic [223:0] l0_selected;
  logic [223:0] l1_selected;
  logic         operand_clock;

  // Header and descriptor checks
  assign word_header = cand_data[31];
  assign word_count = cand_data[30:28];
  assign word_log2w = cand_data[27:26];
  assign word_log2h = cand_data[25:24];
  assign word_right = {1'b0, cand_data[17:14]} + (5'd1 << word_log2w);
  assign word_bottom = {1'b0, cand_data[13:10]} + (5'd1 << word_log2h);
  assign word_dir = cand_data[30:29];
  assign word_bcw = cand_data[28:26];

  assign next_expects = next_valid && next_descriptors != next_count;
  assign next_complete = next_valid && !next_expects;
  assign cand_ready = !rst && !port_reset && (!next_valid || next_expects);
  assign cand_take = cand_valid && cand_ready;

  assign header_bad = word_count == 3'd7
                      || (word_count != 3'd0
                          && ((word_log2w == 2'd0 && word_log2h == 2'd0)
                              || cand_data[9:8] == 2'd0
                              || word_right > 5'd16
                              || word_bottom > 5'd16))
                      || next_expects;
  assign descriptor_bad = !next_expects
                          || word_dir == 2'd0
                          || (word_dir == 2'd3 && word_bcw > 3'd4);
  assign header_take = cand_take && word_header && !header_bad;
  assign descriptor_take = cand_take && !word_header && !descriptor_bad;

  // The slot fields are written whenever the slot can take the word, and only the counts and
  // flags wait for the checks. A dropped header finds the slot empty, and a dropped descriptor's
  // fields are overwritten by the next one, so the port's input delay reaches only a few flops.
  assign header_write = cand_take && word_header && !next_expects;
  assign descriptor_write = cand_take && !word_header && next_expects;

  // Next slot
  assign next_blocks_log2 = 3'(next_log2w) + 3'(next_log2h);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      next_valid <= 1'b0;
      bank_toggle <= 1'b0;
    end else if (header_take) begin
      next_valid <= 1'b1;
      if (word_count != 3'd0) begin
        bank_toggle <= !bank_toggle;
      end
    end else if (advance) begin
      next_valid <= 1'b0;
    end
  end

  // The slot fields are read only while next_valid is set, so they take no reset, which keeps
  // the reset tree to the ready ports short. A header clears the descriptor fields, so that the
  // candidates beyond the count are defined.
  always_ff @(posedge clk) begin
    next_originals <= next_originals_after;

    if (header_write) begin
      next_count <= word_count;
      next_descriptors <= 3'd0;
      next_lists <= 4'd0;
      next_log2w <= word_log2w;
      next_log2h <= word_log2h;
      next_x <= cand_data[23:14];
      next_y <= cand_data[13:10];
      next_wi <= cand_data[9:8];
      next_avail <= cand_data[7:3];
      next_bank <= bank_toggle;
      next_originals <= 7'd0;
      next_blocks <= 7'd1 << (3'(word_log2w) + 3'(word_log2h));
      next_dir <= '0;
      next_bcw <= '0;
      next_merge_bits <= '0;
      next_amvp_bits <= '0;
    end

    if (descriptor_write) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (next_descriptors == 3'(k)) begin
          next_dir[2*k +: 2] <= word_dir;
          next_bcw[3*k +: 3] <= word_bcw;
          next_merge_bits[8*k +: 8] <= cand_data[25:18];
          next_amvp_bits[10*k +: 10] <= cand_data[17:8];
        end
      end
    end

    if (descriptor_take) begin
      next_descriptors <= next_descriptors + 3'd1;
      next_lists <= next_lists + (word_dir == 2'd3 ? 4'd2 : 4'd1);
    end
  end

  // Original routing, oldest CU first
  assign current_wants_originals = current_valid
                                   && cu_count != 3'd0
                                   && current_originals != current_blocks;
  assign next_wants_originals = next_valid
                                && next_count != 3'd0
                                && next_originals != next_blocks;
  assign orig_ready = !rst && !port_reset && (current_wants_originals || next_wants_originals);
  assign orig_take = orig_valid && orig_ready;
  assign next_originals_after = next_originals + 7'(orig_take && !current_wants_originals);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      orig_write <= 1'b0;
      orig_write_bank <= 1'b0;
      orig_write_block <= 6'd0;
    end else begin
      orig_write <= orig_take;
      if (orig_take) begin
        orig_write_bank <= current_wants_originals ? current_bank : next_bank;
        orig_write_block <= current_wants_originals ? current_originals[5:0] : next_originals[5:0];
      end
    end
  end

  clock_gate orig_gate (
    .clk     (clk),
    .en      (orig_take),
    .rst     (unit_reset),
    .scan_en (scan_en),
    .gclk    (orig_clock)
  );

  always_ff @(posedge orig_clock) begin
    orig_write_data <= orig_data;
  end

  // Current slot
  assign current_finish = current_valid
                          && (cu_count == 3'd0
                              ? (ref_seen || (ref_ready && !cu_start))
                              : (em_seen || em_done));
  assign advance = next_complete && (!current_valid || current_finish);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      current_valid <= 1'b0;
      cu_start <= 1'b0;
      cu_count <= 3'd0;
      cu_log2w <= 2'd0;
      cu_log2h <= 2'd0;
      cu_x <= 10'd0;
      cu_y <= 4'd0;
      cu_wi <= 2'd0;
      cu_avail <= 5'd0;
      cand_dir <= 12'd0;
      cand_bcw <= 18'd0;
      cand_merge_bits <= 48'd0;
      cand_amvp_bits <= 60'd0;
      current_bank <= 1'b0;
      current_originals <= 7'd0;
      current_blocks <= 7'd0;
      block_mask <= 6'd0;
      remaining <= 10'd0;
      remaining_one <= 1'b0;
      remaining_two <= 1'b0;
      ref_seen <= 1'b0;
      bits_seen <= 1'b0;
      em_seen <= 1'b0;
    end else begin
      cu_start <= advance;
      remaining <= remaining_next;
      remaining_one <= remaining_next == 10'd1;
      remaining_two <= remaining_next == 10'd2;

      if (advance) begin
        current_valid <= 1'b1;
        cu_count <= next_count;
        cu_log2w <= next_log2w;
        cu_log2h <= next_log2h;
        cu_x <= next_x;
        cu_y <= next_y;
        cu_wi <= next_wi;
        cu_avail <= next_avail;
        cand_dir <= next_dir;
        cand_bcw <= next_bcw;
        cand_merge_bits <= next_merge_bits;
        cand_amvp_bits <= next_amvp_bits;
        current_bank <= next_bank;
        current_originals <= next_originals_after;
        current_blocks <= next_blocks;
        block_mask <= 6'(next_blocks - 7'd1);
        ref_seen <= 1'b0;
        bits_seen <= 1'b0;
        em_seen <= 1'b0;
      end else begin
        if (current_finish) begin
          current_valid <= 1'b0;
        end
        if (orig_take && current_wants_originals) begin
          current_originals <= current_originals + 7'd1;
        end
        if (current_valid && !cu_start && ref_ready) begin
          ref_seen <= 1'b1;
        end
        if (current_valid && !cu_start && bits_ready) begin
          bits_seen <= 1'b1;
        end
        if (em_done) begin
          em_seen <= 1'b1;
        end
      end
    end
  end

  assign remaining_next = advance ? 10'(next_lists) << next_blocks_log2
                                  : remaining - 10'(entry_issue);

  // Entry register checks
  //
  // The scoreboard is looked up as a block is loaded, so that the issue, and with it the write
  // enables that cross the die to the macros, rests on registered terms. The lookup takes in the
  // mark that the issuing block sets in the same cycle. While a block waits only advance can
  // change its marks, since it alone could issue.
  always_comb begin
    load_marks = 2'b00;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (load_candidate == 3'(k)) begin
        for (int l = 0; l < 2; l++) begin
          load_marks[l] = scoreboard[k][l][load_block];
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (entry_issue && entry_candidate == load_candidate && entry_list == 1'(l)
          && entry_block == load_block) begin
        load_marks[l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset || advance) begin
      entry_marks <= 2'b00;
    end else if (entry_load) begin
      entry_marks <= load_marks;
    end
  end

  assign entry_pass = entry_fits && !entry_marks[entry_list];
  assign entry_completes = !entry_bi || entry_marks[!entry_list];
  assign gap_busy = gap_count != 2'd0;
  assign entry_issue = entry_valid && entry_pass && !(entry_completes && gap_busy);
  assign entry_drop = entry_valid && !entry_pass;
  assign position_issue = entry_issue && entry_completes;

  // Prediction port
  //
  // A block that arrives while the entry register waits for the datapath goes to the skid
  // register, so that pred_ready rests on registered terms alone. The CU's last block never goes
  // there, so that the skid adds no cycle between its transfer and the decision record: ready
  // drops while the entry may hold the last block, and while the next one would be the last and
  // the entry may wait. A CU becomes current once the previous one's last final block is sent,
  // while that CU's decision record may still be held: the last block of a CU is then not taken
  // until the held record has gone, so that the record register is free when it is needed.
  assign current_open = current_valid
                        && cu_count != 3'd0
                        && !current_wants_originals
                        && ref_seen
                        && bits_seen
                        && remaining != 10'd0;

  assign pred_ready = !rst
                      && !port_reset
                      && current_open
                      && !skid_valid
                      && !(entry_valid && (remaining_one || (remaining_two && gap_busy)))
                      && !(dec_held && (remaining_one || remaining_two));
  assign pred_take = pred_valid && pred_ready;

  assign entry_free = !entry_valid || entry_issue || entry_drop;
  assign entry_load = entry_free && (skid_valid || pred_take);
  assign skid_load = pred_take && !entry_free;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      entry_valid <= 1'b0;
      entry_candidate <= 3'd0;
      entry_list <= 1'b0;
      entry_block <= 6'd0;
      skid_valid <= 1'b0;
    end else begin
      if (entry_load) begin
        entry_valid <= 1'b1;
        entry_candidate <= load_candidate;
        entry_list <= load_list;
        entry_block <= load_block;
      end else if (entry_free) begin
        entry_valid <= 1'b0;
      end
      skid_valid <= skid_load || (skid_valid && !entry_free);
    end
  end

  // Read only while entry_valid is set. The current CU's fields do not change while a block
  // waits, so its checks against them are made as it is loaded. They are reduced to one bit per
  // candidate and list first, so that the port's tag only selects among registered terms.
  assign load_candidate = skid_valid ? skid_candidate : pred_data[233:231];
  assign load_list = skid_valid ? skid_list : pred_data[230];
  assign load_block = skid_valid ? skid_block : pred_data[229:224];

  for (genvar k = 0; k < CANDIDATES; k++) begin : usable
    assign list_usable[2*k] = 3'(k) < cu_count && cand_dir[2*k];
    assign list_usable[2*k + 1] = 3'(k) < cu_count && cand_dir[2*k + 1];
  end

  // The tag's candidate field reaches 7: tags 6 and 7 select zeros and fail the check.
  assign usable_tagged = {4'd0, list_usable};
  assign dir_tagged = {4'd0, cand_dir};

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_bi <= &dir_tagged[2*load_candidate +: 2];
      entry_fits <= usable_tagged[2*load_candidate + 32'(load_list)]
                    && (load_block & ~block_mask) == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_candidate <= pred_data[233:231];
      skid_list <= pred_data[230];
      skid_block <= pred_data[229:224];
    end
  end

  clock_gate entry_gate (
    .clk     (clk),
    .en      (entry_load),
    .rst     (unit_reset),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  clock_gate skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .rst     (unit_reset),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_data <= skid_valid ? skid_data : pred_data[223:0];
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= pred_data[223:0];
  end

  // Scoreboard and position spacing
  always_ff @(posedge clk) begin
    if (unit_reset || advance) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        scoreboard[k][0] <= 64'd0;
        scoreboard[k][1] <= 64'd0;
      end
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        for (int l = 0; l < 2; l++) begin
          if (entry_issue && entry_candidate == 3'(k) && entry_list == 1'(l)) begin
            scoreboard[k][l][entry_block] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      gap_count <= 2'd0;
    end else if (position_issue) begin
      gap_count <= GAP_RELOAD;
    end else if (gap_busy) begin
      gap_count <= gap_count - 2'd1;
    end
  end

  // Dropped words
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      err_header <= 1'b0;
      err_desc <= 1'b0;
      err_block <= 1'b0;
    end else begin
      err_header <= cand_take && word_header && header_bad;
      err_desc <= cand_take && !word_header && descriptor_bad;
      err_block <= entry_drop;
    end
  end

  // Planar request in cycle L
  //
  // pl_block leaves from its own copy of the block index, apart from the one that addresses the
  // macros and the scoreboard.
  logic [5:0] planar_block;

  (* keep *)
  always_ff @(posedge clk) begin
    if (entry_load) begin
      planar_block <= load_block;
    end
  end

  assign pl_req = position_issue;
  assign pl_block = planar_block;

  // Prediction macros, L0 and L1 of each candidate
  //
  // The macro of each enable is decoded from the entry register in the issue cycle, in parallel
  // with the issue terms, so that the port's tag reaches only the entry register.
  //
  // em_rd_en comes late from the emission issue logic, so it is kept off the macro pins. Once
  // every position of the CU has issued and until em_done, both macros of em_rd_cand are read at
  // em_rd_block in every cycle. The read in the cycle of em_rd_en is then exactly the one asked
  // for, and the extra reads change nothing, since the operands load only after em_rd_en.
  assign emission_open = current_valid && cu_count != 3'd0 && remaining == 10'd0 && !em_seen;
  assign macro_block = entry_valid ? entry_block : em_rd_block;

  for (genvar k = 0; k < CANDIDATES; k++) begin : candidate
    for (genvar l = 0; l < 2; l++) begin : list
      logic write_enable;
      logic read_enable;

      assign write_enable = entry_issue && entry_candidate == 3'(k) && entry_list == 1'(l);
      assign read_enable = (position_issue && entry_bi && entry_candidate == 3'(k)
                            && entry_list != 1'(l))
                           || (emission_open && em_rd_cand == 3'(k));

      sram_64x256 #(.WIDTH(224)) prediction_store (
        .clk     (clk),
        .rst     (unit_reset),
        .scan_en (scan_en),
        .wr_en   (write_enable),
        .wr_addr (macro_block),
        .wr_data (entry_data),
        .rd_en   (read_enable),
        .rd_addr (macro_block),
        .rd_data (prediction_data[k][l])
      );
    end
  end

  // Emission reads
  always_comb begin
    if (!unit_reset) begin
      assert (!em_rd_en || (emission_open && !entry_valid));
    end
  end

  // Original banks
  for (genvar b = 0; b < 2; b++) begin : bank
    sram_64x256 #(.WIDTH(160)) original_store (
      .clk     (clk),
      .rst     (unit_reset),
      .scan_en (scan_en),
      .wr_en   (orig_write && orig_write_bank == 1'(b)),
      .wr_addr (orig_write_block),
      .wr_data (orig_write_data),
      .rd_en   (position_issue && current_bank == 1'(b)),
      .rd_addr (entry_block),
      .rd_data (original_data[b])
    );
  end

  // Select stage, cycle L + 1
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      select_position <= 1'b0;
      select_emission <= 1'b0;
      select_bypass_l0 <= 1'b0;
      select_bypass_l1 <= 1'b0;
      select_cand <= 3'd0;
      select_bi <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_position <= position_issue;
      select_emission <= em_rd_en;
      if (position_issue) begin
        select_bypass_l0 <= !entry_bi || !entry_list;
        select_bypass_l1 <= !entry_bi || entry_list;
        select_cand <= entry_candidate;
        select_bi <= entry_bi;
        select_last <= remaining == 10'd1;
      end else if (em_rd_en) begin
        select_bypass_l0 <= 1'b0;
        select_bypass_l1 <= 1'b0;
      end
    end
  end

  clock_gate bypass_gate (
    .clk     (clk),
    .en      (position_issue),
    .rst     (unit_reset),
    .scan_en (scan_en),
    .gclk    (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= entry_data;
  end

  always_comb begin
    l0_selected = 224'd0;
    l1_selected = 224'd0;
    for (int k = 0; k < CANDIDATES; k++) begin
      l0_selected = l0_selected | prediction_data[k][0];
      l1_selected = l1_selected | prediction_data[k][1];
    end
  end

  // Operand registers, valid in cycle L + 2
  //
  // After pos_valid the operands shift down by one row group per cycle, so that the datapath
  // finds row group g in the first group's bits g cycles later. The next position or emission
  // read loads them only after the last shift.
  logic [1:0] shifts_left;
  logic       operand_shift;

  assign operand_shift = shifts_left != 2'd0;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      shifts_left <= 2'd0;
    end else if (select_position) begin
      shifts_left <= GAP_RELOAD;
    end else if (operand_shift) begin
      shifts_left <= shifts_left - 2'd1;
    end
  end

  clock_gate operand_gate (
    .clk     (clk),
    .en      (select_position || select_emission || operand_shift),
    .rst     (unit_reset),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  // The registers hold the complement, so that the flops' inverted outputs drive the datapath
  // with no inverter in its first stage.
  logic [223:0] operand_p0_n;
  logic [223:0] operand_p1_n;
  logic [159:0] operand_orig_n;

  always_ff @(posedge operand_clock) begin
    if (select_position || select_emission) begin
      operand_p0_n <= ~(select_bypass_l0 ? bypass_data : l0_selected);
      operand_p1_n <= ~(select_bypass_l1 ? bypass_data : l1_selected);
      operand_orig_n <= ~(original_data[0] | original_data[1]);
    end else begin
      operand_p0_n <= ~(pos_p0 >> GROUP_P);
      operand_p1_n <= ~(pos_p1 >> GROUP_P);
      operand_orig_n <= ~(pos_orig >> GROUP_ORIG);
    end
  end

  assign pos_p0 = ~operand_p0_n;
  assign pos_p1 = ~operand_p1_n;
  assign pos_orig = ~operand_orig_n;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pos_valid <= 1'b0;
      pos_cand <= 3'd0;
      pos_bi <= 1'b0;
      pos_last <= 1'b0;
    end else begin
      pos_valid <= select_position;
      if (select_position) begin
        pos_cand <= select_cand;
        pos_bi <= select_bi;
        pos_last <= select_last;
      end
    end
  end

  // Emission copy of the first row group, so that the datapath's operand bits carry only the
  // datapath's load
  if (POSITION_GAP > 1) begin : emission_copy
    logic               emission_clock;
    logic [GROUP_P-1:0] l0;
    logic [GROUP_P-1:0] l1;

    clock_gate emission_gate (
      .clk     (clk),
      .en      (select_emission),
      .rst     (unit_reset),
      .scan_en (scan_en),
      .gclk    (emission_clock)
    );

    always_ff @(posedge emission_clock) begin
      l0 <= l0_selected[GROUP_P-1:0];
      l1 <= l1_selected[GROUP_P-1:0];
    end

    assign em_rd_l0 = {pos_p0[223:GROUP_P], l0};
    assign em_rd_l1 = {pos_p1[223:GROUP_P], l1};
  end else begin : emission_direct
    assign em_rd_l0 = pos_p0;
    assign em_rd_l1 = pos_p1;
  end

endmodule
