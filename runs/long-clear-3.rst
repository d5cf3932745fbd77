long-clear-3: FRAMES_DROPPED cleared at saturation with the memory pin rules
=============================================================================

The run repeats long-clear-2 on the RTL of the core reset repair (eb75301) with the testbench of
2536f89, whose memory models hold every macro to the specification's two pin rules. It ran in the
development checkout at 93ceaa2, beside release-14:

.. code-block:: text

   make long-clear CPUS=4-7

.. code-block:: text

   [cycle 67121722] dropped_saturation: 65535 frames dropped, FRAMES_DROPPED reads 65535
   [cycle 67129918] dropped_saturation: FRAMES_DROPPED reached 65535 by real drops alone and held there for 8 more
   [cycle 67133074] dropped_saturation: 65546 frames dropped, FRAMES_DROPPED read 0 after the clear and 3 after 3 more frames
   BENCH PASS
   long_clear: PASS

The cycle numbers equal long-clear-2's, and no pin rule fired (the testbench fails the run on the first
one). The build took 1,283 s on four cores and the run 1,431 s, against long-clear-2's 656 s, with the
release run and the top's extra DRC rules on other cores of the host. How much of that the memory
models add was not measured.
