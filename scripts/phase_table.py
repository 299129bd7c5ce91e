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
# core cycles that each pulse may add to one divided cycle
STRETCH = 3

SUMMARY = re.compile(r"^(reset|running|pair|release)\s+(low|high|c|c-1)\s+(\d+)\s+(\d+)\s+(\d+)\s+"
                     r"(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\d+|none)\s+"
                     r"(\d+)-(\d+)\s+(\d+)-(\d+)\s+(ok|FAIL)$")
RISE = re.compile(r"^rise (clk_d2|clk_d4) edge (\d+) c([+-]\d+)$")
EDGE_FAIL = re.compile(r"^PHASE FAIL at [\d.]+ ns, core edge \d+ \(c[+-]\d+\): .+ expected -?\d+ seen -?\d+$")
TOTAL_FAIL = re.compile(r"^PHASE FAIL: (\d+) wrong edges or cycles$")
HEADER = re.compile(r"^case\s+rst_n\s+offset\s+gap\s+c\s+")
FINISH = re.compile(r"^\S+phase_tb\.v:\d+: \$finish called at \d+ \(1ps\)$")


def fail(message):
    sys.exit("phase table: %s" % message)


def parse(log):
    cases = []
    rises = {"clk_d2": [], "clk_d4": []}
    messages = []
    failures = 0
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
                "state": fields[0], "rst_n": fields[1], "offset": int(fields[2]), "gap": int(fields[3]),
                "c": int(fields[4]),
                "first": {"clk_d2": [int(x) for x in fields[5:8]], "clk_d4": [int(x) for x in fields[8:11]]},
                "e0": None if fields[11] == "none" else int(fields[11]),
                "cycles": {"clk_d2": (int(fields[12]), int(fields[13])), "clk_d4": (int(fields[14]), int(fields[15]))},
                "bench": fields[16], "rises": rises, "messages": messages,
            }
            if (case["bench"] == "ok") != (not messages):
                fail("line %d: result %s with %d failure lines before it" % (number, case["bench"], len(messages)))
            for clock in RULES:
                if rises[clock][:3] != case["first"][clock]:
                    fail("line %d: the traced %s rises %s disagree with the summary %s"
                         % (number, clock, rises[clock][:3], case["first"][clock]))
            cases.append(case)
            rises = {"clk_d2": [], "clk_d4": []}
            messages = []
            continue
        match = TOTAL_FAIL.match(line)
        if HEADER.match(line):
            header = True
        elif line == "PHASE PASS":
            verdict = "pass"
        elif EDGE_FAIL.match(line):
            messages.append(line)
            failures += 1
        elif match:
            verdict = "fail"
            if int(match.group(1)) != failures:
                fail("line %d: %s, but %d failure lines" % (number, line, failures))
        elif not FINISH.match(line):
            fail("line %d cannot be parsed: %s" % (number, line))
    if not header or verdict is None:
        fail("%s has no case header or no PHASE PASS or PHASE FAIL line" % log)
    if (verdict == "pass") != (failures == 0):
        fail("%s says PHASE PASS after %d failure lines" % (log, failures))
    if any(rises.values()) or messages:
        fail("rises or failures traced after the last case")
    return cases, verdict


