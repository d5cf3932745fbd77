long-clear-1: FRAMES_DROPPED cleared at saturation on 1.2's RTL
===============================================================

A saturated ``FRAMES_DROPPED`` needs 65,535 dropped frames of at least 1,024 cycles, about 67 million
cycles, which is beyond the time of sign-off's bench runs (design review case E5). The testbench run
``dropped_saturation`` of ``eco/tb.patch`` enables 1,024-cycle frames with ``res_ready`` held low, so that
every frame after the first finds no empty buffer and is dropped. It reads the count every 4,096 drops and
at 65,534 and 65,535, checks that eight more drops leave it at 65,535, then writes the register, checks
that it reads 0, and checks that three more frames count 3. The count got to 65,535 by real drops alone,
with no preload or deposit.

``scripts/long_clear.sh`` (``make long-clear``) built the testbench with Verilator 5.046 on 1.2's RTL
(``make eco-src`` of this change) and ran it on one thread, at about 98,000 cycles a second. It was run
directly with its work folder outside the build folder, since the make target first writes the patched
sources afresh:

.. code-block:: text

   [cycle 67120703] dropped_saturation: 65534 frames dropped, FRAMES_DROPPED reads 65534
   [cycle 67121722] dropped_saturation: 65535 frames dropped, FRAMES_DROPPED reads 65535
   [cycle 67129918] dropped_saturation: 65543 frames dropped, FRAMES_DROPPED reads 65535
   [cycle 67129918] dropped_saturation: FRAMES_DROPPED reached 65535 by real drops alone and held there for 8 more
   [cycle 67133074] dropped_saturation: 65546 frames dropped, FRAMES_DROPPED read 0 after the clear and 3 after 3 more frames
   BENCH PASS

The build took 868 s and the run 757 s. On 1.1's RTL a short run of the same test (``+drops=20``) fails
with ``FRAMES_DROPPED reads 28 after the clear``. Saturation of a ``SLOT_ERRORS`` lane (255 breaks) and
its clear are in sign-off's bench run ``clears``.
