# Prepares a Verilator SAIF window for OpenSTA's reader, run as awk -v duration=PS

# DURATION counts from time zero in Verilator's writer, while T1 and TC cover the window alone.
/^\(DURATION [0-9]+\)$/ {
  print "(DURATION " duration ")"
  next
}

# the bench's packages come out as further top instances, which the reader does not accept
/^ \(INSTANCE / {
  keep = ($2 == "emt_top_tb")
}
!keep && /^ / {
  next
}

# A flattened netlist names cells with the divider in them (u_feeder/_123_). The reader takes such a name
# only quoted, with the divider escaped as the netlist reader stores it.
/^ *\(INSTANCE / && $2 !~ /^[A-Za-z_][A-Za-z0-9_$.\\\[\]]*$/ {
  name = $2
  gsub(/\//, "\\\\/", name)
  sub(/\(INSTANCE .*/, "(INSTANCE \"" name "\" cell")
}

# Nets named with the divider are wires of the flattened hierarchy, never cell pins, so they are dropped.
# A NET group must not end up empty.
/^ *\(NET$/ {
  net_header = $0
  net_lines = 0
  in_net = 1
  next
}
in_net && /^ *\)$/ {
  if (net_lines > 0)
    print
  in_net = 0
  next
}
in_net {
  net = $1
  sub(/^\(/, "", net)
  if (net !~ /^[A-Za-z_][A-Za-z0-9_$.\\\[\]]*$/)
    next
  if (net_lines++ == 0)
    print net_header
}

{
  print
}
