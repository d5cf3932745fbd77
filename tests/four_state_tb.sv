// Four-state control output check

`timescale 1ns / 1ps

module four_state_tb;

  localparam int TRAFFIC_CYCLES = 2600;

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

  int  cycle;
  int  failures;
  bit  core_checking;
  bit  apb_checking;
  int  tone_updates;
  int  result_words;
  int  frame_ends;
  int  report_count;
  int  ack_count;

  logic [3:0] upd_valid;
  logic [3:0] rpt_valid;
  logic [3:0] cfg_ack;
  logic [3:0] cfg_error;
  logic [15:0] bist_fail;

  // Tap the partition pins by name, which RTL and netlists share
  assign upd_valid = {dut.u_engine3.upd_valid, dut.u_engine2.upd_valid, dut.u_engine1.upd_valid, dut.u_engine0.upd_valid};
  assign rpt_valid = {dut.u_engine3.rpt_valid, dut.u_engine2.rpt_valid, dut.u_engine1.rpt_valid, dut.u_engine0.rpt_valid};
  assign cfg_ack = {dut.u_engine3.cfg_ack, dut.u_engine2.cfg_ack, dut.u_engine1.cfg_ack, dut.u_engine0.cfg_ack};
  assign cfg_error = {dut.u_engine3.cfg_error, dut.u_engine2.cfg_error, dut.u_engine1.cfg_error, dut.u_engine0.cfg_error};
  assign bist_fail = {dut.u_engine3.bist_fail, dut.u_engine2.bist_fail, dut.u_engine1.bist_fail, dut.u_engine0.bist_fail};

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  // Count unknown values of each checked output
  string names [13] = '{"tone_valid", "res_valid", "res_last", "mbist_done", "mbist_fail", "scan_out",
                        "u_engine*.upd_valid", "u_engine*.rpt_valid", "u_engine*.cfg_ack", "u_engine*.cfg_error",
                        "u_engine*.bist_fail", "apb_pready", "apb_pslverr"};
  int unknown_cycles [13];

  task automatic report_unknown(int index, string value);
    failures++;
    unknown_cycles[index]++;
    if (failures <= 20) $display("FOUR_STATE X: %s = %s at cycle %0d (%0t)", names[index], value, cycle, $time);
  endtask

  // Check the core clock outputs once a cycle
  always @(negedge clk) begin
    cycle++;
    if (core_checking) begin
      if ($isunknown(tone_valid)) report_unknown(0, $sformatf("%b", tone_valid));
      if ($isunknown(res_valid)) report_unknown(1, $sformatf("%b", res_valid));
      if ($isunknown(res_last)) report_unknown(2, $sformatf("%b", res_last));
      if ($isunknown(mbist_done)) report_unknown(3, $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail)) report_unknown(4, $sformatf("%b", mbist_fail));
      if ($isunknown(scan_out)) report_unknown(5, $sformatf("%b", scan_out));
      if ($isunknown(upd_valid)) report_unknown(6, $sformatf("%b", upd_valid));
      if ($isunknown(rpt_valid)) report_unknown(7, $sformatf("%b", rpt_valid));
      if ($isunknown(cfg_ack)) report_unknown(8, $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_error)) report_unknown(9, $sformatf("%b", cfg_error));
      if ($isunknown(bist_fail)) report_unknown(10, $sformatf("%b", bist_fail));
      if (!$isunknown(tone_valid)) tone_updates += $countones(tone_valid);
      if (!$isunknown(rpt_valid)) report_count += $countones(rpt_valid);
      if (!$isunknown(cfg_ack)) ack_count += $countones(cfg_ack);
      if (res_valid === 1'b1 && res_ready) result_words++;
      if (res_valid === 1'b1 && res_ready && res_last === 1'b1) frame_ends++;
    end
  end

  // Show progress
  always @(posedge clk) begin
    if (core_checking && cycle % 500 == 0) begin
      $display("four_state: cycle %0d, %0d tone updates, %0d result words", cycle, tone_updates, result_words);
    end
  end

  // Check the APB outputs once a pclk cycle
  always @(negedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) report_unknown(11, $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown(12, $sformatf("%b", apb_pslverr));
    end
  end

  // Drive four lanes of ascending slots with random samples
  logic [7:0] next_tone [4];
  always @(posedge clk) begin
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      smp_tone[8*lane +: 8] <= next_tone[lane];
      next_tone[lane] <= next_tone[lane] + 8'd1;
      smp_valid[lane] <= ($urandom_range(0, 9) != 0);
      smp_i[16*lane +: 16] <= 16'($urandom);
      smp_q[16*lane +: 16] <= 16'($urandom);
    end
  end

  // Run one APB transfer
  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("four_state: APB %s 0x%04h, %0d wait states, PSLVERR %b", write ? "write" : "read", address, waits, error);
    if (waits >= 2000) begin
      failures++;
      $display("FOUR_STATE FAIL: APB access to 0x%04h never completed", address);
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    int tries;

    // Hold both resets with every input known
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
    for (int lane = 0; lane < 4; lane++) next_tone[lane] = 8'($urandom);
    $display("four_state: resets asserted");
    repeat (20) @(posedge clk);

    // Release both resets and start checking
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    core_checking = 1'b1;
    apb_checking = 1'b1;
    $display("four_state: resets released at cycle %0d, checking control outputs", cycle);

    // Wait for the core to answer, then configure and read back
    tries = 0;
    do begin
      apb_transfer(1'b0, 16'h3800, '0, rdata, error);
      tries++;
    end while (error !== 1'b0 && tries < 10);
    if ($isunknown(rdata)) begin
      failures++;
      $display("FOUR_STATE X: ID reads %b", rdata);
    end
    $display("four_state: ID reads 0x%08h", rdata);
    apb_transfer(1'b1, 16'h3C04, 32'h0000_0100, rdata, error);
    apb_transfer(1'b1, 16'h3C00, 32'h1, rdata, error);
    apb_transfer(1'b1, 16'h7C00, 32'h1, rdata, error);
    apb_transfer(1'b1, 16'hBC00, 32'h1, rdata, error);
    apb_transfer(1'b1, 16'hFC00, 32'h1, rdata, error);
    apb_transfer(1'b1, 16'h3804, 32'h1, rdata, error);
    apb_transfer(1'b0, 16'h8414, '0, rdata, error);
    apb_transfer(1'b0, 16'h5000, '0, rdata, error);

    // Let a frame fill and drain
    while (cycle < TRAFFIC_CYCLES && frame_ends == 0) @(negedge clk);
    apb_transfer(1'b0, 16'h3814, '0, rdata, error);
    apb_transfer(1'b0, 16'h3818, '0, rdata, error);

    $display("four_state: %0d cycles, %0d tone updates, %0d reports, %0d cfg_ack, %0d result words, %0d res_last",
             cycle, tone_updates, report_count, ack_count, result_words, frame_ends);
    if (tone_updates == 0 || report_count == 0 || ack_count == 0 || result_words == 0 || frame_ends == 0) begin
      failures++;
      $display("FOUR_STATE FAIL: the traffic did not reach every output it should");
    end
    for (int index = 0; index < 13; index++) begin
      if (unknown_cycles[index]) $display("four_state: %s unknown in %0d cycles", names[index], unknown_cycles[index]);
    end
    if (failures == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL: %0d unknown values or faults", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FOUR_STATE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
