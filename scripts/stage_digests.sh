#!/bin/bash
# Stage digests
# Usage: scripts/stage_digests.sh [BUILD]
# Prints the MD5 digest of each stage's database of both levels, so that two builds can be
# compared file by file. A missing stage file fails. The global-route database is left out: its
# bytes differ from build to build while its cells, nets and the routed result do not (repeat-1).
# A GDS is digested with its time stamps cleared.
build=${1:-build}
status=0
echo "stage digests of $build"
for block in tone_engine opah_trk; do
  base=$build/$block/results/ihp-sg13g2/$block/base
  eco=$build/$block/results/ihp-sg13g2/$block/eco
  for file in $base/1_2_yosys.v $base/2_floorplan.odb $base/3_3_place_gp.odb $base/3_place.odb \
      $base/4_cts.odb $base/5_route.odb $base/6_final.odb \
      $eco/6_final.odb $eco/6_final.def $eco/6_final.gds \
      $build/$block/${block}_slow.lib $build/$block/${block}_fast.lib $build/$block/${block}_typ.lib; do
    if [ -f "$file" ] && [ "${file%.gds}" != "$file" ]; then
      sum=$(python3 scripts/gds_digest.py "$file") || status=1
      echo "$block ${file#$build/$block/} $sum without time stamps"
    elif [ -f "$file" ]; then
      echo "$block ${file#$build/$block/} $(md5sum < "$file" | cut -c1-32)"
    else
      echo "$block ${file#$build/$block/} missing"
      status=1
    fi
  done
done
exit $status
