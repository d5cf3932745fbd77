te-place-2: reset recovery
==========================

With the host inputs registered, every one of the 26 failing endpoints of the partition's placement
was a recovery check on a reset pin:

.. code-block:: text

   rst_n -> u_repeat_detector/history_taken[14]/RESET_B    -0.21 ns
   rst_n -> u_phase_memory/read_enable_q/D                 -0.20 ns

The reset arrives from the top's synchronizer with the same 5.0 ns outside budget as every other port,
which leaves 3.08 ns for a tree to about 4,000 reset pins. The partition now registers ``rst_n`` once
at its pin, bypassed in test mode, so that its tree has a whole cycle (commit cc74663). After the
clock tree and repair (te-cts-1) the partition met setup by 0.01 ns and hold by 0.06 ns, with 347 hold
buffers and 63% utilization.
