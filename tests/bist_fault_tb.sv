// Memory BIST fault check

`timescale 1ns / 1ps

module bist_fault_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [3:0]   smp_valid;
  logic [63:0]  smp_i;
  logic [63:0]  smp_q;
  logic [31:0]  smp_tone;
  logic [3:0]   tone_valid;
  logic [39:0]  tone_index;
  logic [127:0] tone_word;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_last;
  logic         res_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  opah_trk dut (.*);

  int cycle;
  int failures;

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    failures++;
    $display("BIST_FAULT FAIL: %s", message);
  endtask

  // Run one APB read
  task automatic apb_read(logic [15:0] address, output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    if (waits >= 2000) fail($sformatf("APB read of 0x%04h never completed", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] status;
    logic error;
    int started;
    int tries;

    if (!$value$plusargs("expect=%h", expected)) begin
      $display("BIST_FAULT FAIL: no +expect=MASK given");
      $finish;
    end
    $display("bist_fault: expecting fail bits 0x%05h", expected[19:0]);

    // Reset with the core idle
    rst_n = 1'b0;
    presetn = 1'b0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    smp_valid = '0;
    smp_i = '0;
    smp_q = '0;
    smp_tone = '0;
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);

    // Start the BIST and wait for its end
    #1;
    mbist_en = 1'b1;
    started = cycle;
    $display("bist_fault: mbist_en raised at cycle %0d", cycle);
    while (mbist_done !== 1'b1 && cycle < started + 12000) begin
      @(posedge clk);
      #1;
      if ((cycle - started) % 1000 == 0) $display("bist_fault: cycle %0d of the run", cycle - started);
    end
    if (mbist_done !== 1'b1) fail("mbist_done did not rise within 12,000 cycles");
    $display("bist_fault: mbist_done after %0d cycles, mbist_fail %b", cycle - started, mbist_fail);
    if (mbist_fail !== (expected[19:0] != 0)) fail($sformatf("mbist_fail is %b", mbist_fail));

    // Read the status, after the core answers
    repeat (10) @(posedge clk);
    tries = 0;
    do begin
      apb_read(16'h3818, status, error);
      tries++;
    end while (error !== 1'b0 && tries < 5);
    $display("bist_fault: MBIST_STATUS 0x%08h", status);
    if (error !== 1'b0) fail("MBIST_STATUS read answered PSLVERR");
    if (status !== {1'b1, expected[19:0] != 0, 10'd0, expected[19:0]}) begin
      fail($sformatf("MBIST_STATUS 0x%08h, expected 0x%08h", status, {1'b1, expected[19:0] != 0, 10'd0, expected[19:0]}));
    end

    if (failures == 0) $display("BIST_FAULT PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #400us;
    $display("BIST_FAULT FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
