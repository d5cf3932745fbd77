long-drain-2: 1,000 shortest frames with the memory pin rules
==============================================================

The run repeats long-drain-1 on the RTL of the core reset repair (eb75301) with the testbench of
2536f89, whose memory models hold every macro to the specification's two pin rules. It ran in the
development checkout at 93ceaa2, beside release-14:

.. code-block:: text

   make long-drain CPUS=12-14 THREADS=3

The build took 1,272 s on three cores and the run 22 s. The drain loses no frame with the stalls at the
allowance, and no pin rule fired::

   [cycle 1036315] long_drain: 1000 frames drained, 741 stall cycles, 0 dropped so far
   [cycle 1039930] long_drain: 1002 frames started, 1002 sent, 0 dropped, 741 stall cycles
   BENCH PASS
   long_drain: frames sent 1002, frames dropped 0, of 1002 started, 741 stall cycles
   long_drain: PASS

The last frame is sent 7 cycles later than in long-drain-1 (cycle 1,039,930 against 1,039,923 on the
frozen RTL of 2fca6d5), and the thousandth frame drains 5 cycles later. Both runs pass at the same stall
count, and the cause of the shift between the two RTL trees was not traced. The run with one stall cycle
more, which long-drain-1 used to show the check failing, was not repeated.
