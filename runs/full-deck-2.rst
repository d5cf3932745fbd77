full-deck-2: the kit's extra DRC rules on the partition's layout
===============================================================

``make full-deck FULL_DECK_LEVEL=tone_engine`` writes a copy of ``signoff/tone_engine.toml`` with a
``[decks]`` table of ``extra_rules = true`` and ``patience = 4``, and runs sign-off's ``drc`` alone
with it (``-j 4``). It ran on the development build of a4a8cff, whose stage digests equal release-5's
(``runs/release-5_digests.txt``), so the GDS is the partition of releases 1.1 and 1.2.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1928 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules, the main and the extra rule sets, and every marker database is empty.
The memories are the kit's black boxes, and density was not checked.

The partition's sign-off runs outside a release also run the extra rules, since they are only left out
at a release of over 10,000 cells. The development build's own partition run of the same GDS ran the
same 862 rules with no marker (extra0 to extra5 in its drc folder, 2,048 s for the longest set), so
full-deck-1's remark that the extra rules had not been run on a partition layout held only for the
release runs' reports.
