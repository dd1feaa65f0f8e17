"""Cycles between the last beats of consecutive blocks, from a workload run that prints each block's last beat."""
import re
import sys

level, log_name = sys.argv[1], sys.argv[2]
text = open(log_name).read()
cycles = [int(cycle) for cycle in re.findall(r"^INTERVAL block \d+ last beat at cycle (\d+)$", text, re.M)]
figure = re.search(r"^FIGURE block_cycles (\d+)$", text, re.M)
if "BENCH PASS" not in text.splitlines() or not figure or len(cycles) < 6:
    sys.exit(f"{level}: the run did not pass, or printed fewer than six blocks or no figure ({log_name})")
intervals = [later - earlier for earlier, later in zip(cycles, cycles[1:])]
sustained = (cycles[-1] - cycles[1]) / (len(cycles) - 2)
print(f"{level}: intervals {' '.join(map(str, intervals))}; mean from the second block on {sustained:.0f}; "
      f"bench figure (from the first block) {figure.group(1)}")
