top-cts-2: BIST broadcast up the column
=======================================

After the top's clock tree and repair, setup missed by 0.32 ns (0.41 ns timed at both corners in one
session), with 1,270 hold buffers. The worst path ran from ``u_mbist_controller/bist_addr[7]`` at the
south edge to ``u_engine0`` at the top of the partition column, about 3 mm away. The tree also delays
the top's own registers by about 5 ns to match the partitions' internal insertion delay of 2.1 to
2.3 ns, so the controller's launch and the partition's capture are far apart. The BIST bus to the
partitions now takes one register stage (commit 4e1f7f4); the frame buffers beside the controller
take it directly, and the fail bits still arrive inside the controller's 8-cycle window. The top has
not been placed again with this change.
