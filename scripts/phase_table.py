#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the testbench watches the core edges up to c + 24 after each pulse
WINDOW = 24
# first commanded rise after c and the period, in core cycles
RULES = {"clk_d2": (2, 2), "clk_d4": (4, 4)}
LONGEST = {"clk_d2": 2 + 3, "clk_d4": 4 + 3}

SUMMARY = re.compile(r"^(reset|running)\s+(low|high)\s+(\d+)\s+(\d+)\s+"
                     r"(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\d+|none)\s+"
                     r"(\d+)-(\d+)\s+(\d+)-(\d+)\s+(ok|FAIL)$")
RISE = re.compile(r"^rise (clk_d2|clk_d4) edge (\d+) c\+(\d+)$")
HEADER = re.compile(r"^case\s+rst_n\s+offset\s+c\s+")
FINISH = re.compile(r"^\S+phase_tb\.v:\d+: \$finish called at \d+ \(1ps\)$")


def fail(message):
    sys.exit("phase table: %s" % message)


def parse(log):
    cases = []
    rises = {"clk_d2": [], "clk_d4": []}
    verdict = None
    header = False
    for number, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        match = RISE.match(line)
        if match:
            rises[match.group(1)].append(int(match.group(3)))
            continue
        match = SUMMARY.match(line)
        if match:
            fields = match.groups()
            case = {
                "state": fields[0], "rst_n": fields[1], "offset": int(fields[2]), "c": int(fields[3]),
                "first": {"clk_d2": [int(x) for x in fields[4:7]], "clk_d4": [int(x) for x in fields[7:10]]},
                "e0": None if fields[10] == "none" else int(fields[10]),
                "cycles": {"clk_d2": (int(fields[11]), int(fields[12])), "clk_d4": (int(fields[13]), int(fields[14]))},
                "bench": fields[15], "rises": rises,
            }
            for clock in RULES:
                if rises[clock][:3] != case["first"][clock]:
                    fail("line %d: the traced %s rises %s disagree with the summary %s"
                         % (number, clock, rises[clock][:3], case["first"][clock]))
            cases.append(case)
            rises = {"clk_d2": [], "clk_d4": []}
            continue
        if HEADER.match(line):
            header = True
        elif line == "PHASE PASS":
            verdict = "pass"
        elif line.startswith("PHASE FAIL"):
            fail("the testbench failed: %s" % line)
        elif not FINISH.match(line):
            fail("line %d cannot be parsed: %s" % (number, line))
    if not header or verdict != "pass":
        fail("%s has no case header or no PHASE PASS line" % log)
    if any(rises.values()):
        fail("rises traced after the last case")
    return cases


def judge(case):
    """Rises off the rule, commanded rises missing, and whether the case meets the specification."""
    findings = {}
    meets = case["bench"] == "ok" and case["e0"] is not None
    in_phase = case["rst_n"] == "low" or case["offset"] == 0
    for clock, (first, period) in RULES.items():
        seen = case["rises"][clock]
        if not seen or max(seen) > WINDOW or sorted(set(seen)) != seen:
            fail("case c=%d: %s rises %s out of order or outside the window" % (case["c"], clock, seen))
        rule = list(range(first, WINDOW + 1, period))
        off = [k for k in seen if k not in rule]
        missing = [k for k in rule if k not in seen]
        findings[clock] = (off, missing)
        shortest, longest = case["cycles"][clock]
        if shortest < period or longest > LONGEST[clock]:
            meets = False
        if in_phase and (off or missing):
            meets = False
        if case["e0"] is not None and any(k >= case["e0"] for k in off + missing):
            meets = False
    if in_phase and case["e0"] != 4:
        meets = False
    return findings, meets


