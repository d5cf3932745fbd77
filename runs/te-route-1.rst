te-route-1: the partition to GDS
================================

The partition was rebuilt from the RTL of 4e1f7f4 and taken through global route, antenna repair,
detailed route, fill and GDS on four threads. Global routing found no overflow, with Metal2 at 56% and
Metal3 at 47% of their resources. Repair at global route took the estimated setup slack from -0.88 to
-0.41 ns with 223 buffers and 26 hold buffers. The stock antenna round left violations on long nets, so
the hook repairs them with a 30% ratio margin, which left none after two rounds of diodes and jumpers:

.. code-block:: text

   [INFO GRT-0012] Found 70 antenna violations.
   [INFO GRT-0015] Inserted 55 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   Completing 100% with 36 violations.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 28 minutes. Fill uses the plain fill cells only, because the kit's decap cells
break rule M1.b. The flow's final report, with OpenRCX parasitics and the flow's own constraint file,
gives setup slack +0.30 ns at the slow corner (the worst path again runs from ``rst_n`` through the
test-mode bypass) and +0.33 ns register to register, and hold +0.52 ns at the fast corner, on 985,071
um2 of cells and macros at 63% utilization. Sign-off's own timing, layout and deck checks on this
database were running when this record was written; their figures belong to the next record.
