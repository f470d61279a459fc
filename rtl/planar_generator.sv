// Reference stores and planar prediction of BOUZOUKI-CIIP.
// Reconstructed sample groups are merged into the top row, the left column,
// the line buffer and the corner map, one group at a time. For each CU the
// evaluation set and later the emission set are gathered from these stores
// four samples per cycle and per edge, with the emitted edges of the preceding
// CU standing in where the evaluation set asks for it, then substituted,
// filtered and handed to the engine as differences.
module planar_generator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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
  output logic         ref_ready,

  input  logic         recon_valid,
  output logic         recon_ready,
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
  output logic [159:0] planar
);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    LOAD,
    MERGE
  } state_t;

  state_t     state;
  logic [3:0] step;

  // CU sequence
  logic [7:0] started_count;
  logic [7:0] merged_count;
  logic [7:0] outstanding;

  logic [9:0] current_x;
  logic [3:0] current_y;
  logic [1:0] current_log2w;
  logic [1:0] current_log2h;
  logic [4:0] current_avail;
  logic       current_evaluated;
  logic [9:0] previous_x;
  logic [3:0] previous_y;
  logic [1:0] previous_log2w;
  logic [1:0] previous_log2h;
  logic       previous_evaluated;

  logic       start_busy;
  logic       start_done;
  logic       eval_wanted;
  logic       emission_wanted;
  logic       load_emission;

  // map row 0 copy of the latest CTU
  logic       copy_owed;
  logic       copy_pending;
  logic [7:0] copy_cu;
  logic [5:0] copy_ctu;

  // held reconstruction group
  logic        group_held;
  logic [79:0] group_data;
  logic [11:0] group_x;
  logic [5:0]  group_y;
  logic        group_column;
  logic        group_half;
  logic        group_last;
  logic        group_merged;

  logic [39:0] top_row [16];
  logic [39:0] left_column [16];

  logic         line_rd_en;
  logic [7:0]   line_rd_addr;
  logic [191:0] line_rd_data;
  logic         line_wr_en;
  logic [7:0]   line_wr_addr;
  logic [191:0] line_wr_data;
  logic         map_rd_en;
  logic [6:0]   map_rd_addr;
  logic [63:0]  map_rd_data;
  logic         map_wr_en;
  logic [6:0]   map_wr_addr;
  logic [63:0]  map_wr_data;

  // Arbitration, copy first, then loads, then merges. The arbitration cycle is
  // step 0 of the activity it starts.
  logic       idle;
  logic       copy_go;
  logic       eval_go;
  logic       emission_go;
  logic       load_go;
  logic       merge_go;
  logic       copying;
  logic       loading;
  logic       merging;
  logic [3:0] active_step;
  logic       copy_done;
  logic       load_done;
  logic       merge_done;

  // A group belongs to CU number merged_count. It waits while that CU has not
  // started, and while it is the first CU of a CTU whose map row 0 copy is not
  // yet queued, so that the copy still finds the row above in the line buffer.
  assign idle = state == IDLE;
  assign copy_go = copy_pending && merged_count == copy_cu;
  assign eval_go = eval_wanted && outstanding <= (previous_evaluated ? 8'd2 : 8'd1);
  assign emission_go = (emission_wanted || em_load) && outstanding <= 8'd1;
  assign load_go = eval_go || emission_go;
  assign merge_go = group_held && outstanding != 8'd0 && !(copy_owed && outstanding == 8'd1);
  assign copying = state == COPY || (idle && copy_go);
  assign loading = state == LOAD || (idle && !copy_go && load_go);
  assign merging = state == MERGE || (idle && !copy_go && !load_go && merge_go);
  assign active_step = idle ? 4'd0 : step;

  state_t     state_next;
  logic [3:0] step_next;

  always_comb begin
    state_next = state;
    step_next = step;
    if (copy_done || load_done || merge_done) begin
      state_next = IDLE;
      step_next = 4'd0;
    end else if (idle) begin
      if (copying) begin
        state_next = COPY;
        step_next = 4'd1;
      end else if (loading) begin
        state_next = LOAD;
        step_next = 4'd1;
      end else if (merging) begin
        state_next = MERGE;
        step_next = 4'd1;
      end
    end else begin
      step_next = step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 4'd0;
      load_emission <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      if (idle && loading) begin
        load_emission <= !eval_go;
      end
    end
  end

  // CU start and reference requests
  assign start_done = start_busy && !copy_owed && !eval_wanted && !outstanding[7];
  assign group_merged = merge_done && group_last;

  logic [7:0] merged_count_next;
  logic [7:0] outstanding_next;

  assign merged_count_next = merged_count + 8'(group_merged);

  always_comb begin
    outstanding_next = outstanding;
    if (cu_start && !group_merged) begin
      outstanding_next = outstanding + 8'd1;
    end else if (group_merged && !cu_start) begin
      outstanding_next = outstanding - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started_count <= 8'd0;
      merged_count <= 8'd0;
      outstanding <= 8'd0;
    end else begin
      if (cu_start) begin
        started_count <= started_count + 8'd1;
      end
      merged_count <= merged_count_next;
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_x <= 10'd0;
      current_y <= 4'd0;
      current_log2w <= 2'd0;
      current_log2h <= 2'd0;
      current_avail <= 5'd0;
      current_evaluated <= 1'b0;
      previous_x <= 10'd0;
      previous_y <= 4'd0;
      previous_log2w <= 2'd0;
      previous_log2h <= 2'd0;
      previous_evaluated <= 1'b0;
      start_busy <= 1'b0;
      eval_wanted <= 1'b0;
    end else if (cu_start) begin
      current_x <= cu_x;
      current_y <= cu_y;
      current_log2w <= cu_log2w;
      current_log2h <= cu_log2h;
      current_avail <= cu_avail;
      current_evaluated <= cu_count != 3'd0;
      previous_x <= current_x;
      previous_y <= current_y;
      previous_log2w <= current_log2w;
      previous_log2h <= current_log2h;
      previous_evaluated <= current_evaluated;
      start_busy <= 1'b1;
      eval_wanted <= cu_count != 3'd0;
    end else begin
      if (start_done) begin
        start_busy <= 1'b0;
      end
      if (load_done && !load_emission) begin
        eval_wanted <= 1'b0;
      end
    end
  end

  // CU fields of the next cycle
  logic [9:0] current_x_next;
  logic [3:0] current_y_next;
  logic [1:0] current_log2w_next;
  logic       previous_evaluated_next;
  logic       eval_wanted_next;
  logic       emission_wanted_next;

  assign current_x_next = cu_start ? cu_x : current_x;
  assign current_y_next = cu_start ? cu_y : current_y;
  assign current_log2w_next = cu_start ? cu_log2w : current_log2w;
  assign previous_evaluated_next = cu_start ? current_evaluated : previous_evaluated;
  assign eval_wanted_next = cu_start ? cu_count != 3'd0 : eval_wanted && !(load_done && !load_emission);

  always_comb begin
    emission_wanted_next = emission_wanted;
    if (loading && idle && !eval_go) begin
      emission_wanted_next = 1'b0;
    end else if (em_load) begin
      emission_wanted_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emission_wanted <= 1'b0;
    end else begin
      emission_wanted <= emission_wanted_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_ready <= 1'b0;
    end else if (cu_start || em_load) begin
      ref_ready <= 1'b0;
    end else if (start_done || (load_done && load_emission)) begin
      ref_ready <= 1'b1;
    end
  end

  // One copy is queued at a time. It runs once every earlier CU has been
  // merged and before any group of its own CU, whatever order the
  // reconstruction arrives in.
  logic       copy_owed_next;
  logic       copy_pending_next;
  logic [7:0] copy_cu_next;
  logic [5:0] copy_ctu_next;

  always_comb begin
    copy_owed_next = copy_owed;
    copy_pending_next = copy_pending;
    copy_cu_next = copy_cu;
    copy_ctu_next = copy_ctu;
    if (cu_start) begin
      copy_owed_next = cu_x[3:0] == 4'd0 && cu_y == 4'd0;
    end else if (copy_owed && !copy_pending) begin
      copy_owed_next = 1'b0;
      copy_pending_next = 1'b1;
      copy_cu_next = started_count - 8'd1;
      copy_ctu_next = current_x[9:4];
    end else if (copy_done) begin
      copy_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_owed <= 1'b0;
      copy_pending <= 1'b0;
      copy_cu <= 8'd0;
      copy_ctu <= 6'd0;
    end else begin
      copy_owed <= copy_owed_next;
      copy_pending <= copy_pending_next;
      copy_cu <= copy_cu_next;
      copy_ctu <= copy_ctu_next;
    end
  end

  // reconstruction input
  //
  // The north port is registered as it stands, without an enable, because recon_valid arrives
  // late in the cycle and an enable on it would fan out across the 80 data bits. The group is
  // loaded from these registers one cycle after the transfer.
  logic        port_take;
  logic [79:0] port_data;
  logic [11:0] port_x;
  logic [5:0]  port_y;
  logic        port_column;
  logic        port_half;
  logic        port_last;

  always_ff @(posedge clk) begin
    port_data <= recon_data;
    port_x <= recon_x;
    port_y <= recon_y;
    port_column <= recon_column;
    port_half <= recon_half;
    port_last <= recon_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_ready <= 1'b0;
      port_take <= 1'b0;
      group_held <= 1'b0;
      group_data <= 80'd0;
      group_x <= 12'd0;
      group_y <= 6'd0;
      group_column <= 1'b0;
      group_half <= 1'b0;
      group_last <= 1'b0;
    end else begin
      port_take <= recon_valid && recon_ready;
      if (recon_valid && recon_ready) begin
        recon_ready <= 1'b0;
      end else if (merge_done) begin
        recon_ready <= 1'b1;
      end else begin
        recon_ready <= !group_held && !port_take;
      end

      if (port_take) begin
        group_held <= 1'b1;
        group_data <= port_half ? {2{port_data[39:0]}} : port_data;
        group_x <= port_x;
        group_y <= port_y;
        group_column <= port_column;
        group_half <= port_half;
        group_last <= port_last;
      end else if (merge_done) begin
        group_held <= 1'b0;
      end
    end
  end

  // held group of the next cycle
  logic        group_held_next;
  logic [11:0] group_x_next;
  logic [5:0]  group_y_next;
  logic        group_column_next;

  assign group_held_next = port_take || (group_held && !merge_done);
  assign group_x_next = port_take ? port_x : group_x;
  assign group_y_next = port_take ? port_y : group_y;
  assign group_column_next = port_take ? port_column : group_column;

  // merge of the held group
  logic         group_to_line;
  logic         group_map_first;
  logic         group_map_second;
  logic         merge_second;
  logic         top_row_write;
  logic         left_column_write;
  logic [39:0]  map_merged;
  logic [159:0] line_merged;

  assign group_to_line = !group_column && group_y == 6'd63;
  assign group_map_first = group_column ? group_x[1:0] == 2'd3 && group_y[5:2] != 4'd15 : group_y[1:0] == 2'd3 && !group_to_line;
  assign group_map_second = group_column && !group_half && group_x[1:0] == 2'd3 && group_y[5:2] != 4'd14;
  assign merge_second = active_step >= 4'd2;
  assign top_row_write = merging && active_step == 4'd0 && !group_column && !group_to_line;
  assign left_column_write = merging && active_step == 4'd0 && group_column;
  assign merge_done = merging && ((active_step == 4'd0 && !group_to_line && !group_map_first) || (active_step == 4'd1 && !group_map_second) || active_step == 4'd3);

  for (genvar s = 0; s < 4; s++) begin : map_slot
    logic       replace;
    logic       upper;
    logic [2:0] sample;
    assign upper = group_column ? merge_second : s % 2 == 1;
    assign sample = upper ? 3'd7 : 3'd3;
    assign replace = group_column ? group_x[3:2] == 2'(s) : group_x[3] == (s / 2 == 1) && (!group_half || group_x[2] == (s % 2 == 1));
    assign map_merged[10 * s +: 10] = replace ? group_data[10 * sample +: 10] : map_rd_data[10 * s +: 10];
  end

  for (genvar q = 0; q < 4; q++) begin : line_quarter
    logic replace;
    assign replace = group_half ? group_x[3:2] == 2'(q) : group_x[3] == (q / 2 == 1);
    assign line_merged[40 * q +: 40] = replace ? group_data[40 * (q % 2) +: 40] : line_rd_data[40 * q +: 40];
  end

  // Top row and left column
  // Each clock gate covers four entries, and entry e takes sample e mod 8 of the
  // group because a half group is held in both halves. The entries have no reset
  // of their own. The gates open during reset and the entries load the group
  // register, which clears in the first reset cycle, and a core reset lasts far
  // longer than two cycles.
  for (genvar q = 0; q < 16; q++) begin : store
    logic        select_row;
    logic        select_column;
    logic        row_clock;
    logic        column_clock;
    logic [39:0] row_entries;
    logic [39:0] column_entries;

    assign select_row = group_x[5:3] == 3'(q / 2) && (!group_half || group_x[2] == (q % 2 == 1));
    assign select_column = group_y[5:3] == 3'(q / 2) && (!group_half || group_y[2] == (q % 2 == 1));

    clock_gate row_gate (
      .clk     (clk),
      .en      (top_row_write && select_row),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    clock_gate column_gate (
      .clk     (clk),
      .en      (left_column_write && select_column),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge row_clock) begin
      row_entries <= group_data[40 * (q % 2) +: 40];
    end

    always_ff @(posedge column_clock) begin
      column_entries <= group_data[40 * (q % 2) +: 40];
    end

    assign top_row[q] = row_entries;
    assign left_column[q] = column_entries;
  end

  // map row 0 copy, samples 3, 7, 11 and 15 of four line buffer words
  assign copy_done = copying && active_step == 4'd4;

  // Reference load
  // Steps 1 and 2 fetch the chunks at the far ends, N/4 - 1 and N/4 for an edge
  // of N samples. Steps 3 to 10 then fetch chunks 0 to N/4 - 1 over and over, and
  // the edge ends with group g mod N/4 at position g, which lets the engine select
  // a column with the block index bits alone. The line buffer is read one step
  // ahead, at the address of the next chunk.
  logic        line_source;
  logic [10:0] top_at;
  logic [4:0]  left_at;
  logic [10:0] top_next;
  logic [4:0]  left_next;
  logic [2:0]  top_group;
  logic [2:0]  left_group;
  logic [2:0]  top_group_next;
  logic [2:0]  left_group_next;
  logic        override;
  logic [4:0]  previous_below;
  logic [10:0] previous_beside;
  logic        top_match;
  logic        left_match;
  logic [11:0] corner_top_offset;
  logic [5:0]  corner_left_offset;
  logic        top_inside;
  logic        left_inside;
  logic        corner_top_inside;
  logic        corner_left_inside;
  logic [1:0]  corner_column;
  logic [39:0] top_stored;
  logic [39:0] left_stored;
  logic [39:0] top_chunk;
  logic [39:0] left_chunk;
  logic [9:0]  corner_sample;

  assign line_source = current_y == 4'd0;
  assign load_done = loading && active_step == 4'd11;

  always_comb begin
    top_group_next = active_step < 4'd3 ? 3'd0 : (top_group + 3'd1) & 3'((4'd1 << current_log2w) - 4'd1);
    left_group_next = active_step < 4'd3 ? 3'd0 : (left_group + 3'd1) & 3'((4'd1 << current_log2h) - 4'd1);
    case (active_step)
      4'd0: begin
        top_next = 11'(current_x) + (11'd1 << current_log2w) - 11'd1;
        left_next = 5'(current_y) + (5'd1 << current_log2h) - 5'd1;
      end
      4'd1: begin
        top_next = 11'(current_x) + (11'd1 << current_log2w);
        left_next = 5'(current_y) + (5'd1 << current_log2h);
      end
      default: begin
        top_next = 11'(current_x) + 11'(top_group_next);
        left_next = 5'(current_y) + 5'(left_group_next);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    top_at <= top_next;
    left_at <= left_next;
    top_group <= top_group_next;
    left_group <= left_group_next;
  end

  // The preceding CU covers a sample of the set when its bottom row is row
  // y0 - 1 (its row 63 for a CU at x = 0, y = 0) or its right column is
  // column x0 - 1, counted in groups of four. Which chunks it covers is decided
  // for the next chunk and registered with its position.
  logic        top_take;
  logic        left_take;
  logic [11:0] top_next_offset;
  logic [5:0]  left_next_offset;

  assign override = loading && !load_emission && previous_evaluated;
  assign previous_below = 5'(previous_y) + (5'd1 << previous_log2h);
  assign previous_beside = 11'(previous_x) + (11'd1 << previous_log2w);
  assign top_match = current_y != 4'd0 ? previous_below == 5'(current_y) : current_x == 10'd0 && previous_below == 5'd16;
  assign left_match = previous_beside == 11'(current_x);

  // Next chunk relative to the preceding CU
  logic [11:0] top_from_previous;
  logic [5:0]  left_from_previous;

  assign top_from_previous = 12'(current_x) - 12'(previous_x);
  assign left_from_previous = 6'(current_y) - 6'(previous_y);

  always_comb begin
    case (active_step)
      4'd0: begin
        top_next_offset = top_from_previous + (12'd1 << current_log2w) - 12'd1;
        left_next_offset = left_from_previous + (6'd1 << current_log2h) - 6'd1;
      end
      4'd1: begin
        top_next_offset = top_from_previous + (12'd1 << current_log2w);
        left_next_offset = left_from_previous + (6'd1 << current_log2h);
      end
      default: begin
        top_next_offset = top_from_previous + 12'(top_group_next);
        left_next_offset = left_from_previous + 6'(left_group_next);
      end
    endcase
  end

  assign top_inside = !top_next_offset[11] && top_next_offset[10:0] < (11'd1 << previous_log2w);
  assign left_inside = !left_next_offset[5] && left_next_offset[4:0] < (5'd1 << previous_log2h);
  assign corner_top_offset = 12'(current_x) - 12'd1 - 12'(previous_x);
  assign corner_left_offset = 6'(current_y) - 6'd1 - 6'(previous_y);
  assign corner_top_inside = !corner_top_offset[11] && corner_top_offset[10:0] < (11'd1 << previous_log2w);
  assign corner_left_inside = !corner_left_offset[5] && corner_left_offset[4:0] < (5'd1 << previous_log2h);
  assign corner_column = current_x[1:0] - 2'd1;

  // Registered selects of the next chunk
  // They are one-hot flops to keep the wide read muxes short. The next step loads
  // the evaluation set if this is the arbitration cycle of an evaluation load, or
  // if the load under way is one.
  logic        evaluation_next;
  logic [15:0] top_select;
  logic [15:0] left_select;
  logic [3:0]  line_select;
  logic [7:0]  top_take_select;
  logic [7:0]  left_take_select;

  assign evaluation_next = idle ? eval_go : !load_emission;

  always_ff @(posedge clk) begin
    top_select <= 16'd1 << top_next[3:0];
    left_select <= 16'd1 << left_next[3:0];
    line_select <= 4'd1 << top_next[1:0];
    top_take <= evaluation_next && previous_evaluated && top_match && top_inside;
    left_take <= evaluation_next && previous_evaluated && left_match && left_inside;
    top_take_select <= 8'd1 << top_next_offset[2:0];
    left_take_select <= 8'd1 << left_next_offset[2:0];
  end

  always_comb begin
    top_stored = 40'd0;
    left_stored = 40'd0;
    for (int q = 0; q < 16; q++) begin
      top_stored = top_stored | (top_select[q] ? top_row[q] : 40'd0);
      left_stored = left_stored | (left_select[q] ? left_column[q] : 40'd0);
    end
    if (line_source) begin
      top_stored = 40'd0;
      for (int q = 0; q < 4; q++) begin
        top_stored = top_stored | (line_select[q] ? line_rd_data[40 * q +: 40] : 40'd0);
      end
    end
    if (top_take) begin
      top_stored = 40'd0;
      for (int q = 0; q < 8; q++) begin
        top_stored = top_stored | (top_take_select[q] ? em_bottom[40 * q +: 40] : 40'd0);
      end
    end
    if (left_take) begin
      left_stored = 40'd0;
      for (int q = 0; q < 8; q++) begin
        left_stored = left_stored | (left_take_select[q] ? em_right[40 * q +: 40] : 40'd0);
      end
    end
  end

  assign top_chunk = top_stored;
  assign left_chunk = left_stored;

  always_comb begin
    if (override && top_match && corner_top_inside) begin
      corner_sample = em_bottom[40 * corner_top_offset[2:0] + 30 +: 10];
    end else if (override && left_match && corner_left_inside) begin
      corner_sample = em_right[40 * corner_left_offset[2:0] + 30 +: 10];
    end else begin
      corner_sample = map_rd_data[10 * corner_column +: 10];
    end
  end

  // Macro ports
  // The macro clocks lead the registers, so enables and addresses are decoded
  // from the next state a cycle ahead and taken straight from flops. Only an
  // emission load started by em_load in an idle cycle is not known ahead.
  // Its step 0 reads are kept ready in the window registers and replace the
  // decoded reads when em_load arrives while the window is open.
  logic        idle_next;
  logic [3:0]  active_step_next;
  logic        copy_go_next;
  logic        eval_go_next;
  logic        emission_go_next;
  logic        merge_go_next;
  logic        copying_next;
  logic        loading_next;
  logic        merging_next;
  logic        window_next;
  logic [2:0]  top_group_ahead;
  logic [10:0] top_position_ahead;
  logic [4:0]  corner_column_next;
  logic [6:0]  corner_address_next;
  logic        line_to_next;
  logic        map_first_next;
  logic [3:0]  map_row_next;

  assign idle_next = state_next == IDLE;
  assign active_step_next = idle_next ? 4'd0 : step_next;
  assign copy_go_next = copy_pending_next && merged_count_next == copy_cu_next;
  assign eval_go_next = eval_wanted_next && outstanding_next <= (previous_evaluated_next ? 8'd2 : 8'd1);
  assign emission_go_next = emission_wanted_next && outstanding_next <= 8'd1;
  assign merge_go_next = group_held_next && outstanding_next != 8'd0 && !(copy_owed_next && outstanding_next == 8'd1);
  assign copying_next = state_next == COPY || (idle_next && copy_go_next);
  assign loading_next = state_next == LOAD || (idle_next && !copy_go_next && (eval_go_next || emission_go_next));
  assign merging_next = state_next == MERGE || (idle_next && !copy_go_next && !eval_go_next && !emission_go_next && merge_go_next);
  assign window_next = idle_next && !copy_go_next && !eval_go_next && !emission_wanted_next && outstanding_next <= 8'd1;

  // next chunk position one cycle on
  always_comb begin
    top_group_ahead = active_step_next < 4'd3 ? 3'd0 : (top_group_next + 3'd1) & 3'((4'd1 << current_log2w_next) - 4'd1);
    case (active_step_next)
      4'd0: top_position_ahead = 11'(current_x_next) + (11'd1 << current_log2w_next) - 11'd1;
      4'd1: top_position_ahead = 11'(current_x_next) + (11'd1 << current_log2w_next);
      default: top_position_ahead = 11'(current_x_next) + 11'(top_group_ahead);
    endcase
  end

  assign corner_column_next = current_x_next[4:0] - 5'd1;
  assign corner_address_next = {corner_column_next[4], current_y_next, corner_column_next[3:2]};
  assign line_to_next = !group_column_next && group_y_next == 6'd63;
  assign map_first_next = group_column_next ? group_x_next[1:0] == 2'd3 && group_y_next[5:2] != 4'd15 : group_y_next[1:0] == 2'd3 && !line_to_next;
  assign map_row_next = group_y_next[5:2] + (active_step_next >= 4'd2 ? 4'd2 : 4'd1);

  logic       line_read_next;
  logic [7:0] line_read_address_next;
  logic       line_write_next;
  logic [7:0] line_write_address_next;
  logic       map_read_next;
  logic [6:0] map_read_address_next;
  logic       map_write_next;
  logic [6:0] map_write_address_next;

  always_comb begin
    line_read_next = 1'b0;
    line_read_address_next = group_x_next[11:4];
    line_write_next = 1'b0;
    line_write_address_next = group_x_next[11:4];
    map_read_next = 1'b0;
    map_read_address_next = {group_x_next[6], map_row_next, group_x_next[5:4]};
    map_write_next = 1'b0;
    map_write_address_next = {group_x_next[6], map_row_next, group_x_next[5:4]};
    if (copying_next) begin
      line_read_next = active_step_next <= 4'd3;
      line_read_address_next = {copy_ctu_next, active_step_next[1:0]};
      map_write_next = active_step_next >= 4'd1;
      map_write_address_next = {copy_ctu_next[0], 4'd0, 2'(active_step_next - 4'd1)};
    end else if (loading_next) begin
      line_read_next = current_y_next == 4'd0 && active_step_next <= 4'd9;
      line_read_address_next = top_position_ahead[9:2];
      map_read_next = active_step_next == 4'd0;
      map_read_address_next = corner_address_next;
    end else if (merging_next) begin
      line_read_next = line_to_next && active_step_next == 4'd0;
      line_write_next = line_to_next && active_step_next == 4'd1;
      map_read_next = !line_to_next && ((active_step_next == 4'd0 && map_first_next) || active_step_next == 4'd2);
      map_write_next = !line_to_next && ((active_step_next == 4'd1 && map_first_next) || active_step_next == 4'd3);
    end
  end

  logic       line_read;
  logic [7:0] line_read_address;
  logic       line_write;
  logic [7:0] line_write_address;
  logic       map_read;
  logic [6:0] map_read_address;
  logic       map_write;
  logic [6:0] map_write_address;
  logic       window_open;
  logic       window_line_read;
  logic [7:0] window_line_address;
  logic [6:0] window_map_address;
  logic       emission_start;

  // The window opens out of reset because an emission load may start in the
  // first cycle after it, at x = 0 and y = 0 with corner column 31.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_read <= 1'b0;
      line_read_address <= 8'd0;
      line_write <= 1'b0;
      line_write_address <= 8'd0;
      map_read <= 1'b0;
      map_read_address <= 7'd0;
      map_write <= 1'b0;
      map_write_address <= 7'd0;
      window_open <= 1'b1;
      window_line_read <= 1'b1;
      window_line_address <= 8'd0;
      window_map_address <= 7'b1000011;
    end else begin
      line_read <= line_read_next;
      line_read_address <= line_read_address_next;
      line_write <= line_write_next;
      line_write_address <= line_write_address_next;
      map_read <= map_read_next;
      map_read_address <= map_read_address_next;
      map_write <= map_write_next;
      map_write_address <= map_write_address_next;
      window_open <= window_next;
      window_line_read <= current_y_next == 4'd0;
      window_line_address <= top_position_ahead[9:2];
      window_map_address <= corner_address_next;
    end
  end

  assign emission_start = em_load && window_open;
  assign line_rd_en = emission_start ? window_line_read : line_read;
  assign line_rd_addr = emission_start ? window_line_address : line_read_address;
  assign line_wr_en = line_write;
  assign line_wr_addr = line_write_address;
  assign map_rd_en = emission_start || map_read;
  assign map_rd_addr = emission_start ? window_map_address : map_read_address;
  assign map_wr_en = map_write;
  assign map_wr_addr = map_write_address;

  // write data
  always_comb begin
    line_wr_data = 192'd0;
    map_wr_data = 64'd0;
    if (copying) begin
      map_wr_data = {24'd0, line_rd_data[159:150], line_rd_data[119:110], line_rd_data[79:70], line_rd_data[39:30]};
    end else if (merging) begin
      line_wr_data = {32'd0, line_merged};
      map_wr_data = {24'd0, map_merged};
    end
  end

  for (genvar m = 0; m < 3; m++) begin : line_buffer
    sram_256x64 memory (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .wr_en   (line_wr_en),
      .wr_addr (line_wr_addr),
      .wr_data (line_wr_data[64 * m +: 64]),
      .rd_en   (line_rd_en),
      .rd_addr (line_rd_addr),
      .rd_data (line_rd_data[64 * m +: 64])
    );
  end

  sram_128x64 corner_map (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data),
    .rd_en   (map_rd_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data)
  );

  // reference registers and planar engine
  logic [447:0] top_difference;
  logic [447:0] left_difference;
  logic [13:0]  top_offset;
  logic [13:0]  left_offset;
  logic [15:0]  base;

  planar_reference reference (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .log2w           (current_log2w),
    .log2h           (current_log2h),
    .avail           (current_avail),
    .loading         (state == LOAD),
    .step            (step),
    .top_chunk       (top_chunk),
    .left_chunk      (left_chunk),
    .corner_sample   (corner_sample),
    .top_difference  (top_difference),
    .left_difference (left_difference),
    .top_offset      (top_offset),
    .left_offset     (left_offset),
    .base            (base)
  );

  planar_engine engine (
    .clk             (clk),
    .log2w           (current_log2w),
    .log2h           (current_log2h),
    .emission        (load_emission),
    .top_difference  (top_difference),
    .left_difference (left_difference),
    .top_offset      (top_offset),
    .left_offset     (left_offset),
    .base            (base),
    .pl_block        (pl_block),
    .em_pl_block     (em_pl_block),
    .planar          (planar)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pl_req && em_pl_req));
      assert (!(pl_req && (load_emission || loading)));
      assert (!(em_pl_req && (!load_emission || loading)));
    end
  end

endmodule