def judge(case):
    """Rises off the rule, commanded rises missing, and whether the case meets the specification."""
    findings = {}
    meets = case["bench"] == "ok" and case["e0"] is not None
    pulses = 2 if case["gap"] else 1
    in_phase = case["rst_n"] in ("low", "c") or (case["offset"] == 0 and not case["gap"])
    for clock, (first, period) in RULES.items():
        seen = case["rises"][clock]
        if not seen or max(seen) > WINDOW or sorted(set(seen)) != seen:
            fail("case c=%d: %s rises %s out of order or outside the window" % (case["c"], clock, seen))
        rule = list(range(first, WINDOW + 1, period))
        off = [k for k in seen if k not in rule]
        missing = [k for k in rule if k not in seen]
        findings[clock] = (off, missing)
        shortest, longest = case["cycles"][clock]
        if shortest < period or longest > period + STRETCH * pulses:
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
    if case["state"] == "pair":
        first = "in phase" if case["offset"] == 0 else "out of phase by %d" % case["offset"]
        return "second pulse %d core cycles after one %s" % (case["gap"], first)
    if case["state"] == "release":
        place = "rst_n first high at c" if case["rst_n"] == "c" else "rst_n first high at c - 1"
        return "%s, %s" % (place, "in phase" if case["offset"] == 0 else "out of phase by %d" % case["offset"])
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
    rows = [["Case", "c", "clk_d2 rises, edge - c", "clk_d2 off the rule", "clk_d4 rises, edge - c",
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
    running = {case["offset"] for case in cases if case["state"] == "running"}
    in_reset = {case["offset"] for case in cases if case["state"] == "reset"}
    consecutive = sorted(case["offset"] for case in cases if case["gap"] == 1)
    second = sorted({case["gap"] for case in cases if case["gap"] and case["offset"]})
    at_release = {rst_n: sorted(case["offset"] for case in cases if case["rst_n"] == rst_n) for rst_n in ("c", "c-1")}
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Case", "     - Simulated"]

    def row(name, values, unit="offsets %s"):
        text = "yes, " + unit % ", ".join(str(k) for k in sorted(values)) if values else "not covered"
        lines.extend(["   * - " + name, "     - " + text])

    row("Sync pulse in phase, running", [0] if 0 in running else [], "offset %s")
    row("Out of phase, running", [k for k in running if k])
    row("Inside reset", in_reset)
    row("Pulses on consecutive edges", consecutive, "first pulse at offsets %s")
    row("Second pulse before the E0 of an out-of-phase pulse", second, "%s core cycles after it")
    row("Pulse on the edge that first samples rst_n high", at_release["c"])
    row("Pulse one edge after that", at_release["c-1"])
    return lines


def document(cases, log):
    rows = table(cases)
    covered = coverage(cases)
    missed = [case for case in cases if not case["meets"]]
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
        "A pair places its first pulse at offset o and a second one 1, 2 or 3 core cycles later, before",
        "the first pulse's E0. There c is the edge of the second pulse, because the rule and E0 follow",
        "the last pulse, and rises between the two pulses are counted back from it. The specification",
        "bounds the stretch for each pulse, and the testbench reads that bound as a budget of one",
        "stretched cycle and three core cycles for each pulse of a case. A second pulse that arrives",
        "while the counter waits at phase 0 therefore may stretch the same cycle again, to at most six",
        "core cycles over its period.",
        "",
        "Two reset cases release ``rst_n`` around the pulse. With ``rst_n`` first sampled high at c, the",
        "core domain is in reset at c and c + 1, so the pulse loads the counter and must give the",
        "in-phase result. With ``rst_n`` first sampled high at c - 1, the pulse is sampled in reset but",
        "acts on the counter at c + 1, where the core domain has left reset. The testbench takes it",
        "as a pulse outside reset.",
        "",
        "Results",
        "-------",
        "",
        "Each row gives the core edges, counted from c, on which the divided clocks rose up to",
        "c + %d. A rise that the rule does not give, or a commanded edge without a rise, is listed as" % WINDOW,
        "off the rule. The longest cycle is the longest divided cycle, in core cycles, that the",
        "testbench measured while it watched the case, which starts a few cycles before c. A case meets the",
        "specification when an in-phase pulse (and every pulse in reset) leaves no edge off the rule",
        "and gives E0 = c + 4, every off-rule edge lies before E0, no divided cycle is shorter",
        "than its period, no cycle is longer than its period plus three core cycles for each pulse",
        "of the case, and the testbench found no fault.",
        "",
    ]
    text += rows
    if missed:
        text += [
            "",
            "%d of %d cases miss the specification. The testbench reported:" % (len(missed), len(cases)),
            "",
        ]
        for case in missed:
            text.append("* %s, c = %d:" % (label(case, cases[:cases.index(case)]), case["c"]))
            text.append("")
            text += ["  * ``%s``" % message for message in case["messages"]]
            if not case["messages"]:
                text.append("  * no testbench message, the row misses on the generator's own criteria")
            text.append("")
        if text[-1] == "":
            text.pop()
    text += [
        "",
        "Coverage",
        "--------",
        "",
    ]
    text += covered
    text += [
        "",
        "Source",
        "------",
        "",
        source_note(log),
        "The summary and failure lines of the log and the rise traces of the last pair and of",
        "every case that misses are kept in ``runs/phase_simulation.txt``.",
        "",
    ]
    return "\n".join(text)


def trace(lines, cases, case):
    position = [index for index, line in enumerate(lines) if SUMMARY.match(line)][cases.index(case)]
    start = position
    while start > 0 and (RISE.match(lines[start - 1]) or EDGE_FAIL.match(lines[start - 1])):
        start -= 1
    return lines[start:position + 1]


def excerpt(log, cases):
    lines = [line.rstrip("\n") for line in open(log)]
    summary = [line for line in lines if not RISE.match(line)]
    head = ["excerpt of %s, written by scripts/phase_table.py" % os.path.relpath(os.path.abspath(log), ROOT), "",
            "summary lines", ""]
    text = head + summary
    pairs = [case for case in cases if case["state"] == "pair"]
    chosen = ([pairs[-1]] if pairs else []) + [case for case in cases if not case["meets"]]
    for case in chosen:
        text += ["", "rise trace of %s, c = %d" % (label(case, cases[:cases.index(case)]), case["c"]), ""]
        text += trace(lines, cases, case)
    return "\n".join(text) + "\n"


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

    cases, verdict = parse(options.log)
    if not cases:
        fail("no case in %s" % options.log)
    text = document(cases, options.log)

    # a failing run is written too, so that the document shows the misses
    write(options.doc, text)
    write(options.excerpt, excerpt(options.log, cases))
    print("phase table: %d cases, written to %s and %s" % (len(cases), options.doc, options.excerpt))
    missed = [case for case in cases if not case["meets"]]
    if missed or verdict != "pass":
        fail("%d cases miss the rule, first at c = %d" % (len(missed), missed[0]["c"]) if missed
             else "the testbench failed")


if __name__ == "__main__":
    main()
