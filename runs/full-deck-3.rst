full-deck-3: the kit's extra DRC rules on release 1.2's top
===========================================================

``make full-deck`` (``FULL_DECK_LEVEL`` at its default, ``opah_trk_eco``) writes a copy of
``signoff/opah_trk_eco.toml`` with ``[decks] extra_rules = true`` and ``patience = 4``, and runs
sign-off's ``drc`` alone with it (``SIGNOFF_ARGS="-j 4"``, on cores 0 to 3). It ran from 01:44 to 05:13
on 23 December on the top GDS of eco-1 (the development build of a4a8cff, whose stage digests equal
release-5's), beside the release runs release-6 and release-7 on other cores. The ECO stage of release-6
gave the same patched DEF and routed database as that build, byte for byte.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12515 s
           note: black boxes, not checked inside: tone_engine (passed in build/signoff/tone_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Every marker database is empty, and each of the six extra rule sets ends with ``Number of DRC errors for
maximum rule set: 0``. The rule files are those of full-deck-2 (the generated files differ only in
their paths), so the deck is the same 862 rules. The longest sets took 11,934 s (extra4) and 5,035 s
(extra0); in full-deck-1 on 1.0's top they took 15,006 s and 7,367 s beside other runs.

The partitions are black boxes here, as in full-deck-1, and the partition's report that the note names
is the development build's own sign-off run, which runs the extra rules on a partition (full-deck-2).
So the kit's extra rules have now passed on the partition's layout of 1.1 and 1.2 (full-deck-2) and on
1.2's top around it (this run). Density was not checked, as in both earlier runs. 1.1's top has not been
through the extra rules; it differs from 1.2's only in the 25 nets of the ECO.
