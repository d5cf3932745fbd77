project-checks-2: the project's checks on the final netlists
==============================================================

``make checks`` ran on the final databases of signoff-te-4 (the partition's ECO database) and of the
top's ECO database of top-route-1, with their final netlists (``6_final.v`` of each flow variant
``eco``), on cores 7 to 10 beside the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
     - Wall time
   * - ``four_state.sh``
     - RTL
     - pass, 2,389 cycles, 8,172 tone updates, 1,056 result words, one ``res_last``
     - 5 s
   * - ``four_state.sh``
     - final netlists of the top and the partition
     - pass, the same counts; ``scan_out`` is now known from reset on, since every partition chain ends
       on a register with a reset (te-route-2)
     - 122 s
   * - ``bist_fault.sh``
     - RTL
     - pass: good memories pass, and one forced fault each in ``u_engine1``'s tone word memory,
       ``u_engine2``'s circle fit memory and frame buffer bank 3 fails exactly that macro's bit
     - 21 s
   * - ``bist_fault.sh``
     - final netlists
     - pass, the same four cases
     - 401 s
   * - ``scan_shift.sh``
     - partition final database
     - pass, chains of 947, 947, 947 and 948 flops, 256 bits each, none wrong or unknown
     - 24 s
   * - ``scan_shift.sh``
     - top final database over the partition's
     - pass, chains of 4,149, 4,149, 4,149, 4,154 and 94 flops, 256 bits each, none wrong or unknown
     - 720 s

Each check was shown failing on a broken input in project-checks-1; those demonstrations were not
repeated here. The top's chains in this database still run through their top segment first; the flow now
stitches the segment after the partitions (see signoff-top-1), and the checks must run again on that
build.
