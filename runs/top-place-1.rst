top-place-1: test controls and res_ready
========================================

The top's first placement reported -6.91 ns. All but one group of failing paths ran from ``scan_en``
to the scan-enable pins of the swapped flops and to the partitions' ``scan_en`` pins, timed at the
functional period in the flow's constraint file, which leaves the test controls free so that one repair
covers every mode. The test controls hold still through capture and change only between 40 ns shift
cycles, so the flow's file now bounds them at 33 ns. The one real path was

.. code-block:: text

   res_ready -> u_result_drain/frames_sent[30]    -0.39 ns

under the 4.2 ns input budget. The frame counter now counts from the registered transfer. The next
placement, top-place-2, met setup by 0.44 ns.
