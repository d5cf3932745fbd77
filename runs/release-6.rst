release-6: the first release run of 1.2 (stopped at the hand-off views)
========================================================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=4-7`` ran in a fresh clone of commit fdd3c30 at
``/var/cache/opah-trk/rel12/main`` with an empty build folder, from 01:45 to 04:15 on 23 December, on a
15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and sign-off command 1.6d. Beside it
on cores 0 to 3, ``make full-deck`` ran on the development build's top of 1.2 (full-deck-3). ``make``
stopped with an error in ``make handoff``, before the sign-off of either top.

What it built
-------------

- The partition, with its ECO round, and its sign-off with the release bars beside the tops' build:

  .. code-block:: text

     PASS  record       19 of 19 items passed, 0 s
     figures: ... setup_slack_ns=0.18393 hold_slack_ns=0.056443 ... power_mw=89.82 ...
     SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

  These are release-5's partition figures.

- Release 1.1's top, with its two ECO rounds and its antenna round, and its views.
  ``make eco-base-check`` then printed ``eco-base-check: build equals runs/release-5_digests.txt``, so
  this third build folder, on a third day, gave 1.1's digest at every stage of both levels.
- 1.2's ECO on that top. Its patched DEF and its routed scratch database
  (``build/opah_trk_eco/patched.def`` and ``routed.odb``) have the same MD5 sums as those of eco-1's
  development build (168e06d2... and 55baaf30...).

Where it stopped
----------------

.. code-block:: text

   cp: cannot stat 'build/opah_trk_eco/opah_trk.lef': No such file or directory
   cp: cannot stat 'build/opah_trk_eco/opah_trk_slow.lib': No such file or directory
   ...
   FileNotFoundError: [Errno 2] No such file or directory: 'build/handoff/opah_trk/opah_trk.lef'
   make[1]: *** [Makefile:268: handoff] Error 1

The ``handoff`` rule named ``$(ECO_VIEW)``, the ECO's timing view, among its prerequisites, but the
Makefile defined ``ECO_VIEW`` 64 lines after that rule. make expands a rule's prerequisites as it reads
them, so the rule depended on an empty name and make never built 1.2's top views (``make -pn`` printed
``handoff: opah_trk-closed build/opah_trk/opah_trk_slow.lib opah_trk_eco``). The development build
had those views from a run of their own target, so eco-1 did not show it, and CI does not hand off.
Commit a407636 defines ``ECO_VIEW`` beside ``TOP_VIEW``, before the rule, and ``make -pn`` then
prints the view among the prerequisites. The release run of a407636 is release-7.

Not run
-------

Sign-off of 1.1's top and of 1.2's top, the project checks, current density and the views' clock
tree paths: ``make signoff`` stops when ``make handoff`` fails. The partition's full report was not
kept, since a later run in the same folder replaced it; its last lines are above.

The rest of the chain in the same folder
----------------------------------------

To find any further fault before the release run of a407636 reached it, the same folder took a407636
and ran ``make signoff SIGNOFF_ARGS="-j 4" CPUS=8-11`` from 04:20 to 05:45, without the release bars. make
ran the ECO stage again, then built 1.2's top views, handed off, and ran the rest with exit 0:

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS opah_trk_eco: 32 passed; not applicable: rebuilt, faults
   scan_shift: PASS (build/tone_engine/final.odb, build/opah_trk_eco/final.odb) in 704 s
   flat_timing: PASS ... in 532 s
   clock_tree_paths: PASS

The project checks and the layout checks ended with exit 0, and current density read
``current_density: PASS, worst ratio 0.8364, 0 items over, 0 problems``. Every sign-off figure of the three configurations equals eco-1's
(1.2's top: setup +0.0877 ns, hold +0.0265 ns, 25 nets rerouted, no cell added, removed, resized or
moved). This run is not a release run: its folder was not empty and it ran without ``--release``.
