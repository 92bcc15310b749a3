#!/usr/bin/env python3
# ==============================================================================
# scan_chain_map.py : scan chain order as a testbench include
# ==============================================================================

import argparse
import re
import sys


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}: bad line: {line.rstrip()}")
            chain, position, kind, name = fields
            chains.setdefault(int(chain), []).append((int(position), kind, name))
    if not chains:
        sys.exit(f"{path}: no chain")
    for chain, elements in chains.items():
        positions = [position for position, _, _ in elements]
        if positions != list(range(len(elements))):
            sys.exit(f"{path}: chain {chain} has positions out of order")
    return chains


def verilog_name(name):
    # The report keeps the database's escaped brackets, the netlist does not.
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of the flow's chain reports as a testbench include.")
    parser.add_argument("--level", action="append", required=True, metavar="REPORT:PREFIX:FIRST",
                        help="chain report of one level, the path of that level's instance under the bench, "
                             "and the number of its first chain at the bench's ports")
    parser.add_argument("--chains", type=int, required=True, help="chains at the bench's ports")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    lengths = {}
    checks = []
    for level in options.level:
        path, prefix, first = level.rsplit(":", 2)
        for chain, elements in sorted(read_report(path).items()):
            port = int(first) + chain
            if port in lengths:
                sys.exit(f"chain {port} given twice")
            flops = [name for _, kind, name in elements if kind == "flop"]
            lengths[port] = len(flops)
            for position, name in enumerate(flops):
                checks.append(f"  check_flop({port}, {position}, {prefix}.{verilog_name(name)}.Q);")

    if sorted(lengths) != list(range(options.chains)):
        sys.exit(f"chains {sorted(lengths)} do not cover 0..{options.chains - 1}")

    # Chain count, lengths and flop checks
    with open(options.output, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {options.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                  + ", ".join(str(lengths[k]) for k in range(options.chains)) + "};\n")
        out.write(f"localparam int SHIFT_LENGTH = {max(lengths.values())};\n\n")
        out.write("task automatic check_chain_state;\n")
        out.write("\n".join(checks) + "\n")
        out.write("endtask\n")
    print(f"{options.output}: {options.chains} chains, {len(checks)} flops, "
          f"longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
