"""Logic cells per unit from the hierarchical synthesis statistics."""
import re
import sys

UNITS = ["sic_clkgen", "sic_tx_in", "sic_basis", "sic_kernel", "sic_rx", "sic_sched", "sic_classify",
         "sic_bank", "sic_blend", "sic_rls", "sic_regs", "sic"]
MACROS = ("fakeram7_64x256", "fakeregfile_64x64")
ASIDE = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")

text = open(sys.argv[1]).read()
counts = {}
for section in re.split(r"\n=== ", text)[1:]:
    name = section.split(" ===", 1)[0].strip()
    base = re.sub(r"^\$paramod\\([^\\]+)\\.*$", r"\1", name)
    if base not in UNITS:
        continue
    logic = 0
    macros = 0
    for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", section, re.M):
        if cell in MACROS:
            macros += int(count)
        elif "_ASAP7_75t_" in cell and not ASIDE.match(cell):
            logic += int(count)
    counts[base] = (logic, macros)

missing = [unit for unit in UNITS if unit not in counts]
if missing:
    sys.exit(f"unit_cells: no statistics for {', '.join(missing)}")

total_logic = sum(logic for logic, _ in counts.values())
total_macros = sum(macros for _, macros in counts.values())
print(f"{'unit':14} {'logic cells':>12} {'macros':>7}")
for unit in UNITS:
    logic, macros = counts[unit]
    print(f"{unit:14} {logic:12d} {macros:7d}")
print(f"{'total':14} {total_logic:12d} {total_macros:7d}")
print(f"instances {total_logic + total_macros}")
