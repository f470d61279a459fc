`timescale 1ns/1ps

// Self-checking top-level testbench of bouzouki
module bouzouki_tb;
  import bouzouki_model_pkg::*;
  import bouzouki_stimulus_pkg::*;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_LAMBDA = 12'h008;
  localparam bit [11:0] ADDRESS_CIIP_BITS = 12'h00C;
  localparam bit [11:0] ADDRESS_BCW_LD = 12'h010;
  localparam bit [11:0] ADDRESS_BCW_RA = 12'h014;
  localparam bit [11:0] ADDRESS_ERROR = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h4243_1701;
  localparam bit [31:0] LAMBDA_RESET = 32'h0000_0400;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 2;
  localparam longint STALL_LIMIT = 40000;

  // Clocks and resets
  realtime clk_period = 0.909;
  realtime clk_high = 0.454;
  realtime pclk_period = 10.0;
  realtime pclk_offset = 3.3;
  bit pclk_running = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Ports
  logic pred_valid = 1'b0;
  logic [233:0] pred_data = '0;
  wire pred_ready;
  logic cand_valid = 1'b0;
  logic [31:0] cand_data = '0;
  wire cand_ready;
  logic orig_valid = 1'b0;
  logic [159:0] orig_data = '0;
  wire orig_ready;
  logic recon_valid = 1'b0;
  logic [79:0] recon_data = '0;
  logic [11:0] recon_x = '0;
  logic [5:0] recon_y = '0;
  logic recon_column = 1'b0;
  logic recon_half = 1'b0;
  logic recon_last = 1'b0;
  wire recon_ready;
  wire final_valid;
  logic final_ready = 1'b0;
  wire [159:0] final_data;
  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [63:0] dec_data;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bouzouki dut (
    .clk (clk),
    .rst_n (rst_n),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data (pred_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data (cand_data),
    .orig_valid (orig_valid),
    .orig_ready (orig_ready),
    .orig_data (orig_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data (recon_data),
    .recon_x (recon_x),
    .recon_y (recon_y),
    .recon_column (recon_column),
    .recon_half (recon_half),
    .recon_last (recon_last),
    .final_valid (final_valid),
    .final_ready (final_ready),
    .final_data (final_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data (dec_data),
    .pclk (pclk),
    .presetn (presetn),
    .paddr (paddr),
    .psel (psel),
    .penable (penable),
    .pwrite (pwrite),
    .pwdata (pwdata),
    .pstrb (pstrb),
    .pprot (pprot),
    .prdata (prdata),
    .pready (pready),
    .pslverr (pslverr),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  bouzouki_model model;
  bouzouki_random random;
  bouzouki_stimulus stimulus;

  int errors = 0;
  longint cycle = 0;
  longint progress_cycle = 0;
  int reset_edges = 0;
  int release_edges = 2;
  bit checks_armed = 1'b0;

  // Traffic knobs
  int prediction_order = -1;
  int bad_prediction_count = 0;
  int bad_header_percent = 0;
  int bad_descriptor_percent = 0;
  int cand_gap_percent = 0;
  int pred_gap_percent = 0;
  int orig_gap_percent = 0;
  int recon_gap_percent = 0;
  int final_ready_percent = 100;
  int dec_ready_percent = 100;
  bit final_hold = 1'b0;
  bit dec_hold = 1'b0;
  bit dec_after_final = 1'b0;
  bit pred_ahead = 1'b0;
  int held_block_cycles = 0;
  int recon_latency = 20;
  int recon_stall_limit = 0;

  // Session state
  bouzouki_cu cus [$];
  int evaluated [$];
  cand_entry_t cand_queue [$];
  pred_entry_t pred_queue [$];
  recon_entry_t recon_queue [$];
  bit header_done [];
  bit announced [];
  longint first_block_cycle [];
  longint last_final_cycle [];
  bit session_active = 1'b0;
  int pred_position = 0;
  int pred_good_left = 0;
  bit pred_started = 1'b0;
  int orig_position = 0;
  int orig_block = 0;
  int recon_position = 0;
  int final_position = 0;
  int final_block = 0;
  int dec_position = 0;
  int outstanding_originals = 0;
  int good_blocks_sent = 0;
  bit [2:0] expected_error = '0;
  int decisions_since_reset = 0;
  int bad_tags [int];
  int held_tag = 0;
  longint hold_until = 0;

  // Per-edge transfer flags and held outputs
  bit cand_fire = 1'b0;
  bit pred_fire = 1'b0;
  bit orig_fire = 1'b0;
  bit recon_fire = 1'b0;
  bit final_waiting = 1'b0;
  bit dec_waiting = 1'b0;
  bit [159:0] final_held = '0;
  bit [63:0] dec_held = '0;
  bit latency_armed = 1'b0;
  longint latency_deadline = 0;

  // Figures
  int winners [6] = '{0, 0, 0, 0, 0, 0};
  int shapes [5] = '{0, 0, 0, 0, 0};
  longint decision_cycles = -1;
  longint final_cycles = -1;
  int recon_stall = 0;
  int recon_stall_longest = 0;

  // APB bookkeeping
  realtime apb_setup_time = 0;
  realtime apb_end_time = 0;
  realtime core_reset_time = 0;
  realtime core_release_time = 0;
  realtime apb_reset_time = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (pclk_running);
    #(pclk_offset);
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  // Error reporting
  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic fatal(string message);
    report_error(message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // Random filler for inputs that carry nothing
  function automatic bit [233:0] random_bits();
    bit [233:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = random.next();
    return value;
  endfunction

  // Session loading
  function automatic void load_session(bouzouki_cu list [$]);
    int count = list.size();

    cus = list;
    evaluated.delete();
    foreach (cus[i])
      if (cus[i].count > 0)
        evaluated.push_back(i);

    header_done = new[count];
    announced = new[count];
    first_block_cycle = new[count];
    last_final_cycle = new[count];
    for (int i = 0; i < count; i++) begin
      header_done[i] = 0;
      announced[i] = 0;
      first_block_cycle[i] = -1;
      last_final_cycle[i] = -1;
    end

    cand_queue.delete();
    pred_queue.delete();
    recon_queue.delete();
    stimulus.cand_stream(cus, bad_header_percent, bad_descriptor_percent, cand_queue);

    pred_position = 0;
    pred_good_left = 0;
    pred_started = 0;
    orig_position = 0;
    orig_block = 0;
    recon_position = 0;
    final_position = 0;
    final_block = 0;
    dec_position = 0;
    outstanding_originals = 0;
    good_blocks_sent = 0;
    progress_cycle = cycle;
    session_active = 1;
  endfunction

  function automatic bit session_done();
    return cand_queue.size() == 0 && dec_position == evaluated.size() && final_position == evaluated.size()
           && recon_position == cus.size() && recon_queue.size() == 0;
  endfunction

  function automatic void abort_session();
    session_active = 0;
    cus.delete();
    evaluated.delete();
    cand_queue.delete();
    pred_queue.delete();
    recon_queue.delete();
    pred_position = 0;
    pred_good_left = 0;
    orig_position = 0;
    orig_block = 0;
    recon_position = 0;
    final_position = 0;
    final_block = 0;
    dec_position = 0;
    outstanding_originals = 0;
    expected_error = '0;
    decisions_since_reset = 0;
    latency_armed = 0;
    hold_until = 0;
    final_waiting = 0;
    dec_waiting = 0;
    model.reset_registers();
    pred_valid <= 1'b0;
    cand_valid <= 1'b0;
    orig_valid <= 1'b0;
    recon_valid <= 1'b0;
  endfunction

  task automatic wait_session(longint limit_cycles);
    longint start = cycle;
    while (!session_done()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles)
        fatal($sformatf("session not finished after %0d cycles: decisions %0d/%0d, finals %0d, recon %0d/%0d",
                        limit_cycles, dec_position, evaluated.size(), final_position, recon_position, cus.size()));
    end
    $display("session of %0d CUs (%0d evaluated, %0d blocks) finished at cycle %0d", cus.size(), evaluated.size(),
             good_blocks_sent, cycle);
    foreach (cus[i]) begin
      int samples = cus[i].width * cus[i].height;
      if (cus[i].count > 0) begin
        winners[cus[i].winner_hypothesis]++;
        shapes[0] += (samples < 64);
        shapes[1] += (samples >= 64 && samples < 256);
        shapes[2] += (samples >= 256);
      end
      else begin
        shapes[3]++;
        shapes[4] += (samples == 4096);
      end
    end
    $display("CU shapes so far: %0d evaluated under 64 samples, %0d under 256, %0d larger; %0d with count 0 (%0d of 64x64)",
             shapes[0], shapes[1], shapes[2], shapes[3], shapes[4]);
    $display("winning hypotheses so far: %0d %0d %0d %0d %0d, CIIP %0d", winners[0], winners[1], winners[2],
             winners[3], winners[4], winners[5]);
    repeat (20) @(posedge clk);
  endtask

  // Output checks
  function automatic void check_quiet(string when);
    if (pred_ready || cand_ready || orig_ready || recon_ready)
      report_error($sformatf("a west or north ready is high %s", when));
    if (final_valid || dec_valid)
      report_error($sformatf("an east valid is high %s", when));
  endfunction

  function automatic bit is_workload_cu(bouzouki_cu cu);
    if (cu.width != 32 || cu.height != 32 || cu.count != 6)
      return 0;
    for (int c = 0; c < 6; c++)
      if (!cu.is_bi(c))
        return 0;
    return 1;
  endfunction

  function automatic void monitor();
    cand_fire = cand_valid && cand_ready;
    pred_fire = pred_valid && pred_ready;
    orig_fire = orig_valid && orig_ready;
    recon_fire = recon_valid && recon_ready;

    // Held east outputs
    if (final_waiting && (!final_valid || final_data != final_held))
      report_error("final_valid or final_data changed before the transfer");
    if (dec_waiting && (!dec_valid || dec_data != dec_held))
      report_error("dec_valid or dec_data changed before the transfer");

    if (orig_ready && outstanding_originals == 0)
      report_error("orig_ready is high while no accepted header lacks original blocks");

    // Early decision record
    if (dec_valid && cycle < hold_until) begin
      report_error($sformatf("decision record while the last block of CU %0d is held back behind a block tagged candidate %0d",
                             evaluated[pred_position], held_tag));
      hold_until = 0;
    end

    // Reconstruction stalls while a group is offered
    if (recon_valid && !recon_ready) begin
      recon_stall++;
      if (recon_stall > recon_stall_longest)
        recon_stall_longest = recon_stall;
      if (recon_stall_limit > 0 && recon_stall == recon_stall_limit + 1)
        report_error($sformatf("recon_ready low for more than %0d cycles with a group of CU %0d offered (dec_ready %0d, final_ready %0d)",
                               recon_stall_limit, recon_position, dec_ready, final_ready));
    end
    else
      recon_stall = 0;

    // Decision within 14 cycles of the last block's write
    if (latency_armed && cycle > latency_deadline - 15) begin
      if (dec_valid || !dec_ready)
        latency_armed = 0;
      else if (cycle >= latency_deadline) begin
        report_error("decision record later than 14 cycles after the last prediction block was written");
        latency_armed = 0;
      end
    end

    if (cand_fire)
      cand_transfer();
    if (pred_fire)
      pred_transfer();
    if (orig_fire)
      orig_transfer();
    if (recon_fire)
      recon_transfer();
    if (final_valid && final_ready)
      final_transfer();
    if (dec_valid && dec_ready)
      dec_transfer();

    final_waiting = final_valid && !final_ready;
    final_held = final_data;
    dec_waiting = dec_valid && !dec_ready;
    dec_held = dec_data;
  endfunction

  function automatic void cand_transfer();
    cand_entry_t entry;
    progress_cycle = cycle;
    if (cand_queue.size() == 0) begin
      report_error("descriptor port transfer with nothing presented");
      return;
    end
    entry = cand_queue.pop_front();
    case (entry.kind)
      WORD_HEADER: begin
        header_done[entry.cu_index] = 1;
        if (cus[entry.cu_index].count > 0)
          outstanding_originals += cus[entry.cu_index].blocks();
      end
      WORD_BAD_HEADER:
        expected_error[0] = 1;
      WORD_BAD_DESCRIPTOR:
        expected_error[1] = 1;
      default: ;
    endcase
    if (entry.closes)
      announced[entry.cu_index] = 1;
  endfunction

  function automatic void pred_transfer();
    pred_entry_t entry;
    int index = evaluated[pred_position];
    progress_cycle = cycle;
    entry = pred_queue.pop_front();
    if (!entry.good) begin
      expected_error[2] = 1;
      if (held_block_cycles > 0 && pred_good_left == 1 && pred_queue.size() == 1) begin
        held_tag = entry.word[233:231];
        hold_until = cycle + held_block_cycles;
      end
      return;
    end
    good_blocks_sent++;
    if (!pred_started)
      first_block_cycle[index] = cycle;
    pred_started = 1;
    pred_good_left--;
    if (pred_good_left == 0) begin
      latency_armed = 1;
      latency_deadline = cycle + 15;
      pred_position++;
      pred_started = 0;
    end
  endfunction

  function automatic void orig_transfer();
    progress_cycle = cycle;
    outstanding_originals--;
    orig_block++;
    if (orig_block == cus[evaluated[orig_position]].blocks()) begin
      orig_position++;
      orig_block = 0;
    end
  endfunction

  function automatic void recon_transfer();
    recon_entry_t entry = recon_queue.pop_front();
    progress_cycle = cycle;
    if (entry.last)
      recon_position++;
  endfunction

  function automatic void final_transfer();
    bouzouki_cu cu;
    int index;
    bit [159:0] expected;
    progress_cycle = cycle;
    if (final_position >= evaluated.size()) begin
      report_error($sformatf("unexpected final block %h", final_data));
      return;
    end
    index = evaluated[final_position];
    cu = cus[index];
    expected = cu.final_word(final_block);
    if (final_data != expected)
      report_error($sformatf("final block %0d of CU %0d at (%0d,%0d) %0dx%0d, winner %0d/%0d: got %h expected %h",
                             final_block, index, cu.x, cu.y, cu.width, cu.height, cu.winner_candidate,
                             cu.winner_hypothesis, final_data, expected));
    final_block++;
    if (final_block == cu.blocks()) begin
      last_final_cycle[index] = cycle;
      if (is_workload_cu(cu) && first_block_cycle[index] >= 0 && cycle - first_block_cycle[index] > final_cycles)
        final_cycles = cycle - first_block_cycle[index];
      final_position++;
      final_block = 0;
    end
  endfunction

  function automatic void dec_transfer();
    bouzouki_cu cu;
    int index;
    progress_cycle = cycle;
    decisions_since_reset++;
    if (dec_position >= evaluated.size()) begin
      report_error($sformatf("unexpected decision record %h", dec_data));
      return;
    end
    index = evaluated[dec_position];
    cu = cus[index];
    if (dec_position >= pred_position)
      report_error($sformatf("decision record of CU %0d before its last prediction block", index));
    if (dec_data != cu.decision)
      report_error($sformatf("decision of CU %0d at (%0d,%0d) %0dx%0d: got %h (cost %0d cand %0d hyp %0d), expected %h (cost %0d cand %0d hyp %0d)",
                             index, cu.x, cu.y, cu.width, cu.height, dec_data, dec_data[63:38], dec_data[37:35],
                             dec_data[34:32], cu.decision, cu.decision[63:38], cu.winner_candidate, cu.winner_hypothesis));
    if (dec_data[37:35] < cu.count && !cu.takes_part[dec_data[37:35]][dec_data[34:32]])
      report_error($sformatf("decision of CU %0d names hypothesis %0d of candidate %0d, which cannot be coded",
                             index, dec_data[34:32], dec_data[37:35]));
    if (is_workload_cu(cu) && first_block_cycle[index] >= 0 && cycle - first_block_cycle[index] > decision_cycles)
      decision_cycles = cycle - first_block_cycle[index];
    dec_position++;
  endfunction

  function automatic string describe_emission();
    bouzouki_cu cu;
    if (final_position >= evaluated.size())
      return "";
    cu = cus[evaluated[final_position]];
    return $sformatf("; CU %0d in emission is %0dx%0d at (%0d,%0d), winner candidate %0d hypothesis %0d of %0d blocks",
                     evaluated[final_position], cu.width, cu.height, cu.x, cu.y, cu.winner_candidate,
                     cu.winner_hypothesis, cu.blocks());
  endfunction

  // Stray tag ahead of the last block
  function automatic void add_tagged_block(int candidate, ref pred_entry_t stream [$]);
    pred_entry_t entry = stream[stream.size() - 1];
    entry.good = 0;
    entry.word[233:231] = 3'(candidate);
    for (int k = 0; k < 16; k++)
      entry.word[14 * k +: 14] = 14'(random.next());
    stream.insert(stream.size() - 1, entry);
  endfunction

  // Drivers
  function automatic void drive();
    if (!(cand_valid && !cand_fire)) begin
      if (session_active && cand_queue.size() > 0 && !random.chance(cand_gap_percent)) begin
        cand_valid <= 1'b1;
        cand_data <= cand_queue[0].word;
      end
      else begin
        cand_valid <= 1'b0;
        cand_data <= random.next();
      end
    end

    if (!(pred_valid && !pred_fire)) begin
      if (session_active && pred_queue.size() == 0 && pred_position < evaluated.size()
          && announced[evaluated[pred_position]]
          && (dec_position >= pred_position || (pred_ahead && dec_position + 1 == pred_position && dec_valid))) begin
        bouzouki_cu cu = cus[evaluated[pred_position]];
        int order = (prediction_order >= 0) ? prediction_order : random.range(0, ORDER_KINDS - 1);
        stimulus.prediction_stream(cu, order, pred_queue);
        pred_good_left = pred_queue.size();
        if (bad_prediction_count > 0)
          stimulus.add_bad_predictions(cu, bad_prediction_count, pred_queue);
        if (bad_tags.exists(evaluated[pred_position]))
          add_tagged_block(bad_tags[evaluated[pred_position]], pred_queue);
      end
      if (pred_queue.size() > 0 && cycle >= hold_until && !random.chance(pred_gap_percent)) begin
        pred_valid <= 1'b1;
        pred_data <= pred_queue[0].word;
      end
      else begin
        pred_valid <= 1'b0;
        pred_data <= random_bits();
      end
    end

    if (!(orig_valid && !orig_fire)) begin
      if (session_active && orig_position < evaluated.size() && header_done[evaluated[orig_position]]
          && !random.chance(orig_gap_percent)) begin
        orig_valid <= 1'b1;
        orig_data <= cus[evaluated[orig_position]].original_word(orig_block);
      end
      else begin
        orig_valid <= 1'b0;
        orig_data <= random_bits()[159:0];
      end
    end

    if (!(recon_valid && !recon_fire)) begin
      if (session_active && recon_queue.size() == 0 && recon_position < cus.size() && header_done[recon_position]) begin
        bouzouki_cu cu = cus[recon_position];
        if (cu.count == 0 || (last_final_cycle[recon_position] >= 0 && cycle >= last_final_cycle[recon_position] + recon_latency))
          stimulus.recon_groups(cu, recon_queue);
      end
      if (recon_queue.size() > 0 && !random.chance(recon_gap_percent)) begin
        recon_valid <= 1'b1;
        recon_data <= recon_queue[0].data;
        recon_x <= recon_queue[0].x;
        recon_y <= recon_queue[0].y;
        recon_column <= recon_queue[0].column;
        recon_half <= recon_queue[0].half;
        recon_last <= recon_queue[0].last;
      end
      else begin
        bit [233:0] filler = random_bits();
        recon_valid <= 1'b0;
        recon_data <= filler[79:0];
        recon_x <= filler[91:80];
        recon_y <= filler[97:92];
        recon_column <= filler[98];
        recon_half <= filler[99];
        recon_last <= filler[100];
      end
    end

    final_ready <= !final_hold && random.chance(final_ready_percent);
    dec_ready <= !dec_hold && !(dec_after_final && final_position <= dec_position) && random.chance(dec_ready_percent);
  endfunction

  // One process for every clk-domain port, so that monitors and drivers run in a fixed order
  always @(posedge clk) begin
    cycle++;
    cand_fire = 0;
    pred_fire = 0;
    orig_fire = 0;
    recon_fire = 0;
    if (!rst_n) begin
      recon_stall = 0;
      if (reset_edges > 0)
        check_quiet("during the core reset");
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1)
        abort_session();
      else if (session_active)
        drive();
    end
    else begin
      reset_edges = 0;
      if (release_edges < 2 && !scan_mode)
        check_quiet("in the two cycles after the core reset");
      if (release_edges == 1 && scan_mode && !cand_ready)
        report_error("cand_ready is still low in the second cycle after a core reset that scan_mode passes straight through");
      release_edges++;
      if (checks_armed)
        monitor();
      drive();
      if (session_active && !session_done() && cycle - progress_cycle > STALL_LIMIT)
        fatal($sformatf("no transfer on any port for too long: decisions %0d of %0d, final blocks of %0d CUs and %0d more, reconstruction of %0d of %0d CUs%s",
                        dec_position, evaluated.size(), final_position, final_block, recon_position, cus.size(),
                        describe_emission()));
    end
  end

  // APB master: one access per request, abandoned when its own reset arrives
  int apb_requests = 0;
  int apb_answers = 0;
  int apb_phase = 0;
  int apb_waited = 0;
  bit request_write = 1'b0;
  bit [11:0] request_address = '0;
  bit [31:0] request_data = '0;
  bit [3:0] request_strobe = '0;
  bit [31:0] answer_data = '0;
  bit answer_error = 1'b0;
  bit answer_done = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_requests != apb_answers) begin
        answer_done = 0;
        answer_error = 0;
        answer_data = '0;
        apb_answers = apb_requests;
      end
      apb_phase = 0;
      psel <= 1'b0;
      penable <= 1'b0;
    end
    else begin
      case (apb_phase)
        0: begin
          if (apb_requests != apb_answers) begin
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= request_write;
            paddr <= {request_address[11:2], 2'(random.next())};
            pwdata <= request_data;
            pstrb <= request_write ? request_strobe : 4'b0000;
            pprot <= 3'(random.next());
            apb_setup_time = $realtime;
            apb_phase = 1;
          end
        end
        1: begin
          penable <= 1'b1;
          apb_waited = 0;
          apb_phase = 2;
        end
        default: begin
          if (pready) begin
            answer_data = prdata;
            answer_error = pslverr;
            answer_done = 1;
            apb_end_time = $realtime;
            apb_answers = apb_requests;
            apb_phase = 0;
            psel <= 1'b0;
            penable <= 1'b0;
            pwdata <= random.next();
          end
          else begin
            apb_waited++;
            if (apb_waited > 400)
              fatal($sformatf("APB access to %h never completed", request_address));
          end
        end
      endcase
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] read_data, output bit error, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    apb_requests++;
    wait (apb_answers == apb_requests);
    read_data = answer_data;
    error = answer_error;
    done = answer_done;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'b1111);
    bit [31:0] unused;
    bit error;
    bit done;
    apb_transfer(1, address, data, strobe, unused, error, done);
    if (!done || error)
      report_error($sformatf("APB write to %h: done %0d pslverr %0d", address, done, error));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    bit error;
    bit done;
    apb_transfer(0, address, 0, 0, value, error, done);
    if (!done || error)
      report_error($sformatf("APB read of %s: done %0d pslverr %0d", name, done, error));
    else if (value != expected)
      report_error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic check_registers(string when);
    bit [11:0] addresses [6] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_LAMBDA, ADDRESS_CIIP_BITS, ADDRESS_BCW_LD, ADDRESS_BCW_RA};
    string names [6] = '{"ID", "CTRL", "LAMBDA", "CIIP_BITS", "BCW_LD", "BCW_RA"};
    bit [31:0] expected [6];
    expected[0] = ID_VALUE;
    expected[1] = {31'b0, model.low_delay};
    expected[2] = 32'(model.lambda);
    expected[3] = 32'(model.ciip_bits);
    expected[4] = model.bcw_low_delay_word();
    expected[5] = model.bcw_random_access_word();
    for (int i = 0; i < 6; i++)
      check_register(addresses[i], expected[i], {names[i], " ", when});
  endtask

  task automatic check_error_and_status(string when);
    bit [11:0] addresses [2] = '{ADDRESS_ERROR, ADDRESS_STATUS};
    string names [2] = '{"ERROR", "STATUS"};
    bit [31:0] expected [2];
    expected[0] = {29'b0, expected_error};
    expected[1] = 32'(decisions_since_reset % 65536);
    for (int i = 0; i < 2; i++)
      check_register(addresses[i], expected[i], {names[i], " ", when});
  endtask

  // Registers while the block is idle: strobes, aliases and unlisted addresses too
  task automatic program_registers();
    model.lambda = random.range(16, 'h3000);
    model.low_delay = random.chance(60);
    model.ciip_bits = random.range(0, 63);
    for (int h = 0; h < 5; h++)
      model.bcw_low_delay[h] = random.range(0, 63);
    for (int h = 0; h < 3; h++)
      model.bcw_random_access[h] = random.range(0, 63);
    write_registers();
  endtask

  task automatic write_registers();
    bit [11:0] addresses [9];
    bit [31:0] words [9];
    bit [3:0] strobes [9];
    bit [31:0] value;
    bit error;
    bit done;

    addresses = '{ADDRESS_LAMBDA, ADDRESS_LAMBDA, ADDRESS_LAMBDA, ADDRESS_CTRL, ADDRESS_CIIP_BITS, ADDRESS_BCW_LD,
                  ADDRESS_BCW_RA, 12'h020 + 12'(4 * random.range(0, 1000)), 12'hFFC};
    words[0] = 32'(random.range(0, 65535));
    words[1] = random.next() & 32'hFFFF_FF00 | 32'(model.lambda & 'hFF);
    words[2] = random.next() & 32'hFFFF_00FF | 32'(model.lambda & 'hFF00);
    words[3] = {31'b0, model.low_delay};
    words[4] = 32'(model.ciip_bits);
    words[5] = model.bcw_low_delay_word();
    words[6] = model.bcw_random_access_word();
    words[7] = random.next();
    words[8] = random.next();
    strobes = '{4'b1111, 4'b0001, 4'b0010, 4'b1111, 4'b1111, 4'b1111, 4'b1111, 4'b1111, 4'b0000};

    // The last two go to unlisted addresses: a write and a read
    for (int i = 0; i < 9; i++) begin
      apb_transfer(i != 8, addresses[i], words[i], strobes[i], value, error, done);
      if (!done || error != (i >= 7) || (i == 8 && value != 0))
        report_error($sformatf("APB access %0d to %h: done %0d pslverr %0d read %h", i, addresses[i], done, error, value));
    end

    check_registers("after programming");
  endtask

  // Resets
  task automatic initial_reset(int core_cycles, int apb_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_cycles * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(apb_cycles * pclk_period + 0.25);
        presetn = 1'b1;
      end
    join
    checks_armed = 1;
    repeat (4) @(posedge clk);
  endtask

  // Asserted at a random point inside a clk cycle, released exactly cycles periods later
  task automatic core_reset_pulse(bouzouki_cu next_session [$], int cycles = CORE_RESET_CYCLES, bit bypass = 0);
    @(posedge clk);
    #(clk_period * random.range(5, 95) / 100.0);
    core_reset_time = $realtime;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    if (next_session.size() > 0)
      load_session(next_session);

    // scan_mode rises while both reset paths agree, so the core never sees a glitch. The caller lowers it
    // once the synchronisers have let go as well.
    if (bypass)
      @(negedge clk) scan_mode = 1'b1;

    #(core_reset_time + cycles * clk_period - $realtime);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic apb_reset_pulse(int cycles = APB_RESET_CYCLES);
    apb_reset_time = $realtime;
    presetn = 1'b0;
    #(cycles * pclk_period);
    presetn = 1'b1;
  endtask

  // Model self-checks on hand-computed values, design review case 13
  task automatic self_check();
    bouzouki_model check = new();
    bouzouki_cu cu = new();
    longint impulse [16];
    longint coefficients [16];
    longint expected_coefficients [16] = '{5, -5, 5, -5, 5, -5, 5, -5, -5, 5, -5, 5, -5, 5, -5, 5};
    int blend;
    string text;
    bit ok = 1;

    check.start_tile(16, 16);
    for (int i = 0; i < 16; i++) begin
      check.picture[3 * 16 + i] = 100;
      check.picture[i * 16 + 3] = 200;
    end
    check.picture[3 * 16 + 3] = 150;
    cu.x = 4;
    cu.y = 4;
    cu.width = 8;
    cu.height = 8;
    {cu.avail_bl, cu.avail_l, cu.avail_al, cu.avail_t, cu.avail_tr} = 5'b11111;
    check.planar(cu, 0);
    $display("MODEL planar %0d and PDPC %0d at x 7 y 0 of an 8x8 CU (hand value 106 and 103)",
             check.planar_stage[7][0], cu.intra_emission[7][0]);
    ok &= check.planar_stage[7][0] == 106 && cu.intra_emission[7][0] == 103;

    {cu.avail_bl, cu.avail_l, cu.avail_al, cu.avail_t, cu.avail_tr} = 5'b00000;
    check.planar(cu, 0);
    $display("MODEL planar with no reference available %0d and %0d (hand value 512)", cu.intra_emission[0][0],
             cu.intra_emission[7][7]);
    ok &= cu.intra_emission[0][0] == 512 && cu.intra_emission[7][7] == 512;

    blend = bi_blend(16383, 8000, 4);
    $display("MODEL BCW blend of 16383 and 8000 at weight 4 is %0d (hand value 762)", blend);
    ok &= blend == 762;
    blend = bi_blend(0, 16383, -2);
    $display("MODEL BCW blend of 0 and 16383 at weight -2 is %0d (hand value 0)", blend);
    ok &= blend == 0;

    foreach (impulse[k])
      impulse[k] = 0;
    impulse[4 * 2 + 1] = 5;
    hadamard(impulse, coefficients);
    text = "";
    foreach (coefficients[k]) begin
      text = {text, $sformatf(" %0d", coefficients[k])};
      ok &= coefficients[k] == expected_coefficients[k];
    end
    $display("MODEL Hadamard of 5 at column 1 row 2:%s", text);

    if (!ok)
      fatal("model self-check failed");
    $display("MODEL self-checks passed");
  endtask

  // CU lists
  // Partitions are drawn again until the tile has enough evaluated CUs
  function automatic void add_tile(int width, int height, ref bouzouki_cu list [$], input int minimum_evaluated = 6);
    bouzouki_cu tile [$];
    int evaluated_count = 0;
    for (int attempt = 0; attempt < 20 && evaluated_count < minimum_evaluated; attempt++) begin
      region_t regions [$];
      tile.delete();
      evaluated_count = 0;
      stimulus.start_tile(width, height);
      stimulus.partition_tile(regions);
      foreach (regions[i]) begin
        tile.push_back(stimulus.make_cu(regions[i], random_plan()));
        evaluated_count += (tile[i].count > 0);
      end
    end
    foreach (tile[i])
      list.push_back(tile[i]);
  endfunction

  function automatic void add_regions(region_t regions [$], cu_plan_t plan, ref bouzouki_cu list [$]);
    foreach (regions[i])
      list.push_back(stimulus.make_cu(regions[i], plan));
  endfunction

  function automatic region_t region(int x, int y, int width, int height);
    region_t result;
    result.x = x;
    result.y = y;
    result.width = width;
    result.height = height;
    return result;
  endfunction

  task automatic run_session(bouzouki_cu list [$], longint limit_cycles = 200000);
    load_session(list);
    wait_session(limit_cycles);
  endtask

  function automatic void set_traffic(int gap_percent, int ready_percent, int latency);
    cand_gap_percent = gap_percent;
    pred_gap_percent = gap_percent;
    orig_gap_percent = gap_percent;
    recon_gap_percent = gap_percent;
    final_ready_percent = ready_percent;
    dec_ready_percent = ready_percent;
    recon_latency = latency;
  endfunction

  // Tests

  // design review cases 1, 2 and 9
  task automatic test_workload();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();

    self_check();
    program_registers();
    set_traffic(0, 100, 20);
    prediction_order = ORDER_BY_CANDIDATE;
    plan.count = 6;
    plan.bi_percent = 100;
    stimulus.ciip_target_percent = 25;

    stimulus.start_tile(128, 64);
    for (int ctu = 0; ctu < 128; ctu += 64) begin
      regions.push_back(region(ctu, 0, 32, 32));
      regions.push_back(region(ctu + 32, 0, 32, 32));
      regions.push_back(region(ctu, 32, 32, 32));
      regions.push_back(region(ctu + 32, 32, 32, 32));
    end
    add_regions(regions, plan, list);
    run_session(list);

    check_error_and_status("after the workload");
    $display("FIGURE decision_cycles %0d", decision_cycles);
    $display("FIGURE final_cycles %0d", final_cycles);
    if (decision_cycles < 0 || final_cycles < 0)
      report_error("no workload CU was measured");
  endtask

  // design review cases 1 and 18
  task automatic test_mixed();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();
    program_registers();
    set_traffic(5, 100, 30);
    stimulus.split_percent = 50;
    stimulus.count_zero_percent = 15;
    stimulus.small_intra_percent = 20;
    stimulus.bi_percent = 60;
    add_tile(192, 128, list);
    run_session(list);

    // A CTU of count 0, then the smallest shapes
    list.delete();
    stimulus.start_tile(128, 64);
    regions.push_back(region(0, 0, 64, 64));
    regions.push_back(region(64, 0, 4, 8));
    regions.push_back(region(68, 0, 4, 8));
    regions.push_back(region(72, 0, 8, 4));
    regions.push_back(region(72, 4, 8, 4));
    regions.push_back(region(64, 8, 8, 8));
    regions.push_back(region(72, 8, 8, 8));
    regions.push_back(region(80, 0, 16, 16));
    regions.push_back(region(64, 16, 16, 16));
    regions.push_back(region(80, 16, 8, 16));
    regions.push_back(region(88, 16, 8, 16));
    regions.push_back(region(96, 0, 32, 32));
    regions.push_back(region(64, 32, 32, 8));
    regions.push_back(region(64, 40, 32, 8));
    regions.push_back(region(64, 48, 32, 16));
    regions.push_back(region(96, 32, 32, 32));
    add_regions(regions, random_plan(), list);
    run_session(list);

    // List 1 goes ahead of list 0, so that each CU ends on list 0 of its top candidate while
    // candidate 0 wins. The entry register still holds that block's tag during emission, and a
    // read decoded from it would mix the top candidate's list 1 into the winner's blocks.
    list.delete();
    plan.bi_percent = 100;
    plan.target_candidate = 0;
    stimulus.start_tile(64, 64);
    plan.count = 2;
    list.push_back(stimulus.make_cu(region(0, 0, 16, 16), plan));
    plan.count = 3;
    list.push_back(stimulus.make_cu(region(16, 0, 16, 16), plan));
    plan.count = 4;
    list.push_back(stimulus.make_cu(region(0, 16, 16, 16), plan));
    plan.count = 5;
    list.push_back(stimulus.make_cu(region(16, 16, 16, 16), plan));
    plan.count = 6;
    list.push_back(stimulus.make_cu(region(32, 0, 32, 32), plan));
    plan.count = 4;
    list.push_back(stimulus.make_cu(region(0, 32, 8, 32), plan));
    foreach (list[i])
      if (list[i].winner_candidate == list[i].count - 1)
        report_error($sformatf("model: the top candidate wins CU %0d, which is sent last", i));
    prediction_order = ORDER_L1_FIRST;
    run_session(list);
    prediction_order = -1;
    check_error_and_status("after the mixed tiles");
  endtask

  task automatic test_backpressure();
    bouzouki_cu list [$];
    program_registers();
    set_traffic(20, 45, 25);
    stimulus.split_percent = 45;
    stimulus.count_zero_percent = 10;
    add_tile(128, 64, list);
    run_session(list);
    set_traffic(0, 10, 5);
    list.delete();
    add_tile(64, 64, list);
    run_session(list);

    // Each record held back until its CU's last final block has left
    set_traffic(0, 100, 5);
    dec_after_final = 1;
    list.delete();
    add_tile(64, 64, list);
    run_session(list);
    dec_after_final = 0;
    check_error_and_status("after back-pressure");

    test_recon_hold(1);
    test_recon_hold(0);
  endtask

  // One east port held for 3,000 cycles after a core reset, while the groups of each CU follow its
  // final blocks at once. With final_ready held no group can be offered before the hold ends, since a
  // CU's reconstruction comes after its final blocks, so only the record hold can stall a group.
  task automatic test_recon_hold(bit hold_records);
    bouzouki_cu list [$];
    cu_plan_t plan = random_plan();
    cu_plan_t skipped = random_plan();
    string port = "final_ready";

    skipped.count = 0;
    model.reset_registers();
    stimulus.start_tile(64, 64);
    plan.count = random.range(1, 6);
    list.push_back(stimulus.make_cu(region(0, 0, 8, 8), plan));
    list.push_back(stimulus.make_cu(region(8, 0, 8, 8), skipped));
    list.push_back(stimulus.make_cu(region(0, 8, 8, 8), skipped));
    plan.count = random.range(1, 6);
    list.push_back(stimulus.make_cu(region(8, 8, 8, 8), plan));

    // The next CU's blocks are offered as soon as the previous record is valid
    set_traffic(0, 100, 0);
    pred_ahead = 1;
    recon_stall_limit = 100;
    recon_stall_longest = 0;
    dec_hold = hold_records;
    final_hold = !hold_records;
    core_reset_pulse(list);
    repeat (3000) @(posedge clk);
    dec_hold = 0;
    final_hold = 0;
    wait_session(20000);
    if (hold_records)
      port = "dec_ready";
    $display("recon_ready low for at most %0d consecutive cycles with a group offered, %s held for 3000 cycles",
             recon_stall_longest, port);
    check_error_and_status({"after ", port, " was held"});
    pred_ahead = 0;
    recon_stall_limit = 0;
  endtask

  // design review cases 10 and 14
  task automatic test_reset_core();
    bouzouki_cu first [$];
    bouzouki_cu second [$];
    bouzouki_cu third [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();
    bit [31:0] value;
    bit error;
    bit done;

    program_registers();
    set_traffic(0, 100, 20);
    plan.count = 3;
    stimulus.start_tile(128, 64);
    for (int ctu = 0; ctu < 128; ctu += 64) begin
      regions.push_back(region(ctu, 0, 32, 32));
      regions.push_back(region(ctu + 32, 0, 32, 32));
      regions.push_back(region(ctu, 32, 32, 32));
      regions.push_back(region(ctu + 32, 32, 32, 32));
    end
    add_regions(regions, plan, first);

    // The model restarts with reset register values after each core reset
    model.reset_registers();
    stimulus.split_percent = 50;
    add_tile(64, 64, second);
    regions.delete();
    stimulus.start_tile(64, 64);
    regions.push_back(region(0, 0, 32, 32));
    regions.push_back(region(32, 0, 32, 32));
    regions.push_back(region(0, 32, 16, 32));
    regions.push_back(region(16, 32, 16, 32));
    regions.push_back(region(32, 32, 32, 32));
    add_regions(regions, plan, third);

    // Core reset in mid-evaluation of the second CU
    load_session(first);
    while (!(pred_position == 1 && pred_good_left > 0 && pred_good_left < 150))
      @(posedge clk);
    repeat (random.range(0, 20)) @(posedge clk);
    core_reset_pulse(second);

    // First APB cycle after the release
    apb_transfer(0, ADDRESS_LAMBDA, 0, 0, value, error, done);
    if (!done || error || value != LAMBDA_RESET)
      report_error($sformatf("first APB access after the core reset: done %0d pslverr %0d LAMBDA %h", done, error, value));
    wait_session(100000);
    check_registers("after the core reset");
    check_error_and_status("after the core reset");

    // Mid-emission with final_ready low
    load_session(third);
    while (dec_position < 2)
      @(posedge clk);
    final_hold = 1;
    while (!final_valid)
      @(posedge clk);
    repeat (random.range(2, 10)) @(posedge clk);
    core_reset_pulse(third, CORE_RESET_CYCLES, 1);
    final_hold = 0;

    // Both resets are high, so the APB crossing works as usual while scan_mode is still up
    check_register(ADDRESS_LAMBDA, LAMBDA_RESET, "LAMBDA with scan_mode high");
    @(negedge clk) scan_mode = 1'b0;
    wait_session(100000);
    check_registers("after the second core reset");
    check_error_and_status("after the second core reset");
  endtask

  // design review case 14
  task automatic test_reset_apb();
    bouzouki_cu list [$];
    bit [31:0] value;
    bit error;
    bit done;
    int records_before;

    program_registers();
    set_traffic(5, 90, 20);
    stimulus.split_percent = 50;
    add_tile(128, 64, list);
    load_session(list);

    // APB traffic during the core traffic
    repeat (3) begin
      records_before = decisions_since_reset;
      apb_transfer(0, ADDRESS_STATUS, 0, 0, value, error, done);
      if (error || value < records_before || value > decisions_since_reset)
        report_error($sformatf("STATUS read %0d outside %0d to %0d", value, records_before, decisions_since_reset));
      apb_write(ADDRESS_LAMBDA, 32'(model.lambda));
    end

    while (dec_position < 2 && !session_done())
      @(posedge clk);
    fork
      apb_transfer(1, ADDRESS_LAMBDA, 32'(model.lambda), 4'b1111, value, error, done);
      begin
        @(posedge pclk);
        #(pclk_period * random.range(10, 290) / 100.0);
        apb_reset_pulse();
      end
    join
    if (done && error)
      report_error("an access cut by the APB reset ended with pslverr");

    apb_transfer(0, ADDRESS_ID, 0, 0, value, error, done);
    if (!done || error || value != ID_VALUE)
      report_error($sformatf("first APB access after the APB reset: done %0d pslverr %0d ID %h", done, error, value));
    check_registers("after the APB reset");

    // The same cut with scan_mode passing presetn straight through, timed while req is up
    @(negedge clk) scan_mode = 1'b1;
    fork
      apb_transfer(1, ADDRESS_LAMBDA, 32'(model.lambda), 4'b1111, value, error, done);
      begin
        @(posedge pclk);
        #(pclk_period * random.range(215, 285) / 100.0);
        apb_reset_pulse();
      end
    join
    if (done)
      report_error("an access cut by the APB reset with scan_mode high completed");
    repeat (3) @(posedge pclk);
    @(negedge clk) scan_mode = 1'b0;

    apb_transfer(0, ADDRESS_ID, 0, 0, value, error, done);
    if (!done || error || value != ID_VALUE)
      report_error($sformatf("first APB access after the APB reset with scan_mode high: done %0d pslverr %0d ID %h",
                             done, error, value));
    check_registers("after the APB reset with scan_mode high");

    wait_session(200000);
    check_error_and_status("after the APB reset");
  endtask

  // One access of the sweep, with a reset pulse at offset from its setup edge
  task automatic sweep_point(int kind, realtime offset, bit write, bit [31:0] old_value, bit [31:0] new_value);
    bit [31:0] value;
    bit error;
    bit done;
    bit [31:0] after;
    realtime first_edge_after;
    bit core = (kind != 1);
    bit apb = (kind != 0);

    @(posedge pclk);
    fork
      apb_transfer(write, write ? ADDRESS_LAMBDA : ADDRESS_ID, new_value, 4'b1111, value, error, done);
      begin
        #(pclk_period + offset);
        if (core) begin
          core_reset_time = $realtime;
          rst_n = 1'b0;
        end
        if (apb) begin
          apb_reset_time = $realtime;
          presetn = 1'b0;
        end
        fork
          if (core) begin
            #(CORE_RESET_CYCLES * clk_period);
            rst_n = 1'b1;
            core_release_time = $realtime;
          end
          if (apb) begin
            #(APB_RESET_CYCLES * pclk_period);
            presetn = 1'b1;
          end
        join
      end
    join

    // Outcome of the swept access
    first_edge_after = core_reset_time + pclk_period;
    if (done && apb && apb_end_time > apb_reset_time)
      report_error("an access completed while its master was in the APB reset");
    if (done && !apb && error && !(apb_end_time > core_reset_time && apb_setup_time < core_release_time))
      report_error($sformatf("pslverr on an access that did not meet the core reset (offset %0.3f)", offset));
    if (done && !apb && !error && apb_end_time > first_edge_after && apb_setup_time < core_release_time)
      report_error($sformatf("an access that met the core reset completed without pslverr (offset %0.3f)", offset));
    if (done && apb && error)
      report_error($sformatf("pslverr on an access that completed before the APB reset (offset %0.3f)", offset));
    if (done && !error && !write && value != ID_VALUE)
      report_error($sformatf("ID read across a reset returned %h", value));

    // First access after the resets end is answered normally
    apb_transfer(0, ADDRESS_LAMBDA, 0, 0, after, error, done);
    if (!done || error)
      report_error($sformatf("first APB access after the reset: done %0d pslverr %0d (kind %0d offset %0.3f)",
                             done, error, kind, offset));
    if (core) begin
      if (after != LAMBDA_RESET)
        report_error($sformatf("LAMBDA %h after a core reset (kind %0d offset %0.3f)", after, kind, offset));
    end
    else if (write && done && !error && apb_end_time < apb_reset_time) begin
      if (after != new_value)
        report_error($sformatf("LAMBDA %h after a completed write of %h", after, new_value));
    end
    else if (write) begin
      if (after != old_value && after != new_value)
        report_error($sformatf("LAMBDA %h after an abandoned write of %h over %h", after, new_value, old_value));
    end
    else if (after != old_value)
      report_error($sformatf("LAMBDA %h changed by an abandoned read", after));

    // No late replay
    repeat (6) @(posedge pclk);
    check_register(ADDRESS_LAMBDA, after, "LAMBDA a while after the reset");
  endtask

  // design review cases 11 and 14
  task automatic test_reset_sweep();
    bit [31:0] value;
    bit error;
    bit done;
    realtime access_time;
    int steps;
    bouzouki_cu list [$];

    // Calibrate the length of one access
    apb_transfer(0, ADDRESS_ID, 0, 0, value, error, done);
    access_time = apb_end_time - apb_setup_time;
    steps = int'((access_time + 2 * pclk_period) / clk_period) + 2;
    $display("APB access takes %0.1f ns, sweeping %0d points per reset kind", access_time, steps);

    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++) begin
        bit write = (step % 4) != 3;
        bit [31:0] old_value = 32'(random.range(1, 65535));
        bit [31:0] new_value = 32'(random.range(1, 65535));
        apb_write(ADDRESS_LAMBDA, old_value);
        sweep_point(kind, step * clk_period + clk_period * random.range(0, 99) / 100.0 - pclk_period, write,
                    old_value, new_value);
      end

    // Traffic still matches after the sweep
    model.reset_registers();
    program_registers();
    stimulus.split_percent = 60;
    add_tile(64, 64, list);
    run_session(list);
    check_error_and_status("after the reset sweep");
  endtask

  // design review case 12
  task automatic test_malformed();
    bouzouki_cu list [$];
    program_registers();
    set_traffic(5, 90, 20);
    stimulus.split_percent = 50;

    bad_header_percent = 40;
    add_tile(64, 64, list);
    run_session(list);
    check_error_and_status("after bad headers");
    apb_write(ADDRESS_ERROR, 32'h7);
    expected_error = 0;
    check_error_and_status("after clearing");

    bad_header_percent = 0;
    bad_descriptor_percent = 40;
    list.delete();
    add_tile(64, 64, list);
    run_session(list);
    check_error_and_status("after bad descriptors");
    apb_write(ADDRESS_ERROR, 32'h2);
    expected_error[1] = 0;
    check_error_and_status("after clearing");

    bad_descriptor_percent = 0;
    bad_prediction_count = 6;
    list.delete();
    add_tile(64, 64, list);
    run_session(list);
    check_error_and_status("after bad blocks");

    bad_header_percent = 30;
    bad_descriptor_percent = 30;
    list.delete();
    add_tile(64, 64, list);
    run_session(list);
    check_error_and_status("after all kinds");
    apb_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'b0010);
    check_error_and_status("after a write with the wrong byte strobe");
    apb_write(ADDRESS_ERROR, 32'h0000_0005);
    expected_error[0] = 0;
    expected_error[2] = 0;
    check_error_and_status("after clearing two bits");

    bad_header_percent = 0;
    bad_descriptor_percent = 0;
    bad_prediction_count = 0;
    test_tag67();
  endtask

  // Tags 6 and 7 name no candidate, so their check indexes past the store's per-candidate vectors.
  // Each goes just ahead of its CU's last block with that block's list and index, and the last block
  // is then held back, so that a block taken in its place would close the CU early.
  task automatic test_tag67();
    cu_plan_t plan = random_plan();
    cu_plan_t full = random_plan();

    set_traffic(0, 100, 10);
    held_block_cycles = 40;
    full.count = 6;
    full.bi_percent = 100;

    // Every count, both tags
    for (int tag = 6; tag < 8; tag++)
      for (int count = 1; count <= 6; count++) begin
        bouzouki_cu first [$];
        bouzouki_cu second [$];
        string when;

        plan.count = count;
        model.reset_registers();
        stimulus.start_tile(64, 64);
        first.push_back(stimulus.make_cu(region(0, 0, 4, 8), plan));
        stimulus.start_tile(64, 64);
        second.push_back(stimulus.make_cu(region(0, 0, 8, 8), full));
        second.push_back(stimulus.make_cu(region(8, 0, 4, 8), plan));

        // First CU after a core reset
        bad_tags.delete();
        bad_tags[0] = tag;
        core_reset_pulse(first);
        wait_session(20000);
        when = $sformatf("after tag %0d ahead of the last block of a count-%0d CU", tag, count);
        check_error_and_status({when, " after reset"});
        apb_write(ADDRESS_ERROR, 32'h4);
        expected_error[2] = 0;

        // After a six-candidate CU
        bad_tags.delete();
        bad_tags[1] = tag;
        run_session(second, 20000);
        check_error_and_status({when, " after a six-candidate CU"});
      end

    bad_tags.delete();
    held_block_cycles = 0;
  endtask

  // design review cases 2 and 18
  task automatic test_latency_long();
    bouzouki_cu list [$];
    program_registers();
    set_traffic(0, 100, 1400);
    stimulus.split_percent = 45;
    stimulus.count_maximum = 3;
    add_tile(64, 64, list);
    run_session(list, 400000);
    check_error_and_status("after long reconstruction latency");
  endtask

  // design review cases 3, 13 and 16
  task automatic test_ciip_refs();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();

    program_registers();
    set_traffic(0, 100, 400);
    plan.count = 2;
    plan.target_hypothesis = CIIP;
    plan.noise = 1;
    prediction_order = ORDER_BY_CANDIDATE;

    // Quad split, then a CTU to the right and a second CTU row, the last one split vertically
    stimulus.start_tile(128, 128);
    regions.push_back(region(0, 0, 32, 32));
    regions.push_back(region(32, 0, 32, 32));
    regions.push_back(region(0, 32, 32, 32));
    regions.push_back(region(32, 32, 32, 32));
    regions.push_back(region(64, 0, 32, 32));
    regions.push_back(region(96, 0, 32, 32));
    regions.push_back(region(64, 32, 32, 32));
    regions.push_back(region(96, 32, 32, 32));
    regions.push_back(region(0, 64, 32, 32));
    regions.push_back(region(32, 64, 32, 32));
    regions.push_back(region(0, 96, 32, 32));
    regions.push_back(region(32, 96, 32, 32));
    regions.push_back(region(64, 64, 32, 32));
    regions.push_back(region(64, 96, 32, 32));
    regions.push_back(region(96, 64, 32, 32));
    regions.push_back(region(96, 96, 32, 32));
    add_regions(regions, plan, list);

    // A tile one CTU wide, where the first CU of a CTU row borders the preceding CU
    regions.delete();
    stimulus.start_tile(64, 128);
    regions.push_back(region(0, 0, 32, 32));
    regions.push_back(region(32, 0, 32, 32));
    regions.push_back(region(0, 32, 32, 32));
    regions.push_back(region(32, 32, 32, 32));
    regions.push_back(region(0, 64, 32, 32));
    regions.push_back(region(32, 64, 32, 32));
    regions.push_back(region(0, 96, 16, 16));
    regions.push_back(region(16, 96, 16, 16));
    regions.push_back(region(0, 112, 32, 16));
    regions.push_back(region(32, 96, 32, 32));
    add_regions(regions, plan, list);

    run_session(list);
    foreach (list[i])
      if (list[i].count > 0 && list[i].winner_hypothesis != CIIP)
        $display("note: CU %0d at (%0d,%0d) is not won by CIIP", i, list[i].x, list[i].y);
    check_error_and_status("after the CIIP reference cases");

    // Reconstruction in the cycle of the last final block
    // Each CU's first group then meets the next CU's evaluation set load and is merged after it. The
    // groups come bottom row first, so the merge of the top-right CU of each 16x16 quad rewrites the
    // corner map word that holds the corner of the bottom-right CU, written earlier by the top-left CU.
    set_traffic(0, 100, 0);
    stimulus.shuffle_groups = 0;
    stimulus.half_group_percent = 0;
    plan.intra_weight = 3;
    list.delete();
    regions.delete();
    stimulus.start_tile(64, 64);

    // 8x8 CUs in z-order
    for (int index = 0; index < 64; index++) begin
      int column = 0;
      int row = 0;
      for (int level = 0; level < 3; level++) begin
        column += ((index >> (2 * level)) & 1) << level;
        row += ((index >> (2 * level + 1)) & 1) << level;
      end
      regions.push_back(region(8 * column, 8 * row, 8, 8));
    end
    add_regions(regions, plan, list);
    run_session(list);
    stimulus.shuffle_groups = 1;
    stimulus.half_group_percent = 30;

    foreach (list[i])
      if (list[i].x % 16 == 8 && list[i].y % 16 == 8 && list[i].winner_hypothesis != CIIP)
        report_error($sformatf("model: CIIP does not win CU %0d at (%0d,%0d), whose corner is under test", i,
                               list[i].x, list[i].y));
      else if (list[i].winner_hypothesis != CIIP)
        $display("note: CU %0d at (%0d,%0d) is not won by CIIP", i, list[i].x, list[i].y);
    check_error_and_status("after reconstruction at once");
  endtask

  // design review case 4
  task automatic test_range();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();
    cu_plan_t ciip_plan = random_plan();

    program_registers();
    set_traffic(0, 100, 20);
    stimulus.extreme_percent = 100;
    stimulus.split_percent = 55;
    stimulus.count_zero_percent = 20;
    add_tile(128, 64, list);
    run_session(list);

    // Lambda and the bits at the top of their fields
    model.lambda = random.range('h8000, 'hFFFF);
    write_registers();
    stimulus.extreme_bits_percent = 60;
    list.delete();
    add_tile(64, 64, list);
    run_session(list);

    // Inherited weight -2 on extreme samples, where the blend clips at 0
    list.delete();
    stimulus.start_tile(64, 64);
    plan.count = 2;
    plan.bi_percent = 100;
    plan.inherited = 4;
    plan.target_hypothesis = 4;
    regions.push_back(region(0, 0, 16, 16));
    regions.push_back(region(16, 0, 16, 16));
    regions.push_back(region(0, 16, 16, 16));
    regions.push_back(region(16, 16, 16, 16));
    add_regions(regions, plan, list);
    run_session(list);

    // Flat edges at the ends of the sample range
    // A 16x4 CU scales its top samples by 8 before the corner offset is added
    // back. A dark top edge beside a bright left one makes that sum carry from
    // bit 4 up to bit 13, and a bright top edge fills bits 9 to 12 with no carry
    // from below.
    model.lambda = 'h100;
    write_registers();
    list.delete();
    stimulus.start_tile(64, 64);
    stimulus.extreme_percent = 0;
    stimulus.extreme_bits_percent = 5;
    ciip_plan.count = 2;
    ciip_plan.target_hypothesis = CIIP;
    ciip_plan.noise = 1;
    plan = random_plan();
    plan.count = 0;
    plan.flat_level = 0;
    list.push_back(stimulus.make_cu(region(0, 0, 32, 16), plan));
    plan.flat_level = 1023;
    list.push_back(stimulus.make_cu(region(32, 0, 32, 16), plan));
    list.push_back(stimulus.make_cu(region(0, 16, 16, 16), plan));
    list.push_back(stimulus.make_cu(region(16, 16, 16, 4), ciip_plan));
    list.push_back(stimulus.make_cu(region(32, 16, 16, 16), plan));
    list.push_back(stimulus.make_cu(region(48, 16, 16, 4), ciip_plan));
    run_session(list);
    foreach (list[i])
      if (list[i].count > 0 && list[i].winner_hypothesis != CIIP)
        report_error($sformatf("model: CIIP does not win the flat-edge CU %0d", i));
    check_error_and_status("after extreme samples");
  endtask

  // design review cases 5 and 17
  task automatic test_masks();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();

    // low_delay clear
    model.reset_registers();
    model.lambda = 64;
    model.low_delay = 0;
    write_registers();
    set_traffic(0, 100, 20);
    stimulus.start_tile(64, 64);
    plan.exact = 1;
    plan.noise = 0;
    plan.count = 1;
    plan.bi_percent = 100;

    // 8x8: a non-inherited weight would be exact
    plan.inherited = 0;
    plan.target_hypothesis = 3;
    list.push_back(stimulus.make_cu(region(0, 0, 8, 8), plan));
    plan.target_hypothesis = 1;
    list.push_back(stimulus.make_cu(region(8, 0, 8, 8), plan));
    // 4x8 and 8x4: CIIP would be exact
    plan.target_hypothesis = CIIP;
    list.push_back(stimulus.make_cu(region(0, 8, 4, 8), plan));
    list.push_back(stimulus.make_cu(region(4, 8, 4, 8), plan));
    list.push_back(stimulus.make_cu(region(8, 8, 8, 4), plan));
    list.push_back(stimulus.make_cu(region(8, 12, 8, 4), plan));
    // 16x16 without low_delay: weights 10 and -2 would be exact
    plan.target_hypothesis = 3;
    list.push_back(stimulus.make_cu(region(16, 0, 16, 16), plan));
    plan.target_hypothesis = 4;
    list.push_back(stimulus.make_cu(region(0, 16, 16, 16), plan));
    // 8x8 whose inherited weight 1 is exact
    plan.inherited = 1;
    plan.target_hypothesis = 1;
    plan.count = 2;
    list.push_back(stimulus.make_cu(region(16, 16, 8, 8), plan));
    list.push_back(stimulus.make_cu(region(24, 16, 8, 8), plan));
    plan.count = 1;
    plan.inherited = 4;
    plan.target_hypothesis = 4;
    list.push_back(stimulus.make_cu(region(16, 24, 8, 8), plan));
    plan.inherited = 0;
    plan.target_hypothesis = 2;
    list.push_back(stimulus.make_cu(region(24, 24, 8, 8), plan));
    // 16x8 at 128 samples, under the BCW size
    plan.target_hypothesis = 1;
    list.push_back(stimulus.make_cu(region(32, 0, 16, 8), plan));
    run_session(list);

    foreach (list[i]) begin
      bouzouki_cu cu = list[i];
      if (cu.width * cu.height == 64 && cu.inherited[cu.winner_candidate] == 1
          && (cu.winner_hypothesis != 1 || cu.decision[31] != 1))
        report_error($sformatf("model: the exact inherited weight does not win CU %0d", i));
    end

    // low_delay set: the same shapes with every weight open at 256 samples
    model.low_delay = 1;
    write_registers();
    list.delete();
    stimulus.start_tile(64, 64);
    plan.count = 1;
    plan.inherited = 0;
    plan.target_hypothesis = 4;
    list.push_back(stimulus.make_cu(region(0, 0, 16, 16), plan));
    plan.target_hypothesis = 3;
    list.push_back(stimulus.make_cu(region(16, 0, 16, 16), plan));
    list.push_back(stimulus.make_cu(region(0, 16, 8, 8), plan));
    plan.target_hypothesis = CIIP;
    list.push_back(stimulus.make_cu(region(8, 16, 4, 8), plan));
    list.push_back(stimulus.make_cu(region(12, 16, 4, 8), plan));
    run_session(list);
    check_error_and_status("after the mask cases");
  endtask

  // design review case 15
  task automatic test_prefetch();
    bouzouki_cu list [$];
    region_t regions [$];
    cu_plan_t plan = random_plan();

    program_registers();
    set_traffic(0, 100, 20);
    plan.count = 6;
    stimulus.start_tile(64, 64);
    regions.push_back(region(0, 0, 32, 32));
    regions.push_back(region(32, 0, 8, 8));
    regions.push_back(region(40, 0, 8, 8));
    regions.push_back(region(32, 8, 8, 8));
    regions.push_back(region(40, 8, 8, 8));
    regions.push_back(region(48, 0, 16, 16));
    regions.push_back(region(32, 16, 32, 16));
    regions.push_back(region(0, 32, 32, 32));
    regions.push_back(region(32, 32, 8, 8));
    regions.push_back(region(40, 32, 8, 8));
    regions.push_back(region(32, 40, 16, 8));
    regions.push_back(region(48, 32, 16, 16));
    regions.push_back(region(32, 48, 32, 16));
    add_regions(regions, plan, list);
    load_session(list);

    // Originals are offered as soon as each header is in, so those of the CU in the next slot are taken
    // while the first one is evaluated
    while (pred_position == 0)
      @(posedge clk);
    if (orig_position < 2)
      report_error($sformatf("originals of only %0d CUs are complete when the first CU closes", orig_position));
    wait_session(200000);
    check_error_and_status("after prefetched originals");
  endtask

  // Watchdog
  initial begin
    #(250_000.0);
    fatal("watchdog: run did not finish");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()) * 977 + 64'(test_name[0]));
    model = new();
    stimulus = new(model, random);
    pclk_offset = 1.0 + random.range(0, 800) / 100.0;
    pclk_running = 1;
    scan_in = 16'(random.next());

    if (test_name == "reset_sweep")
      initial_reset(CORE_RESET_CYCLES, APB_RESET_CYCLES);
    else
      initial_reset(40, 4);
    check_registers("after reset");
    check_error_and_status("after reset");

    case (test_name)
      // Operation, Cost, Winner emission, Throughput and latency: the measured figures
      "workload": test_workload();
      // CU sizes from 4x4 to 64x64, count 0, uni and bi candidates, every block order, several CTU rows
      "mixed": test_mixed();
      // East handshakes held low at random, gaps on every input, records held until their CU is emitted,
      // reconstruction while an east port is held
      "backpressure": test_backpressure();
      // Resets: rst_n alone in mid-evaluation and in mid-emission, at its minimum length, the second with
      // scan_mode passing it straight through
      "reset_core": test_reset_core();
      // Resets: presetn alone in mid-traffic, register contents kept, also with scan_mode passing it straight
      // through
      "reset_apb": test_reset_apb();
      // Resets and APB crossing: each reset kind at each point of an access, from a minimum-length start
      "reset_sweep": test_reset_sweep();
      // Input checks and ERROR, blocks tagged candidate 6 or 7
      "malformed": test_malformed();
      // Reference sets: reconstruction returned later than one CU
      "latency_long": test_latency_long();
      // Planar prediction and Reference stores: CIIP winners at the corner and edge cases, and reconstruction
      // that meets a reference set load
      "ciip_refs": test_ciip_refs();
      // Winner emission and Cost at both ends of the 14-bit range
      "range": test_range();
      // Cost: hypotheses that cannot be coded, and the inherited weight at merge bits
      "masks": test_masks();
      // North originals sent ahead of their CU's evaluation
      "prefetch": test_prefetch();
      default: fatal({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
