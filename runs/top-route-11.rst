top-route-11: the top on partition views without the port's driving cell
=========================================================================

The partition's sign-off constraints drive every partition input from ``sg13g2_buf_2``, the clock too,
and the view script removed that driver with ``set_drive 0``. A probe on te-route-4's routed partition
at the slow corner, with sign-off's parasitics, showed that ``set_drive 0`` leaves a driving cell in
place: the arrival at ``u_circle_transform/z_out[8]``'s clock pin stayed at 2.200 ns after it, and fell
to 1.690 ns once the constraints were read with ``set_driving_cell`` made a no-op. So
``write_timing_model`` had counted ``sg13g2_buf_2`` into every arc, the clock's too, and the top's tree
was balanced to a partition 0.49 ns later than its layout. a67dd22 writes the views so. The mean
register clock inside the partition's views moved as below:

.. code-block:: text

   slow old mean 2.109 min 1.981 max 2.150    new mean 1.622 min 1.495 max 1.664
   typ  old mean 1.331 min 1.247 max 1.360    new mean 1.056 min 0.973 max 1.085
   fast old mean 0.900 min 0.842 max 0.923    new mean 0.748 min 0.690 max 0.771

Run
---

te-route-4's partition with the views written again (``make tone_engine-abstract``), and the top of
top-route-10 built again from its placement (the stock flow's clock tree stage on, ``make
opah_trk-closed CPUS=11-14``) from 15:55 to 16:51 on 23 December, then ``signoff run
signoff/opah_trk.toml -j 4``, ``make flat-timing``, ``make register-clocks``, ``make macro-clocks`` and
``make current-density``. The placement was made against the old views. The register trunk needs no
padding now (top-route-10 had put 0.467 ns of delay cells and buffers ahead of it):

.. code-block:: text

   clock trunk: partition pins at 1.719 ns, 1.622 ns inside, registers at 3.361 ns, -0.020 ns short
   clock trunk: registers at 3.353 ns against 3.341

After global routing the flow read setup +0.12 and hold -0.06 ns with 56 hold endpoints (top-route-10:
+0.02 and -0.06 ns, 207 endpoints). The two ECO rounds put 55 and 2 hold buffers, and the antenna
round found no gate over 200.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-11
     - 1.3's bar
   * - Top setup / hold at sign-off (ns)
     - +0.324 / +0.062
     - +0.323 / +0.056
     - at least +0.18 / +0.05
   * - Flat timing setup / hold (ns)
     - +0.364 / +0.070
     - +0.364 / +0.031
     - at least +0.18 / +0.04
   * - Register clock skew, slow (ns)
     - 0.296
     - 0.288
     - at most 0.40
   * - Power (mW)
     - 390.26
     - 390.06
     - at most 396.6
   * - Current density, top
     - 0.616
     - 0.617
     - at most 0.70

Sign-off ended ``SIGNOFF PASS opah_trk: 31 passed``, with sign-off's register skew at 0.255 ns and IR
drop 0.33%. ``make macro-clocks`` and ``make register-clocks`` passed. The register-clocks table now
shows the top's registers level with the partitions': at the slow corner the largest difference across
a partition port is +0.289 ns into a partition and -0.290 ns out of one.

``make flat-timing`` failed on 1.3's hold bar (the check's bars of 581a798) at the fast corner in every
mode, across a partition edge:

.. code-block:: text

   func fast    hold boundary    0.031 ns  top to u_engine3: u_sample_ingress/lane_q[60]$_DFF_P_/Q -> u_engine3/u_input_register/slot_q[12]$_DFF_P_/D

Sign-off read the same path through the view at +0.063 ns. In the flat run the partition's own tree
(0.81 ns to that register) takes the late derate of 1.05 in the capture clock, and the view's hold arc
(0.613 ns) holds that tree at its nominal delay, which the top's derate of cell delays does not reach.
The difference is 5% of the partition's internal clock, about 0.04 ns at the fast corner. The next
commit, d260c55, adds that variation to every check arc of the views (``flow/liberty_view.py``,
``--check-ocv 0.05``: +38.6 ps at fast, +83.2 ps at slow). Read again on this layout with the new fast
view (OpenROAD, sign-off's fast parasitics, ``constraints/opah_trk/func.sdc``), the path reads +0.02 ns,
so the top's repair now sees it. The stricter antenna deck ran on the closed GDS inside the antenna round
and found no gate over 200; ``make strict-antenna`` was stopped for top-route-12 and did not finish.
