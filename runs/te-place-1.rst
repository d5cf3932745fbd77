te-place-1: host inputs and gain correction
===========================================

The first placement of the partition (R = 16, 32,203 cells) missed the clock by 3.28 ns. The report's
worst paths started at the partition's host-access pins, which fed the circle transform's selection
logic without a register, and ended in the one-cycle product-form gain correction:

.. code-block:: text

   cfg_addr[8] -> u_circle_transform/y_out[4]                          -3.28 ns (71 endpoints)
   cfg_write -> u_host_access/cfg_rdata[*]                             -0.40 ns
   u_cordic_vector/pair[7].u_stage/x_out[2]
     -> u_phase_dissipation/u_magnitude_correction/value_out[18]       -0.57 ns
   u_cordic_rotate/pair[7].u_stage/x_out[2] -> u_scale_x/value_out[16] -0.46 ns

The partition's port budget leaves 3.08 ns inside for a path from a pin, so every ``cfg_*`` input is
now captured at the pin on ``cfg_req`` and used only from that register. The four floor steps of the
gain correction became two multi-operand sums with the same result (proved over every 22-bit and
23-bit input), and the last carry-propagate add moved into the circle transform on the demodulation
path and into an extra cycle off the loop path for the magnitude. The tone-update latency did not
change. The next run, :doc:`te-place-2`, placed at -0.21 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - te-place-1
     - te-place-2
   * - WNS
     - -3.28 ns
     - -0.21 ns
   * - TNS
     - -257 ns
     - -7.21 ns
   * - Worst register-to-register path
     - -0.57 ns
     - +0.35 ns
