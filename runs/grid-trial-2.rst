grid-trial-2: current density held to the 125 C limit
=====================================================

The specification limits supply current density to 70% of the technology's DC limit at 125 C, at 1.25
times peak power. ``scripts/current_density.py`` had held every item to 70% of the process
specification's figures, which are rated for 11 years at 105 C. It now derates them to 125 C by
Black's equation (n = 2, 0.9 eV, a factor of 0.500, derived in the specification's power grid section).
Run again on the signed-off databases, it passes the partition and fails the top:

.. code-block:: text

   tone_engine (signoff-te-5):  current_density: PASS, worst ratio 0.5065, 0 items over, 0 problems
   opah_trk (signoff-top-5):    VSS   TopMetal1    14795     4   1.1619    24.3875   4.000 um  (57.51, 1400.80)
                                current_density: FAIL, worst ratio 1.1619, 4 items over, 0 problems

The four items over the limit are VSS TopMetal1 segments at x = 57.5 um, one beside each west tap
(y = 478, 1401, 2323 and 3245 um). The next ones are the VSS straps 50 um further east (0.76) and the VDD
straps at x = 82.5 um (0.69). These are not top straps but the partitions' own TopMetal1 pins, which the
top's map includes. Each tap feeds one 24 um TopMetal2 strap at a partition's middle, and the pins that
cross that strap take the current down into the partition.

Reading the current map along a pin shows how sign-off's solver models a partition. The current on each
pin grows from every TopVia2 landing toward the pin's centre, at the partition's middle height, and falls
to almost nothing beyond it: the partition's current is drawn at the centres of its pins, which are
joined there. The pins nearest the tap strap therefore carry most of it, 18 mA in the last segment of
the worst one, against 0.15 mA in a pin 950 um further east. A flat analysis with the partition's own
grid would spread this current through the partition's Metal1 rails, so the map is pessimistic near the
taps. It is the sign-off map, and the grid was sized against it.

Trials
------

Each trial replaced the grid and taps of top-route-5's routed database (``flow/opah_trk/regrid.tcl``)
and ran ``signoff run --only power,ir`` and the script on it, with the partition's views of signoff-te-5.
Drops are at 1.25 times the workload (391.6 mW).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD drop
     - VSS drop
     - Worst item
   * - base
     - top-route-5's grid laid again
     - 0.710%
     - 0.651%
     - 1.16, partition pin beside a west tap
   * - west bus
     - an 11 um TopMetal1 bus for each rail in the west strip (x = 7 to 18 and 22 to 33 um), joining every
       TopMetal2 strap, with the top's 4 um straps moved to start east of it
     - 0.572%
     - 0.537%
     - 1.07, same place

The bus carries part of the current between the TopMetal2 straps along the west edge and lowers the drop
by a fifth, but the pins under the tap straps still take most of each partition's current. A first
attempt with 12 um straps at x = 7 to 35 um lost the VDD bus without an error, because pdngen drops a
strap that reaches the partitions' halo, and another with the bus laid over the top's existing 4 um
straps lost both.

Fix
---

The cause is the width of the partition's pins where the current enters them, so the fix is in the
partition's grid (``flow/tone_engine/grid.tcl``): the three TopMetal1 straps of each rail nearest its west
edge are 14 um wide, the rest stay 4 um. The top keeps the west bus. Under every strap, at both levels,
the via stacks down to Metal1 are limited to ten cuts across (``-max_columns 10``), as under a 4 um
strap, so the wider straps block no more Metal2 to Metal5 tracks in the partition's ingress region or
the top's west strip. The partition and the top were then rebuilt by ``make`` (te-route-3 and
top-route-6), and their whole sign-off runs and the script's results are in those records.