def spread(values, period):
    """2, 4, 6, 8, 10 as 2, 4, ..., 10 where a run of one period is long enough."""
    tail = len(values) - 1
    while tail > 0 and values[tail] - values[tail - 1] == period:
        tail -= 1
    if len(values) - tail < 4:
        return ", ".join(str(k) for k in values)
    return ", ".join(str(k) for k in values[:tail + 2]) + ", ..., %d" % values[-1]


def describe(off, missing):
    parts = []
    if off:
        parts.append("rises at " + ", ".join(str(k) for k in off))
    if missing:
        parts.append("none at " + ", ".join(str(k) for k in missing))
    return " and ".join(parts) if parts else "none"


def label(case, earlier):
    place = "in reset" if case["rst_n"] == "low" else "running"
    if case["offset"] == 0:
        text = "%s, in phase" % place
        if case["rst_n"] == "high" and any(other["rst_n"] == "high" for other in earlier):
            text += " again"
        return text
    return "%s, out of phase by %d" % (place, case["offset"])


def git(*args):
    return subprocess.run(["git", "-C", ROOT] + list(args), check=True, capture_output=True, text=True).stdout.strip()


def source_note(log):
    rtl = git("log", "-1", "--format=%h", "--", "rtl")
    rtl_changed = git("status", "--porcelain", "--", "rtl")
    bench = hashlib.sha256(open(os.path.join(ROOT, "tests", "phase_tb.v"), "rb").read()).hexdigest()[:16]
    return ("This document is generated by ``scripts/phase_table.py`` from the log of "
            "``scripts/phase_sim.sh`` (%s), run on the RTL of commit %s%s with the testbench "
            "``tests/phase_tb.v`` of SHA-256 %s. Edit the generator, not this file."
            % (os.path.relpath(os.path.abspath(log), ROOT), rtl,
               " with local changes" if rtl_changed else "", bench))


def table(cases):
    rows = [["Case", "c", "clk_d2 rises, c +", "clk_d2 off the rule", "clk_d4 rises, c +",
             "clk_d4 off the rule", "E0 - c", "Longest cycle, d2 / d4", "Result"]]
    for index, case in enumerate(cases):
        findings, meets = judge(case)
        rows.append([
            label(case, cases[:index]), str(case["c"]),
            spread(case["rises"]["clk_d2"], 2), describe(*findings["clk_d2"]),
            spread(case["rises"]["clk_d4"], 4), describe(*findings["clk_d4"]),
            str(case["e0"]), "%d / %d" % (case["cycles"]["clk_d2"][1], case["cycles"]["clk_d4"][1]),
            "meets" if meets else "misses"])
        case["meets"] = meets
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines


def coverage(cases):
    running = {case["offset"] for case in cases if case["rst_n"] == "high"}
    in_reset = {case["offset"] for case in cases if case["rst_n"] == "low"}
    gaps = [later["c"] - earlier["c"] for earlier, later in zip(cases, cases[1:])]
    closest = min(gaps) if gaps else None
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Case", "     - Simulated"]

    def row(name, text):
        lines.extend(["   * - " + name, "     - " + text])

    row("Sync pulse in phase", "yes" if 0 in running else "not covered")
    for offset in (1, 2, 3):
        row("Out of phase by %d" % offset, "yes" if offset in running else "not covered")
    row("Inside reset", "yes, offsets %s" % ", ".join(str(k) for k in sorted(in_reset)) if in_reset else "not covered")
    if closest is not None and closest <= WINDOW:
        row("Back to back", "yes, %d core cycles apart" % closest)
    else:
        row("Back to back", "not covered: the closest pulses are %s core cycles apart, beyond the %d edges "
            "watched after each" % (closest, WINDOW))
    return lines, closest


