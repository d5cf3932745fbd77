// Reset synchronizers

module reset_control (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic apb_reset_n
);

  logic core_reset_sync_n;
  logic apb_reset_sync_n;

  // Synchronize assertion and release alike, so no macro enable changes off a clock edge
  sync_2ff u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  sync_2ff u_apb_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_reset_sync_n)
  );

  // Bypass the synchronizers in test mode
  assign core_reset_n = test_mode ? rst_n : core_reset_sync_n;
  assign apb_reset_n = test_mode ? presetn : apb_reset_sync_n;

endmodule
