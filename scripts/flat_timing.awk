# Antenna diodes of a SPEF as internal nodes
# Usage: awk -v cell=NAME -v pin_cap=PF -f scripts/flat_timing.awk FILE FILE > COPY

# 6_final.v leaves out physical-only cells, so each diode that the SPEF names becomes an
# internal node of its net with the diode's pin capacitance. Dropped instead, its pin would
# split the RC tree and leave the loads beyond it without a wire.

FNR == 1 {
  pass++
}

# Find the diodes and their nets
pass == 1 && /^\*D_NET/ {
  net = $2
}
pass == 1 && /^\*CONN/ {
  connections = 1
}
pass == 1 && /^\*(CAP|RES|END)/ {
  connections = 0
}
pass == 1 && connections && $1 == "*I" && $5 == cell {
  node[$2] = net ":" (900000000 + ++diodes)
  nodes[net] = nodes[net] " " node[$2]
}
pass == 1 {
  next
}

# Track the section of each net
/^\*D_NET/ {
  net = $2
  section = ""
}
/^\*CONN/ {
  section = "connections"
}
/^\*CAP/ {
  section = "capacitance"
}

# Give each diode node its pin capacitance at the end of its net's capacitances
/^\*RES/ {
  count = split(nodes[net], list, " ")
  for (i = 1; i <= count; i++) {
    print ++index_last, list[i], pin_cap
  }
  section = "resistance"
}

# Drop the diodes from the connections
section == "connections" && $1 == "*I" && $5 == cell {
  next
}

# Rename diode pins in capacitances, couplings and resistances
(section == "capacitance" || section == "resistance") && $1 ~ /^[0-9]+$/ {
  for (i = 2; i <= 3; i++) {
    if ($i in node) {
      $i = node[$i]
    }
  }
  if (section == "capacitance") {
    index_last = $1
  }
}

{
  print
}

END {
  print diodes + 0 > "/dev/stderr"
}