def document(cases, log):
    rows = table(cases)
    covered, closest = coverage(cases)
    back_to_back = closest is not None and closest <= WINDOW
    text = [
        "Divided-clock phase simulation",
        "==============================",
        "",
        "clk_d2 and clk_d4 are clk_core pulses passed by the divider gates of ``sic_clkgen``, whose",
        "enables come from a 2-bit phase counter. A sync pulse sampled high at clk_core edge c",
        "commands clk_d2 rises on core edges c + 2 + 2n and clk_d4 rises on c + 4 + 4n (specification,",
        "section \"Clocks, phase and restart\"). A counter found out of phase runs on to phase 0 and",
        "waits there, so one divided cycle grows by up to three core cycles and the rule holds from",
        "the restart point E0 on.",
        "",
        "Simulation",
        "----------",
        "",
        "The testbench ``tests/phase_tb.v`` runs the RTL in Icarus Verilog (``make phase-sim``, and",
        "``make phase-table`` to regenerate this document). It places each pulse against the running",
        "clk_d4: at offset o the pulse is sampled at c = E + 4 + o for a clk_d4 rise E, so the counter",
        "is o core cycles off the commanded phase. One pulse in reset gives the counter a known phase",
        "first. The testbench compares every core edge with its own model of the phase rules, checks",
        "that the seven clk_d4 divider gates agree and that all eight gate outputs stay low while",
        "clk_core is low, and checks every edge from E0 to c + %d against the rule." % WINDOW,
        "",
        "Results",
        "-------",
        "",
        "Each row gives the core edges, counted from c, on which the divided clocks rose up to",
        "c + %d. A rise that the rule does not give, or a commanded edge without a rise, is listed as" % WINDOW,
        "off the rule. The longest cycle is the longest divided cycle, in core cycles, that the",
        "testbench measured while it watched the case, which starts a few cycles before c. A case meets the",
        "specification when an in-phase pulse (and every pulse in reset) leaves no edge off the rule",
        "and gives E0 = c + 4, every off-rule edge lies before E0, and no divided cycle is shorter",
        "than its period or more than three core cycles longer.",
        "",
    ]
    text += rows
    text += [
        "",
        "Coverage",
        "--------",
        "",
    ]
    text += covered
    if not back_to_back:
        text += [
            "",
            "Back-to-back pulses are not simulated. The testbench waits for a clk_d4 rise and at least",
            "three core cycles before each pulse, and more than %d edges pass between pulses." % WINDOW,
        ]
    text += [
        "",
        "Source",
        "------",
        "",
        source_note(log),
        "The summary lines of the log and the rise trace of the last out-of-phase case are kept in",
        "``runs/phase_simulation.txt``.",
        "",
    ]
    return "\n".join(text)


def excerpt(log, cases):
    lines = [line.rstrip("\n") for line in open(log)]
    summary = [line for line in lines if not RISE.match(line)]
    out_of_phase = [case for case in cases if case["rst_n"] == "high" and case["offset"]]
    trace = []
    if out_of_phase:
        chosen = out_of_phase[-1]
        position = [index for index, line in enumerate(lines) if SUMMARY.match(line)][cases.index(chosen)]
        start = position
        while start > 0 and RISE.match(lines[start - 1]):
            start -= 1
        trace = lines[start:position + 1]
    head = ["excerpt of %s, written by scripts/phase_table.py" % os.path.relpath(os.path.abspath(log), ROOT), "",
            "summary lines", ""]
    return "\n".join(head + summary + ["", "rise trace of the last out-of-phase case", ""] + trace) + "\n"


def write(path, text):
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "phase_simulation.rst"))
    parser.add_argument("--excerpt", default=os.path.join(ROOT, "runs", "phase_simulation.txt"))
    options = parser.parse_args()

    cases = parse(options.log)
    if not cases:
        fail("no case in %s" % options.log)
    text = document(cases, options.log)
    missed = [case for case in cases if not case["meets"]]
    if missed:
        fail("%d cases miss the rule, first at c = %d" % (len(missed), missed[0]["c"]))
    write(options.doc, text)
    write(options.excerpt, excerpt(options.log, cases))
    print("phase table: %d cases, written to %s and %s" % (len(cases), options.doc, options.excerpt))


if __name__ == "__main__":
    main()
