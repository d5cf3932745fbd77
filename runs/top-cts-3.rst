top-cts-3: the top with the registered BIST broadcast
=====================================================

The top was rebuilt from the RTL of 4e1f7f4, with the BIST broadcast registered once on its way up the
partition column, against the partition's timing views written from its routed and repaired database
(te-route-1 and its ECO round) rather than from its clock-tree database. Synthesis counted 5,724 cells,
the four partitions and four frame buffers among them. Placement met setup by 0.39 ns. After the clock
tree and repair, at both corners in one session, setup missed by 0.04 ns and hold met by 0.06 ns with
1,170 hold buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1170 hold buffers.
   worst slack max -0.04
   worst slack min 0.06

The BIST path that missed by 0.32 ns in top-cts-2 no longer limits the top. The remaining 0.04 ns was
not analysed in this run, and the top has not been routed.
