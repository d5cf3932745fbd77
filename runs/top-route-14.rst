top-route-14: the core reset repair's top closed again
======================================================

The top was rebuilt from its clock tree with the flow of commit 7eb3867, on release-11's placement and
beside release-11's partition, and ``make signoff SIGNOFF_ARGS="--release -j 6" CPUS=4-7`` ran on the
result. The build folder was a copy of release-11's (``/var/cache/opah-trk/dev17/main``), brought to
7eb3867 with ``git pull``, with the top's results from ``4_1_cts`` on removed. The partition's flow is the
same at eb75301 and at 7eb3867 (see the ECO name lookup below), so its databases are those that 7eb3867
builds. The release run of 7eb3867 from a clean clone (release-12, started beside this one) gave the same
digest for every stage of the partition. Both levels passed sign-off with the release bars. The project's ``make macro-clocks`` failed on
the partition's fit memory, which release-11 had not reached, so this build is not a release.

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults

The far clock leaf
------------------

release-11's top failed ``clocks`` with 204.46 ps of slew at three frame-buffer registers at the typical
corner (limit 150). Their leaf ``clkbuf_4_13_0_clknet_tap_east_3_2`` stood at y 1603 um, and the three
registers near y 1305 um, on the other side of frame buffer bank 1. The routed leaf net was 1,072 um long
for a 300 um span (Metal3 441 um, Metal5 327 um, Metal4 272 um), so the slew came from the detour round
the memory. Every leaf of tap ``tap_east_3_2`` had been legalized onto the rows north of the bank.
``move_far_leaves`` in the clock stage brings such leaves back to their registers, and it had moved 11 of
them, but it skipped every leaf that also drove one of the tree builder's dummy loads (``clkload73`` to
``clkload77``), since a dummy is no register. Commit 76cca8d moves a dummy load (a cell whose outputs are
all open) with its leaf and takes the centre from the registers alone. The clock stage then moved 16
leaves, the five more being those with a dummy, and the worst register clock slew at the typical corner
fell to 89.6 ps (``u_frame_buffers/macro_read_address[0]``).

The ECO name lookup
-------------------

release-11's ``electrical`` miss (``u_frame_buffers/g_bank[1].u_bank/u_macro/A_DOUT[10]``, 64.69 fF
against 64) came from the ECO rounds, which looked a reported pin's instance up by its bare name and never
found the frame buffers, whose brackets the database escapes. 174c16a added the escaped brackets and
stopped on any name that it could not find. The first run of this build stopped there too, in the top's
first round::

   Error: eco.tcl, 15 eco: no instance for clkbuf_3_0_1_u_mbist_controller/controller_clk/X

The tree builder copies a net's slash into a buffer's name, and the database escapes that as well. Commit
7eb3867 takes the pin from STA's own ``get_pins`` and its instance from STA, and stops unless exactly one
pin matches. The partition's rounds do not split nets (``repair_round`` without a design margin), and its
memories have plain names, so they make the same decisions as before. The top's first round now buffered
one memory output and two memory input nets, split six nets at 90% of their limits and rerouted 67 nets.
The second round found nothing to do, and the antenna round put diodes on two gate shapes at 200.4. The
worst memory output load at sign-off is 44.88 fF (``g_bank[2]``, ``A_DOUT[8]``).

The fit memory's clock
----------------------

``make macro-clocks`` failed on the partition::

   tone_engine slow   u_fit_memory/u_sram/u_macro   2.187   2.136   +0.051   64 FAIL   clocked 51 ps after u_fit_memory/read_data[58]$_DFF_P_/CLK
   tone_engine fast   u_fit_memory/u_sram/u_macro   0.978   0.962   +0.016   64 FAIL   clocked 16 ps after u_fit_memory/read_data[36]$_DFF_P_/CLK

