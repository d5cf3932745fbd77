te-place-3: R = 14 and the partition outline
============================================

The first synthesis counted 32,978 tone-engine cells at R = 16 against the specification's estimate
of 17,000. Two micro-rotations fewer in each CORDIC save about 1,700 cells, so R was set to 14, the
value within 14 to 18 nearest the estimate. The clean rebuild from the RTL of c592d9f gave:

.. code-block:: text

   synthesis           33,229 cells (about 32,200 without ABC buffers), 848,950 um2 with the macros
   floorplan at 54%    core 1803 x 862 um, die 1820 x 882 um
   scan                4 chains of 1,005 to 1,006 flops, stitched by location
   detailed placement  Design area 933186 um^2 60% utilization, wns max -0.28, tns max -24.47
   after clock tree    worst slack max 0.01, worst slack min 0.06, 379 hold buffers

The placed worst path runs from the ``rst_n`` pin through the test-mode bypass multiplexer into the
reset tree. The flow's own constraint file leaves ``test_mode`` free, so this path is timed there at
the functional period. Sign-off's functional mode holds ``test_mode`` at 0 and its shift mode runs at
40 ns, so it is not a functional miss, and it is gone once the tree is built. The count is 1.95 times
the estimate: the CORDICs take about 13,000 cells, the PI multipliers 3,600 and the phase and
dissipation stage 3,200, and IHP's flops with reset and scan are large. The outline grows from the
plan's 1.62 x 0.80 mm accordingly.
