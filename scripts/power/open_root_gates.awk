# Ties the enable of every root clock gate high: the top's unit gates and the tile's root gate

/^module / {
  module = $2
}

# A hierarchical netlist keeps the unit gate as a module of its own, and a flat one names it in the path.
$1 ~ /^ICG/ {
  root = (module ~ /emt_unit_gate/ || $2 ~ /_gate\/u_clock_gate\.u_cell$/ || $2 ~ /u_root_gate\.u_cell$/)
}

root && /\.ENA\(/ {
  sub(/\.ENA\([^)]*\)/, ".ENA(1'b1)")
  tied++
  root = 0
}

{
  print
}

END {
  print tied + 0 > "/dev/stderr"
}
