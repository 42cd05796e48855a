# Per-file line coverage from a verilator_coverage info file
/^SF:/ { file = substr($0, 4) }
/^DA:/ { split(substr($0, 4), field, ","); total[file]++; if (field[2] > 0) hit[file]++ }
END {
  for (name in total) printf "coverage: %-36s %5d of %5d lines %6.1f %%\n", name, hit[name], total[name], 100 * hit[name] / total[name]
}
