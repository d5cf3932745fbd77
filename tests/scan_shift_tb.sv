// Scan shift check

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 5;
`endif
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 40.0;

  logic              clk;
  logic              pclk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef PARTITION
  tone_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .smp_valid    (1'b0),
    .smp_i        (16'h0),
    .smp_q        (16'h0),
    .smp_tone     (8'h0),
    .upd_valid    (),
    .upd_tone     (),
    .upd_word     (),
    .frame_start  (1'b0),
    .rpt_valid    (),
    .rpt_tone     (),
    .rpt_data     (),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .cfg_error    (),
    .bist_en      (1'b0),
    .bist_addr    (9'h0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_pattern (2'h0),
    .bist_compare (1'b0),
    .bist_fail    (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  opah_trk dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .smp_valid   (4'h0),
    .smp_i       (64'h0),
    .smp_q       (64'h0),
    .smp_tone    (32'h0),
    .tone_valid  (),
    .tone_index  (),
    .tone_word   (),
    .res_valid   (),
    .res_data    (),
    .res_last    (),
    .res_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );
`endif

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  // Shift on both clocks in phase, as the shift mode runs them
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end
  assign pclk = clk;

  initial begin
    int longest;
    int cycles;
    int failures;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_SHIFT FAIL: no +length%0d given", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < cycles; step++) pattern[chain][step] = $urandom_range(0, 1);
    end

    // Enter shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive each bit after a falling edge, and read the outputs just before the next rising edge,
    // where the output shows the bit shifted in at step - length
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][step];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain] && step < length[chain] + WINDOW) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3) $display("scan_shift: chain %0d gives %b at step %0d", chain, scan_out[chain], step);
          end else if (scan_out[chain] !== pattern[chain][step - length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) $display("scan_shift: chain %0d gives %b at step %0d, expected %b", chain,
                                                 scan_out[chain], step, pattern[chain][step - length[chain]]);
          end
        end
      end
      if (step > 0 && step % 1000 == 0) $display("scan_shift: step %0d", step);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops: %0d bits checked, %0d wrong, %0d unknown", chain, length[chain],
               checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain] || checked[chain] != WINDOW) failures++;
    end
    if (failures == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
