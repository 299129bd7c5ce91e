#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

CHAIN_COUNT = 8


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    instances = {}
    masters = set()
    ports = []
    top = None
    instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port_line = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if top is None:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    top = found.group(1)
                continue
            found = port_line.match(line)
            if found:
                for name in found.group(3).split(","):
                    ports.append((found.group(1), found.group(2) or "", name.strip()))
                continue
            found = instance_line.match(line)
            if found and found.group(1) not in ("module", "assign", "wire"):
                masters.add(found.group(1))
                identifier = found.group(2)
                instances[plain(identifier.lstrip("\\"))] = (found.group(1), identifier)
    return top, ports, instances, masters


def reference(identifier):
    if identifier.startswith("\\"):
        return "dut." + identifier + " "
    return "dut." + identifier


def local_models(masters):
    lines = []
    for master in sorted(m for m in masters if re.match(r"(TAPCELL|FILLER|DECAP)", m)):
        lines += [f"module {master} ();", "endmodule", ""]
    for master in sorted(m for m in masters if m.startswith("ICG")):
        lines += [
            f"module {master} (input CLK, input ENA, input SE, output GCLK);",
            "    reg enable_latched;",
            "    always @*",
            "        if (!CLK)",
            "            enable_latched = ENA | SE;",
            "    assign GCLK = CLK & enable_latched;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("testbench")
    parser.add_argument("cell_models")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    top, ports, instances, masters = read_netlist(args.netlist)
    if top is None or not ports:
        sys.exit(f"scan tb: no module header found in {args.netlist}")
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != CHAIN_COUNT:
        sys.exit(f"scan tb: {len(chains)} chains in {args.chains}, {CHAIN_COUNT} expected")

    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = [plain(name) for chain in chains for name in chain["flops"]]
    problems = []
    if len(listed) != len(set(listed)):
        problems.append("a flop is listed twice")
    missing = [name for name in listed if name not in instances]
    if missing:
        problems.append(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")
    unlisted = scan_flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain, first {sorted(unlisted)[0]}")
    for chain in chains:
        for lockup in chain["lockups"]:
            if plain(lockup["name"]) not in instances:
                problems.append(f"lockup {lockup['name']} not in the netlist")
        if chain["parity"] != len(chain["flops"]) % 2:
            problems.append(f"chain {chain['index']} parity does not match its length")
    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        sys.exit(1)

    lengths = [len(chain["flops"]) for chain in chains]
    longest = max(lengths)
    steps = 2 * longest + 8
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(steps)] for _ in chains]

    out = []
    out.append("`timescale 1ns/1ps")
    out.append("module scan_shift_tb;")
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        out.append(f"    {kind} {width} {name};")
    out.append(f"    reg [{steps - 1}:0] pattern [0:{CHAIN_COUNT - 1}];")
    out.append(f"    integer errors [0:{CHAIN_COUNT - 1}];")
    out.append(f"    integer compared [0:{CHAIN_COUNT - 1}];")
    out.append("    integer step;")
    out.append("    integer chain;")
    out.append("    integer failed;")
    out.append("")
    connections = ",\n".join(f"        .{name}({name})" for _, _, name in ports)
    out.append(f"    {top} dut (\n{connections}\n    );")
    out.append("")

    # every flop's state is checked against its place in the chain file
    out.append("    task check_flops(input integer now);")
    out.append("        begin")
    for chain in chains:
        k = chain["index"]
        flops = chain["flops"]
        for position, name in enumerate(flops):
            identifier = instances[plain(name)][1]
            invert = (position + 1) % 2
            out.append(f"            if ({reference(identifier)}.QN !== (pattern[{k}][now - {position + 1}] ^ 1'b{invert}))"
                       f" errors[{k}] = errors[{k}] + 1;")
        for lockup in chain["lockups"]:
            position = lockup["before"] - 1
            identifier = instances[plain(lockup["name"])][1]
            invert = (position + 1) % 2
            out.append(f"            if ({reference(identifier)}.Q !== (pattern[{k}][now - {position + 1}] ^ 1'b{invert}))"
                       f" errors[{k}] = errors[{k}] + 1;")
    out.append("        end")
    out.append("    endtask")
    out.append("")

    out.append("    initial begin")
    for direction, width, name in ports:
        if direction == "input":
            out.append(f"        {name} = 0;")
    out.append("        rst_n = 1;")
    out.append("        test_mode = 1;")
    out.append("        scan_en = 1;")
    for k in range(CHAIN_COUNT):
        bits = "".join(str(bit) for bit in reversed(patterns[k]))
        out.append(f"        pattern[{k}] = {steps}'b{bits};")
        out.append(f"        errors[{k}] = 0;")
        out.append(f"        compared[{k}] = 0;")
    out.append("        #5;")
    out.append(f"        for (step = 0; step < {steps}; step = step + 1) begin")
    scan_bits = ", ".join(f"pattern[{k}][step]" for k in reversed(range(CHAIN_COUNT)))
    out.append(f"            scan_in = {{{scan_bits}}};")
    out.append("            #2;")
    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        out.append(f"            if (step >= {length}) begin")
        out.append(f"                compared[{k}] = compared[{k}] + 1;")
        out.append(f"                if (scan_out[{k}] !== (pattern[{k}][step - {length}] ^ 1'b{chain['parity']}))"
                   f" errors[{k}] = errors[{k}] + 1;")
        out.append("            end")
    out.append(f"            if (step >= {longest}) check_flops(step);")
    out.append("            #3 clk_core = 1;")
    out.append("            #5 clk_core = 0;")
    out.append("        end")
    out.append("        failed = 0;")
    out.append(f"        for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin")
    out.append("            if (errors[chain] != 0 || compared[chain] == 0) failed = failed + 1;")
    out.append("            $display(\"SCAN chain %0d: %0d bits out, %0d mismatches: %s\", chain, compared[chain],"
               " errors[chain], (errors[chain] == 0 && compared[chain] > 0) ? \"PASS\" : \"FAIL\");")
    out.append("        end")
    out.append("        if (failed == 0) $display(\"SCAN PASS\");")
    out.append("        else $display(\"SCAN FAIL: %0d chains\", failed);")
    out.append("        $finish;")
    out.append("    end")
    out.append("endmodule")

    with open(args.testbench, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.cell_models, "w") as handle:
        handle.write(local_models(masters))
    print(f"scan tb: {len(chains)} chains, lengths {min(lengths)} to {longest}, {steps} shift cycles")


if __name__ == "__main__":
    main()
