# Bars of the flat timing check on one run's result file (scripts/flat_timing.tcl writes it):
# every setup figure (worst, across a partition boundary, inside a partition) at least setup_bar
# and every hold figure at least hold_bar, in ns. Release 1.3's bars are +0.18 and +0.04 ns.
# Prints one line a figure under its bar, and exits 1 on one, or on a missing or unparsed figure.
# Usage: awk -v setup_bar=0.18 -v hold_bar=0.04 -v run="func slow" -f scripts/flat_timing_bars.awk FILE
$1 ~ /^(setup|hold)_(wns|boundary|inside)$/ {
  seen[$1] = 1
  if ($2 == "none") next
  if ($2 !~ /^-?[0-9]+(\.[0-9]+)?$/) { printf "%s: %s reads '%s', not a slack\n", run, $1, $2; bad = 1; next }
  bar = ($1 ~ /^setup/) ? setup_bar : hold_bar
  if ($2 + 0 < bar + 0) { printf "%s: %s %s ns, under the bar of %s ns\n", run, $1, $2, bar; bad = 1 }
}
END {
  if (setup_bar == "" || hold_bar == "") { print run ": no bar given"; exit 1 }
  split("setup_wns hold_wns setup_boundary hold_boundary setup_inside hold_inside", names, " ")
  for (i = 1; i <= 6; i++) if (!(names[i] in seen)) { printf "%s: no %s figure\n", run, names[i]; bad = 1 }
  exit bad
}
