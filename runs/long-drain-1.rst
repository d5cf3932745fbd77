long-drain-1: 1,000 consecutive shortest frames on the RTL
==========================================================

At the shortest frame a stall is never made up, so separate stalls add toward a dropped frame (second
review case R6). The specification gives the allowance as cumulative, 741 cycles at F = 1,024 and
R = 14, counted from the last time the stream was empty. The testbench run ``long_drain`` enables
1,024-cycle frames with all tones tracking and stalls ``res_ready`` once in each of frames 1 to 500, for
one or two cycles at a different word each time, so that the stalls add up to exactly 741 cycles. The
frames after them run with no slack left. It checks every drained word against the model as the
other runs do, then stops frames in mid-frame, lets the stream drain, and compares ``FRAMES_SENT`` and
``FRAMES_DROPPED`` with the frames started. The run is not one of sign-off's bench runs, which must stay
short. Sign-off's bench check on the changed testbench (``signoff run signoff/opah_trk.toml --only
design,bench``) passed, and the logs of its eleven runs are the same line for line as before.

The run was made on the frozen RTL (2fca6d5) with the testbench of this change, built by Verilator 5.046
with the kit's cell and macro models:

.. code-block:: text

   LONG_DRAIN_WORK=build/verif/long_drain make long-drain CPUS=4-7 THREADS=4

A run of 20 frames took 0.5 s, which put the full run at about 16 s. The full run took 19 s for
1,039,923 cycles, after a build of 444 s on four cores. Its last lines::

   [cycle 1036310] long_drain: 1000 frames drained, 741 stall cycles, 0 dropped so far
   [cycle 1039923] long_drain: 1002 frames started, 1002 sent, 0 dropped, 741 stall cycles
   BENCH PASS
   long_drain: frames sent 1002, frames dropped 0, of 1002 started, 741 stall cycles
   long_drain: PASS

Each of the 502 frames from frame 500 on ends its drain 2,052 cycles after its first slot, the last
cycle that the allowance leaves. To see the check fail, the same run was repeated with one stall cycle
more (``scripts/long_drain.sh 1000 742``). Frame 502 is then dropped whole, and the run fails with
"1 frames dropped after 742 stall cycles, allowance 741".

.. list-table::
   :header-rows: 1

   * - Stall cycles
     - Frames started
     - Frames sent
     - Frames dropped
     - Result
   * - 741 (the allowance)
     - 1,002
     - 1,002
     - 0
     - pass
   * - 742
     - 1,002
     - 1,001
     - 1 (frame 502)
     - fail, as the specification requires

Only the RTL was run, with zero delays and one seed, at F = 1,024. The netlists and longer frames, which
regain F - 1,024 cycles a frame, were not run.