The specification asks that a memory's clock arrive no later than the registers that capture its read data.
The ECO rounds' ``advance_macro_clocks`` moves a late memory's clock pins up its chain of tree buffers, but
it skipped any memory whose clock pins hang on more than one net. The tree builder gave the single-port fit
memory's ``A_CLK`` and ``A_BIST_CLK`` delay chains of their own (``delaynet_4_clk`` and
``delaynet_10_clk``), so the fit memory was never moved. Release 1.3's partition met the rule with 31 ps to
spare, and whether its tree split the two pins was not checked. The next commit moves each clock net of a memory on
its own. In a trial of the partition's ECO rounds on this build's partition (``make tone_engine-closed``
from its routed database, in a copy of the folder) the first round moved both fit memory nets one buffer up,
from 0.054 ns behind its capture registers, and the loop and phase memories as before. On the trial's partition after
its second round, ``make macro-clocks`` (``MACRO_CLOCKS_LEVELS=tone_engine``) passed, with the fit memory
51 ps ahead of its capture registers at the slow corner and 31 ps at the fast, and the other three memories
as above. Nothing else was checked on the trial, and a new build of both levels must follow, since the
partition's views change with it.

.. code-block:: text

   eco: u_fit_memory/u_sram/u_macro clock pins A_CLK moved to u_fit_memory/u_sram/delaynet_3_clk, 0.054 ns after its capture registers before
   eco: u_fit_memory/u_sram/u_macro clock pins A_BIST_CLK moved to u_fit_memory/u_sram/delaynet_9_clk, 0.054 ns after its capture registers before
   tone_engine slow   u_fit_memory/u_sram/u_macro   2.085   2.136   -0.051   64 PASS
   tone_engine fast   u_fit_memory/u_sram/u_macro   0.931   0.962   -0.031   64 PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - release-11
     - top-route-14
   * - Sign-off with the release bars, partition / top
     - PASS / PASS
     - PASS / FAIL (``clocks``, ``electrical``)
     - PASS / PASS
   * - Top setup / hold
     - at least +0.18 / +0.05 ns
     - +0.383 / +0.062 ns
     - +0.354 / +0.061 ns
   * - Partition setup / hold
     - at least +0.174 / +0.046 ns
     - +0.340 / +0.062 ns
     - the same partition
   * - Top clock slew, typical corner
     - at most 150 ps
     - 204.46 ps
     - 89.57 ps
   * - Worst memory output load
     - at most 64 fF
     - 64.69 fF
     - 44.88 fF
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 393.25 / 90.19 mW
     - 393.09 / 90.19 mW
   * - IR drop, top / partition
     - within the locked limits
     - 0.35% / 0.07%
     - 0.34% / 0.07%
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - not run
     - +0.396 / +0.060 ns
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - not run
     - 0.358 ns
   * - Current density, top / partition (``make current-density``)
     - at most 0.70 of the limit
     - not run
     - 0.661 / 0.569
   * - Memories no later than their capture registers (``make macro-clocks``)
     - 0 ps or earlier
     - not run
     - fail, partition fit memory +51 ps slow, +16 ps fast; the other memories 34 to 318 ps ahead
   * - Views' clock tree paths, stricter antenna deck, spare cells
     - pass
     - antenna pass, the rest not run
     - pass, none over 200, 52 and 15 groups

The four-state, BIST fault and scan shift checks passed on both final netlists (scan shift in 1,249 s).
Sign-off's mutant draw left the same survivors as in release-11: at the top a clock inverted at a
partition's answer clock gate, ``'~read_cancel'`` stuck at 1 in ``state_memory`` and
``capture_enable[0]`` stuck at 1 in ``frame_buffers``, and in the partition ``u_loop_memory``'s
``read_request`` stuck at 1 and ``u_fit_memory``'s ``enable_q`` reset value stuck at 1. From the RTL, the
second and third only add reads whose data is not used or capture the same memory output again. The
others were not traced, and no test was added for any of them. The kit's extra rules on this top
(``make full-deck``) started at 00:55 beside the checks. The stage digests are in
``top-route-14_digests.txt`` (``make digests`` on this build).

Picture: ``top-route-14_opah_trk.png`` (``make pictures`` on this build's final GDS).
