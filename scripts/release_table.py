#!/usr/bin/env python3
"""Print a reStructuredText table that sets two releases side by side, from one make signoff run's build folder.

Usage: release_table.py BUILD RELEASE_A RELEASE_B, where a release is the name of its build folder (acm, acm_1_3,
acm_2_0), or NAME:FOLDER where a sign-off run NAME judges the layout of another release's folder (acm_2_0_1:acm_2_0).
Each figure is read from the sign-off run of that release (BUILD/signoff/NAME/report.json and its timing
tables) or from the project's own checks in BUILD/NAME (clock tree, spare check, scan shift, two-instance comparison,
port slack, and the threshold mix of the hand-off netlist). A figure that cannot be found or parsed stops the script
with an error; nothing is filled in.
"""

import json
import os
import re
import subprocess
import sys

CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def find(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{where}: no line matches {pattern!r}")
    return match


def ps(value_ns):
    return f"{1000.0 * value_ns:+.1f}"


class Release:
    def __init__(self, build, release):
        name, _, folder = release.partition(":")
        self.build = build
        self.name = name
        self.folder = os.path.join(build, folder or name)
        self.signoff = os.path.join(build, "signoff", name)
        report_path = os.path.join(self.signoff, "report.json")
        self.report = json.loads(read(report_path))
        self.figures = self.report["figures"]
        self.report_path = report_path

    def figure(self, key):
        if key not in self.figures:
            raise Missing(f"{self.report_path}: no figure {key}")
        return self.figures[key]

    def check(self, name):
        checks = self.report["checks"]
        if name not in checks:
            raise Missing(f"{self.report_path}: no check {name}")
        return checks[name]

    def item(self, check, item):
        for entry in self.check(check).get("items", []):
            if entry["name"] == item:
                return entry
        raise Missing(f"{self.report_path}: check {check} has no item {item}")

    # rows ------------------------------------------------------------------------------------------------------
    def verdict(self):
        return f"{self.report['verdict']}"

    def period(self):
        return f"{1000.0 * self.figure('period_core_clk_ns'):.0f} ps"

    def slack(self, side, mode):
        values = [ps(self.figure(f"{side}_slack_{mode}_{corner}_ns")) for corner in ("SS", "TT", "FF")]
        return ", ".join(values)

    def worst_path(self):
        text = self.item("slack", "setup/func/SS")["text"]
        match = find(r"^([-0-9.e]+) ns \(at least 0\), (\S+) to (\S+)$", text, "setup/func/SS")
        start = re.sub(r"\$_\w+_/Q?N?$", "", match.group(2)).split(".")
        end = re.sub(r"\$_\w+_/D$", "", match.group(3)).split(".")
        unit = ".".join(end[1:3]) if len(end) > 3 else ".".join(end[:-1])
        return (f"{ps(float(match.group(1)))}, in {unit}: {start[-1]} to {end[-1]}, "
                f"{self.worst_path_cells()} logic cells")

    def worst_path_cells(self):
        """Logic cells on the worst core_clk setup path of the sign-off report at SS, func: those after the
        launching register's clock pin, the launching and capturing registers left out."""
        path = os.path.join(self.signoff, "timing", "func", "SS", "setup.rpt")
        for block in read(path).split("Startpoint: ")[1:]:
            if not re.search(r"^Path Group: core_clk$", block, re.M):
                continue
            arrival = block.split("data arrival time")[0]
            pins = [pin for pin, _ in re.findall(r"^\s+.*[\^v] (\S+) \((\w+)\)$", arrival, re.M)]
            launch = [index for index, pin in enumerate(pins) if pin.endswith("/CLK")]
            if not launch or len(pins) < launch[-1] + 3:
                raise Missing(f"{path}: the first core_clk path has no launching clock pin or no logic")
            logic = pins[launch[-1] + 2:-1]
            return len({pin.rsplit("/", 1)[0] for pin in logic})
        raise Missing(f"{path}: no core_clk path")

    def worst_unit(self, rank):
        """The unit (two levels of hierarchy) of the given rank by its worst setup endpoint, at SS, func."""
        path = os.path.join(self.signoff, "timing", "func", "SS", "sta.tsv")
        worst = {}
        lines = 0
        for line in read(path).splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            lines += 1
            slack = float(fields[4])
            endpoint = fields[5]
            parts = endpoint.split(".")
            unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
            unit = re.sub(r"\[\d+\]", "[*]", unit)
            if unit not in worst or slack < worst[unit]:
                worst[unit] = slack
        if lines == 0:
            raise Missing(f"{path}: no setup slack lines")
        ranked = sorted(worst.items(), key=lambda pair: pair[1])
        unit, slack = ranked[rank]
        return f"{ps(slack)}, {unit.split('.', 1)[-1]}"

    def port_slack(self, group):
        cells = []
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            path = os.path.join(self.folder, "port_slack", f"func_{corner}.log")
            match = find(rf"^port slack {group}\s+func\s+{corner} setup\s+(-?[0-9.]+) ps\s+hold\s+(-?[0-9.]+) ps",
                         read(path), path)
            value = float(match.group(1) if side == "setup" else match.group(2))
            cells.append(f"{value:+.1f}")
        return ", ".join(cells)

    def vt_mix(self):
        netlist = os.path.join(self.folder, "views", "acm.v")
        if not os.path.exists(netlist):
            raise Missing(f"{netlist}: missing")
        run = subprocess.run(["tclsh", os.path.join(os.path.dirname(__file__), "vt_mix.tcl"), netlist],
                             capture_output=True, text=True)
        if run.returncode != 0 or "vt mix: PASS" not in run.stdout:
            raise Missing(f"vt_mix.tcl on {netlist} did not pass:\n{run.stdout}{run.stderr}")
        shares = {}
        for flavor in ("LVT", "SLVT", "RVT"):
            shares[flavor] = find(rf"^{flavor}\s+\d+ cells\s+([0-9.]+)%", run.stdout, "vt_mix.tcl").group(1)
        return f"SLVT {shares['SLVT']}%, LVT {shares['LVT']}%, RVT {shares['RVT']}%"

    def cells(self):
        return (f"{int(self.figure('placed_cells')):,} cells, {self.figure('cell_area_um2'):,.0f} um2, "
                f"{self.figure('utilisation_pct'):.1f}%")

    def wire(self):
        return f"{self.figure('wire_length_um'):,.0f} um, {int(self.figure('vias')):,} vias"

    def clock_log(self):
        return read(os.path.join(self.folder, "clock_tree.log"))

    def clock_tree(self, corner):
        name = CORNER_NAMES[corner]
        match = find(rf"^core_clk\s+{name}\s+pass\s+insertion ([0-9.]+) ps, skew ([0-9.]+) ps", self.clock_log(),
                     "clock_tree.log")
        return f"{match.group(1)}, {match.group(2)}"

    def sram_leads(self):
        leads = []
        for match in re.finditer(r"^sram\s+(\S+)\s+\w+\s+leads slow [0-9.]+, typical [0-9.]+, fast (-?[0-9.]+) ps",
                                 self.clock_log(), re.M):
            leads.append((float(match.group(2)), match.group(1)))
        if len(leads) != 9:
            raise Missing(f"clock_tree.log of {self.name}: {len(leads)} SRAM leads, not 9")
        leads.sort()
        low, low_name = leads[0]
        parts = low_name.split(".")
        unit = parts[-3] if parts[-2] == "u_sram" else parts[-2]
        return f"{low:.1f} ({unit}) to {leads[-1][0]:.1f}"

    def port_skew(self):
        text = self.item("clocks", "port_skew/func/SS/core_clk")["text"]
        return f"{1000.0 * float(find(r'^([0-9.e-]+) ns', text, 'port_skew').group(1)):.1f}"

    def power(self):
        return (f"{self.figure('power_mw'):.2f} (SRAM {self.figure('macro_power_mw'):.2f}, clock "
                f"{self.figure('clock_power_mw'):.2f}, leakage {self.figure('leakage_power_mw'):.2f})")

    def ir(self):
        values = []
        for net in ("VDD", "VSS"):
            text = self.item("ir", f"drop/{net}")["text"]
            values.append(f"{float(find(r'^([0-9.]+) %', text, f'drop/{net}').group(1)):.3f}%")
        return ", ".join(values)

    def pair(self):
        values = []
        for corner in ("ss", "tt", "ff"):
            path = os.path.join(self.folder, "pair", f"{corner}.pass")
            values.append(find(r"PASS \(every check within ([0-9.]+) ps", read(path), path).group(1))
        return ", ".join(values)

    def spares(self):
        text = read(os.path.join(self.folder, "spare_check.log"))
        islands = find(r"^islands\s+pass\s+(\d+) islands", text, "spare_check.log").group(1)
        reach = find(r"^reach\s+\w+\s+\d+ cells, worst um to an unused spare: (.*) \(limit ([0-9.]+)\)", text,
                     "spare_check.log")
        worst = max(float(value) for value in re.findall(r"\w+ ([0-9.]+)", reach.group(1)))
        if "spare check: PASS" not in text:
            raise Missing(f"spare check of {self.name} did not pass")
        return f"{islands} islands, worst {worst:.1f} um (at most {float(reach.group(2)):.0f})"

    def chains(self):
        text = read(os.path.join(self.folder, "scan_shift", "simulation.log"))
        lengths = re.findall(r"^chain \d+: (\d+) flops, \d+ bits compared, 0 wrong", text, re.M)
        if len(lengths) != 8 or "scan shift: PASS" not in text:
            raise Missing(f"scan shift of {self.name}: {len(lengths)} chains shifted clean, or no PASS")
        return " ".join(lengths)

    def coverage(self):
        check = self.check("coverage")
        if check["status"] != "pass":
            return f"{check['status']}"
        values = []
        for item in ("lines", "branches"):
            text = self.item("coverage", item)["text"]
            values.append(find(r"(\d+ of \d+) covered", text, f"coverage {item}").group(1))
        return f"lines {values[0]}, branches {values[1]}"

    def mutants(self):
        check = self.check("mutants")
        if check["status"] != "pass":
            return f"{check['status']}"
        values = []
        for item in ("all", "control"):
            text = self.item("mutants", item)["text"]
            values.append(find(r"(\d+ of \d+) caught", text, f"mutants {item}").group(1))
        return f"{values[0]}, control {values[1]}"


ROWS = [
    ("Sign-off verdict", lambda r: r.verdict()),
    ("core_clk period", lambda r: r.period()),
    ("Setup, func, at SS, TT, FF (ps)", lambda r: r.slack("setup", "func")),
    ("Setup, shift, at SS, TT, FF (ps)", lambda r: r.slack("setup", "shift")),
    ("Hold, func, at SS, TT, FF (ps)", lambda r: r.slack("hold", "func")),
    ("Hold, shift, at SS, TT, FF (ps)", lambda r: r.slack("hold", "shift")),
    ("Worst setup path at SS, func (ps)", lambda r: r.worst_path()),
    ("Worst unit at SS, func (ps)", lambda r: r.worst_unit(0)),
    ("Second unit", lambda r: r.worst_unit(1)),
    ("Third unit", lambda r: r.worst_unit(2)),
    ("Fourth unit", lambda r: r.worst_unit(3)),
    ("Port slack stream_in, setup SS, hold FF", lambda r: r.port_slack("stream_in")),
    ("Port slack stream_out", lambda r: r.port_slack("stream_out")),
    ("Port slack res_in", lambda r: r.port_slack("res_in")),
    ("Port slack res_out", lambda r: r.port_slack("res_out")),
    ("Port slack reg_in", lambda r: r.port_slack("reg_in")),
    ("Port slack reg_out", lambda r: r.port_slack("reg_out")),
    ("Port slack scan_in", lambda r: r.port_slack("scan_in")),
    ("Port slack scan_out", lambda r: r.port_slack("scan_out")),
    ("Threshold mix of the final netlist", lambda r: r.vt_mix()),
    ("Placed cells, cell area, utilization", lambda r: r.cells()),
    ("Routed wire", lambda r: r.wire()),
    ("core_clk insertion, skew at SS (ps)", lambda r: r.clock_tree("SS")),
    ("core_clk insertion, skew at FF (ps)", lambda r: r.clock_tree("FF")),
    ("SRAM clock leads at FF, least to most (ps)", lambda r: r.sram_leads()),
    ("Port register skew at SS, core_clk (ps)", lambda r: r.port_skew()),
    ("Power at TT (mW)", lambda r: r.power()),
    ("IR drop VDD, VSS", lambda r: r.ir()),
    ("Two-instance comparison at SS, TT, FF (ps)", lambda r: r.pair()),
    ("Spare islands and reach", lambda r: r.spares()),
    ("Scan chain lengths 0 to 7", lambda r: r.chains()),
    ("Coverage", lambda r: r.coverage()),
    ("Mutants caught", lambda r: r.mutants()),
]


def table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    build, first, second = argv[1:]
    try:
        releases = [Release(build, first), Release(build, second)]
        rows = [[label] + [str(getter(release)) for release in releases] for label, getter in ROWS]
    except Missing as error:
        print(f"release table: FAIL: {error}", file=sys.stderr)
        return 1
    print(table(["Figure", first.partition(":")[0], second.partition(":")[0]], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
