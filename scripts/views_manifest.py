#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

VIEWS = [
    ("sic.gds", "layout from the final DEF with the kit's cell GDS, SRAM macros as empty cells"),
    ("sic.lef", "abstract LEF, occupied layers bloated into obstructions"),
    ("sic_ss.lib", "timing model at SS, func mode"),
    ("sic_ff.lib", "timing model at FF, func mode"),
    ("sic_ss_insertion.txt", "insertion delay per clock at SS"),
    ("sic_ff_insertion.txt", "insertion delay per clock at FF"),
    ("sic.v", "netlist without physical-only cells (fill, decap, tap)"),
    ("sic_physical.v", "netlist with every placed cell"),
    ("sic.spef", "parasitics, for both the max and the min RC corner"),
    ("sic_func.sdc", "constraints, functional mode, resolved on the final database"),
    ("sic_shift.sdc", "constraints, scan shift mode, resolved on the final database"),
]
CLOCK_PORTS = ("clk_core", "clk_fab")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clock_tree_paths(path):
    """{port: {timing_type: (rise, fall)}} of the clock pins of a timing model."""
    text = open(path).read()
    found = {}
    for port in CLOCK_PORTS:
        start = text.find('pin("%s")' % port)
        if start < 0:
            raise SystemExit("%s: no pin %s" % (path, port))
        end = text.find("    pin(", start + 1)
        body = text[start:end if end > 0 else len(text)]
        arcs = re.findall(r"timing_type : (min_clock_tree_path|max_clock_tree_path);\s*"
                          r"cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);\s*\}\s*"
                          r"cell_fall\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);", body)
        kinds = {kind: (float(rise), float(fall)) for kind, rise, fall in arcs}
        if set(kinds) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise SystemExit("%s: pin %s lacks a min or max clock tree path" % (path, port))
        found[port] = kinds
    return found


def insertion(path):
    """{clock: (sinks, early_min, late_max)} of an insertion table."""
    found = {}
    for line in open(path):
        match = re.match(r"^(clk_\w+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", line)
        if match:
            found[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
    if set(found) != {"clk_core", "clk_d2", "clk_d4", "clk_fab"}:
        raise SystemExit("%s: clocks %s, expected clk_core, clk_d2, clk_d4 and clk_fab" % (path, sorted(found)))
    return found


def rule_sets(rules):
    count = sum(1 for line in open(rules) if re.match(r"\s*DensityModel\s", line))
    if count == 0:
        raise SystemExit("%s: no DensityModel found" % rules)
    return count


def git(*args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return subprocess.run(["git", "-C", root] + list(args), check=True,
                          capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--database", required=True, help="the database the views were written from")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/rcx_patterns.rules"))
    options = parser.parse_args()

    rows = []
    for name, contents in VIEWS:
        path = os.path.join(options.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit("missing or empty view: %s" % path)
        rows.append((name, os.path.getsize(path), sha256(path), contents))

    models = {corner: clock_tree_paths(os.path.join(options.views, "sic_%s.lib" % corner))
              for corner in ("ss", "ff")}
    tables = {corner: insertion(os.path.join(options.views, "sic_%s_insertion.txt" % corner))
              for corner in ("ss", "ff")}
    # a second rule set would need a SPEF per RC corner
    if rule_sets(options.rules) != 1:
        raise SystemExit("%s holds more than one extraction rule set, so sic.spef cannot stand "
                         "for both RC corners" % options.rules)

    changed = git("status", "--porcelain", "--", "flow", "constraints", "scripts")
    database = os.path.realpath(options.database)
    lines = [
        "views of sic",
        "database %s" % database,
        "database sha256 %s" % sha256(database),
        "commit %s%s" % (git("rev-parse", "--short", "HEAD"),
                         ", with local changes in flow/, constraints/ or scripts/" if changed else ""),
        "",
        "%-22s %11s  %-64s  %s" % ("file", "bytes", "sha256", "contents"),
    ]
    lines += ["%-22s %11d  %-64s  %s" % row for row in rows]
    lines += [
        "",
        "parasitics",
        "The platform has one extraction rule set (%s), so there is one extraction." % os.path.basename(options.rules),
        "sic.spef is that extraction and serves as both the max and the min RC corner.",
        "",
        "insertion delay",
        "sic_ss.lib and sic_ff.lib give min_clock_tree_path and max_clock_tree_path on the",
        "clock ports, rise / fall in ps:",
    ]
    for corner, ports in models.items():
        for port, kinds in ports.items():
            low, high = kinds["min_clock_tree_path"], kinds["max_clock_tree_path"]
            lines.append("  %s %-8s min %.1f / %.1f  max %.1f / %.1f" % (corner, port, low[0], low[1], high[0], high[1]))
    lines += [
        "clk_d2 and clk_d4 are generated inside the block from clk_core and have no port, so the",
        "models carry no arc of their own. Their insertion delay per clock, with that of clk_core",
        "and clk_fab, is in sic_ss_insertion.txt and sic_ff_insertion.txt, which apply the SDC's",
        "timing derates (rising edge, ps):",
    ]
    for corner, clocks in tables.items():
        for clock, (sinks, early, late) in clocks.items():
            lines.append("  %s %-8s %5d sinks  early min %.1f  late max %.1f" % (corner, clock, sinks, early, late))
    lines += [

        "The models and insertion tables are written in func mode with ideal drivers on the",
        "ports: the SDC's set_driving_cell is left out, so that the top counts its own drivers once.",
        "",
        "constraints",
        "sic_func.sdc and sic_shift.sdc are written by write_sdc on the final database: each",
        "port budget names its reference pin, the register nearest its clock's mean arrival at SS.",
    ]

    target = os.path.join(options.views, "MANIFEST")
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".new", target)
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
