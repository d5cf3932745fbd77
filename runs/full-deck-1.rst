full-deck-1: the kit's extra DRC rules on release 1.0's top
===========================================================

``make full-deck`` writes a copy of ``signoff/opah_trk.toml`` with ``extra_rules = true`` and
``patience = 4`` and runs sign-off's ``drc`` alone with it. It ran on release-3's top GDS (release 1.0,
5369ae8) in that run's clone, beside other runs, in 15,899 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15899 s
           note: black boxes, not checked inside: tone_engine (passed in build/signoff/tone_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules and every marker database is empty. The longest rule sets took 7,367 s
and 15,006 s. The partitions are black boxes here, and the partition's report that it names is a
release run, which leaves the extra rules out too, so the extra rules have not been run on the partition
layout of 1.0. Density was not checked. Release 1.1's GDS has not been through the full deck yet.
