antenna-trial-1: the repaired antenna round on release-4's top
==============================================================

After release-4 (``runs/release-4.rst``), ``flow/antenna_eco.tcl`` gained a repair step: after its detailed
route, the router's antenna repair with the ECO rounds' 30% margin, a detailed route again where it adds
diodes, and an error if the router's check still fails. This run tried that round in the development
build folder, on a copy of release-4's build, with the flow of commit 10f64fd.

- The top's ECO results were removed and ``make opah_trk-closed`` made the two ECO rounds again from
  release-4's routed top (18 minutes). The stricter deck then listed the same six gate shapes over 200 as
  release-4 before its round (214.4 at frame-buffer memories 2 and 3, 201.6 at ``u_frame_buffers/_1049_``),
  so the rounds repeated.
- ``make opah_trk-antenna-eco`` put the same seven diodes as release-4. Its repair step added one diode in
  its first round and none in the second, and the router's check then read 0 nets and 0 pins over the
  rule.
- ``signoff run signoff/opah_trk.toml --only antenna`` on the result: PASS (1 of 1 items).
- The stricter deck on the result's GDS (``scripts/strict_antenna.sh``): 0 items, no gate over 200, where
  release-2 read 214.4 and release-4 530.9.

Not run on this database: the rest of sign-off (timing, DRC, LVS, power, IR and the others), the
hand-off views and the project's other checks. The partition is release-4's, whose own round left no gate
over 200 and which passed sign-off there. The round stays out of ``make`` until a release run shows it
with every check.
