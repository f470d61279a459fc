`timescale 1ns/1ps

// Four-state reset check: no control output may be X or Z once the resets have acted. Then blocks
// tagged candidate 6 and 7, whose check must read as a drop and not as X.
module xcheck_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = 12'h000;
  logic psel = 1'b0;
  logic penable = 1'b0;

  logic pred_valid = 1'b0;
  logic [233:0] pred_data = '0;
  logic cand_valid = 1'b0;
  logic [31:0] cand_data = 32'h0;
  logic orig_valid = 1'b0;
  logic [159:0] orig_data = '0;

  wire pred_ready;
  wire cand_ready;
  wire orig_ready;
  wire recon_ready;
  wire final_valid;
  wire [159:0] final_data;
  wire dec_valid;
  wire [63:0] dec_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [15:0] scan_out;

  int failures = 0;
  int sequence_failures = 0;
  bit checking = 1'b0;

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
    .recon_valid (1'b0),
    .recon_ready (recon_ready),
    .recon_data ({80{1'b0}}),
    .recon_x (12'h0),
    .recon_y (6'h0),
    .recon_column (1'b0),
    .recon_half (1'b0),
    .recon_last (1'b0),
    .final_valid (final_valid),
    .final_ready (1'b1),
    .final_data (final_data),
    .dec_valid (dec_valid),
    .dec_ready (1'b1),
    .dec_data (dec_data),
    .pclk (pclk),
    .presetn (presetn),
    .paddr (paddr),
    .psel (psel),
    .penable (penable),
    .pwrite (1'b0),
    .pwdata (32'h0),
    .pstrb (4'h0),
    .pprot (3'h0),
    .prdata (prdata),
    .pready (pready),
    .pslverr (pslverr),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (16'h0),
    .scan_out (scan_out)
  );

  always #0.4545 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // A reduction XOR is X when any bit is X or Z; Icarus mis-evaluates $isunknown of a concatenation here
  task automatic check(string when);
    if ((^{pred_ready, cand_ready, orig_ready, recon_ready, final_valid, dec_valid}) === 1'bx)
      report({"ready or valid unknown ", when});
    if ((^{pready, pslverr}) === 1'bx)
      report({"pready or pslverr unknown ", when});
    if ((^scan_out) === 1'bx)
      report({"scan_out unknown ", when});
  endtask

  task automatic report(string message);
    failures++;
    if (failures <= 10)
      $display("XCHECK %0t: %s", $time, message);
  endtask

  always @(posedge clk)
    if (checking)
      check("at a clk edge");

  always @(posedge pclk)
    if (checking)
      check("at a pclk edge");

  // East outputs
  int records = 0;
  int finals = 0;
  logic [63:0] record;
  logic [159:0] final_block [2];

  always @(posedge clk) begin
    if (dec_valid === 1'b1) begin
      record = dec_data;
      records++;
    end
    if (final_valid === 1'b1) begin
      if (finals < 2)
        final_block[finals] = final_data;
      finals++;
    end
  end

  task automatic sequence_report(string message);
    sequence_failures++;
    if (sequence_failures <= 10)
      $display("XCHECK %0t: %s", $time, message);
  endtask

  // West and north handshakes
  // A word goes up after a falling edge and is taken at the next rising edge once ready is high there.
  // Ready depends on registers alone, so it is read at the falling edge.
  task automatic send_word(input int port, input logic [233:0] word, input string name);
    int waited = 0;
    @(negedge clk);
    case (port)
      0: begin cand_data = word[31:0]; cand_valid = 1'b1; end
      1: begin orig_data = word[159:0]; orig_valid = 1'b1; end
      default: begin pred_data = word; pred_valid = 1'b1; end
    endcase
    while (waited < 2000 && (port == 0 ? cand_ready : port == 1 ? orig_ready : pred_ready) !== 1'b1) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 2000)
      sequence_report({name, " was never taken"});
    @(negedge clk);
    cand_valid = 1'b0;
    orig_valid = 1'b0;
    pred_valid = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    for (int waited = 0; waited < 100 && pready !== 1'b1; waited++)
      @(posedge pclk);
    if (pready !== 1'b1)
      sequence_report($sformatf("no answer to the access at %h", address));
    read_data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  function automatic logic [233:0] prediction(logic [2:0] candidate, logic [5:0] index, int level);
    logic [233:0] word = '0;
    word[233:231] = candidate;
    word[230] = 1'b0;
    word[229:224] = index;
    for (int k = 0; k < 16; k++)
      word[14 * k +: 14] = 14'(16 * (level + k));
    return word;
  endfunction

  // A 4x8 CU at (0,0) with one L0 candidate whose blocks are its originals times 16, so the cost is
  // the 20 merge bits at lambda 1024 and the final blocks are the originals. The tagged block carries
  // the list and index of block 1, which then waits 40 cycles.
  task automatic tagged_block(input logic [2:0] tag);
    logic [31:0] error_bits;
    logic [63:0] expected_record;
    logic [159:0] expected_final [2];
    string name;

    name = $sformatf("with tag %0d", tag);
    records = 0;
    finals = 0;
    expected_record = {26'd80, 3'd0, 3'd0, 1'b1, 1'b0, 3'd0, 10'd0, 4'd0, 2'd0, 2'd1, 9'd0};
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 16; k++)
        expected_final[b][10 * k +: 10] = 10'(100 * (b + 1) + k);

    send_word(0, {1'b1, 3'd1, 2'd0, 2'd1, 10'd0, 4'd0, 2'd1, 5'd0, 3'd0}, "header");
    send_word(0, {1'b0, 2'd1, 3'd0, 8'd20, 10'd100, 8'd0}, "descriptor");
    send_word(1, expected_final[0], "original block 0");
    send_word(1, expected_final[1], "original block 1");
    send_word(2, prediction(3'd0, 6'd0, 100), "block 0");
    send_word(2, prediction(tag, 6'd1, 900), {"block ", name});

    repeat (40) begin
      @(posedge clk);
      if (dec_valid !== 1'b0 || records != 0)
        sequence_report({"decision record while block 1 is held back, ", name});
    end
    apb_read(12'h018, error_bits);
    if (error_bits[2] !== 1'b1)
      sequence_report($sformatf("ERROR reads %h %s, bit 2 not set", error_bits, name));

    send_word(2, prediction(3'd0, 6'd1, 200), "block 1");
    for (int waited = 0; waited < 200 && finals < 2; waited++)
      @(posedge clk);
    if (records != 1 || record !== expected_record)
      sequence_report($sformatf("%0d records, the last %h, expected one %h, %s", records, record, expected_record, name));
    if (finals != 2 || final_block[0] !== expected_final[0] || final_block[1] !== expected_final[1])
      sequence_report($sformatf("%0d final blocks, expected two equal to the originals, %s", finals, name));
  endtask

  // Checks start once both resets have been held for their minimum lengths
  initial begin
    #25.0;
    checking = 1'b1;
    #11.0;
    rst_n = 1'b1;
    #4.0;
    presetn = 1'b1;

    // One register read after reset
    @(posedge pclk);
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    for (int waited = 0; waited < 100 && pready !== 1'b1; waited++)
      @(posedge pclk);
    if (pready !== 1'b1)
      report("no answer to the register read");
    psel <= 1'b0;
    penable <= 1'b0;

    repeat (200) @(posedge clk);

    // Tag 6 after the first reset, tag 7 after a core reset
    tagged_block(3'd6);
    @(negedge clk) rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tagged_block(3'd7);

    repeat (20) @(posedge clk);
    if (failures == 0 && sequence_failures == 0)
      $display("XCHECK PASS");
    else if (sequence_failures == 0)
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    else
      $display("XCHECK FAIL: %0d unknown control outputs, %0d failed checks with blocks tagged candidate 6 and 7",
               failures, sequence_failures);
    $finish;
  end
endmodule
