"""Splices the changed nets' wiring from the scratch session into the patched DEF, and compares the result with
release 1.2's DEF: every section but NETS must be equal, and so must every net that the patch leaves alone.

usage: splice.py START_DEF PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
"""

import re
import sys


def read_def(path):
    """The lines outside NETS, and the nets in order, each as its text."""
    outside, nets, order = [], {}, []
    name = None
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None and re.match(r"NETS \d+ ;", line):
                section = "nets"
                outside.append("NETS\n")
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "after"
                    outside.append(line)
                    continue
                start = re.match(r"\s+- (\S+)", line)
                if start and name is None:
                    name = start.group(1)
                    order.append(name)
                    nets[name] = ""
                nets[name] += line
                if line.rstrip().endswith(";"):
                    name = None
                continue
            outside.append(line)
    if section != "after":
        sys.exit(f"FAIL {path}: no complete NETS section")
    return outside, nets, order


def main():
    start_path, patched_path, routed_path, changed_path, out_path = sys.argv[1:6]
    changed = set()
    with open(changed_path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                changed.add(line.split()[0])

    start_outside, start_nets, _ = read_def(start_path)
    outside, nets, order = read_def(patched_path)
    _, routed_nets, _ = read_def(routed_path)

    failures = []
    for name in sorted(changed):
        if name in nets:
            if name not in routed_nets:
                failures.append(f"splice: {name} is missing from the routed DEF")
                continue
            nets[name] = routed_nets[name]

    # what may not change
    if outside != start_outside:
        for index, (before, after) in enumerate(zip(start_outside, outside)):
            if before != after:
                failures.append(f"sections: line {index + 1} outside NETS differs: {before.strip()[:60]}")
                break
        else:
            failures.append("sections: the DEF outside NETS differs in length")
    moved = [name for name in start_nets if name not in changed and start_nets[name] != nets.get(name)]
    for name in moved[:20]:
        failures.append(f"wires: {name}, an unchanged net, differs from release 1.2")
    if len(moved) > 20:
        failures.append(f"wires: {len(moved) - 20} more unchanged nets differ")
    added = [name for name in order if name not in start_nets and name not in changed]
    for name in added:
        failures.append(f"wires: {name} is new but not a changed net")

    with open(out_path, "w") as handle:
        for line in outside:
            if line == "NETS\n":
                handle.write(f"NETS {len(order)} ;\n")
                for name in order:
                    handle.write(nets[name])
            else:
                handle.write(line)

    kept = sum(1 for name in start_nets if name not in changed)
    print(f"splice nets spliced {sum(1 for name in changed if name in nets)}, unchanged nets compared {kept}, "
          f"differing {len(moved)}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
