antenna-trial-2: partition memory diodes from 150 um
====================================================

Why
---

rc-1 left one partition gate over 200 on the stricter antenna deck: 203.5 on Metal2 at two gate
shapes inside ``u_phase_memory`` at (377.4, 747.0 to 749.6) um. A development build of d82376e
(the flow of rc-1, ``make signoff SIGNOFF_ARGS="-j 4" CPUS=8-11`` in the development checkout) gave
the same two shapes at 203.5 on its base layout, after the ECO round and after the antenna round.

The gates sit 15 um inside the memory above its pins ``A_WEN`` (377.33 um) and ``A_REN``
(377.84 um). The route of ``u_phase_memory/u_sram/net12060``, which joins ``A_REN`` and ``A_MEN``,
runs 180 um on Metal2 from its driver ``u_phase_memory/u_sram/wire12065`` at (374.4, 553.6) um up to
the pins at y = 733.45 um, read from the DEF of the base layout. Its driver stands 181 to 184 um from
the pins, under the 300 um beyond which ``flow/tone_engine/diodes.tcl`` put a diode beside a memory
input before global routing, so the net had no diode at the pin. The antenna round after the ECO
rounds put its diodes 35 to 47 um away, where the router joins them above Metal2 and the stricter
deck does not credit them. The net named in rc-1's record, ``A_BIST_ADDR[0]`` (net11410), stands
4 um east of these gates; its route leaves the pin on Metal3 after 0.55 um of Metal2, and it already
had a diode from the 300 um rule.

The driver distances of the partition's 1,206 memory input pins (clock pins included), read from the
clock-tree database of the same build: 67 over 300 um, 47 from 200 to 300 um, 60 from 150 to 200 um.

Run
---

A clone of d82376e at ``/var/cache/opah-trk/trial1/main``, with the threshold in
``flow/tone_engine/diodes.tcl`` changed from 300 to 150 um and nothing else, built
``make tone_engine-closed CPUS=0-3`` from an empty build folder (15:11 to 16:12), and
``scripts/strict_antenna.sh`` ran on its final GDS. The code of that file is the code committed in
d18fd59; only its comment differs.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - d82376e (300 um)
     - trial (150 um)
   * - Memory diodes before global routing (2P / 1P)
     - 59 / 8
     - 150 / 24
   * - Router's own antenna diodes (two global routes)
     - 43 + 15
     - 49 + 14
   * - Antenna round diodes after the ECO round
     - 7 (gate unchanged at 203.5)
     - 1 (on the kit's rule)
   * - Stricter deck after the ECO round
     - 203.5, 2 gate shapes from 200 to 220
     - 0 items
   * - Flow's worst setup / hold after the ECO round (ns)
     - +0.18 / +0.06
     - +0.11 / +0.06

The partition loses about 0.07 ns of the flow's setup estimate, which the placement and routing
around the extra diodes account for; sign-off's timing was not run on this trial. The whole build and
sign-off of d18fd59 is the record run that follows it (rc-2).
