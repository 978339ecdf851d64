"""Summary of a pin_density.tcl table: bins, median and upper pins a bin,
and the median and 90th percentile of cell area share."""
import sys

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
if not rows:
    sys.exit(f"{sys.argv[1]}: no bins")
pins = sorted(int(row[2]) for row in rows)
area = sorted(float(row[1]) for row in rows)
n = len(rows)
print(f"bins {n}, pins {sum(pins)}, median {pins[n // 2]}, p90 {pins[int(n * 0.9)]}, "
      f"max {pins[-1]}, bins over 1,300 {sum(p > 1300 for p in pins)}; "
      f"area median {area[n // 2]:.2f}, p90 {area[int(n * 0.9)]:.2f}")
