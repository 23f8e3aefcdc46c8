#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHECK_BITS = 64
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)^endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)


def cell_library(kit_dir, used):
    # the kit models only the RVT cells, so the LVT and SLVT cells are the same models renamed
    text = "".join(open(path).read() for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))))
    primitives = {}
    for body in re.findall(r"^primitive\b.*?^endprimitive\s*$", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    modules = re.sub(r"^primitive\b.*?^endprimitive\s*$", "", text, flags=re.S | re.M)
    library = ["\n".join(primitives.values()) + "\n"]
    for flavour in ("R", "L", "SL"):
        library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules))
    defined = set(re.findall(r"^module\s+(\w+)", "".join(library), re.M))

    # physical cells have no function and no ports
    missing = []
    for master in sorted(used - defined):
        if master.startswith(PHYSICAL):
            library.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    return "".join(library), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            for name, body in MODULE.findall(open(path).read()):
                modules[name] = body
        models = set()
        for path in arguments.model:
            models |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        chain_lines = open(arguments.chains).read().split("\n")[1:]
    except OSError as error:
        print(f"scan_shift: FAIL {arguments.top}, cannot read {error.filename}: {error.strerror}")
        return 1
    if arguments.top not in modules:
        print(f"scan_shift: FAIL, no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1

    # chains as the flow reported them: input, output, length and polarity
    chains = []
    for line in chain_lines:
        words = line.split()
        if words:
            chains.append({"input": words[0], "output": words[1], "length": int(words[2]),
                           "inverted": words[3] == "inverted"})
    if not chains:
        print(f"scan_shift: FAIL {arguments.top}, no chain in {arguments.chains}")
        return 1

    # every scan input bit of the top must start a chain
    ports = []
    for direction, _, high, low, names in PORT.findall(modules[arguments.top]):
        for name in names.replace(" ", "").split(","):
            ports.append((direction, name, int(high) - int(low) + 1 if high else 0))
    scan_inputs = set()
    for direction, name, width in ports:
        if direction == "input" and name.endswith("scan_in"):
            scan_inputs |= {f"{name}[{bit}]" for bit in range(width)} if width else {name}
    unlisted = scan_inputs - {chain["input"] for chain in chains}
    if unlisted:
        print(f"scan_shift: FAIL {arguments.top}, scan inputs with no chain: {' '.join(sorted(unlisted))}")
        return 1

    # scan flops, counted through the hierarchy of the given netlists
    def scan_flops(name):
        count = 0
        for master in INSTANCE.findall(modules[name]):
            if master.startswith("SDF"):
                count += 1
            elif master in modules:
                count += scan_flops(master)
        return count

    flops = scan_flops(arguments.top)
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        print(f"scan_shift: FAIL {arguments.top}, {flops} scan flops but {listed} in the chains")
        return 1

    used = set()
    for body in modules.values():
        used |= set(INSTANCE.findall(body))
    used -= set(modules) | models | {"module", "input", "output", "wire", "assign"}
    library, missing = cell_library(arguments.kit, used)
    if missing:
        print(f"scan_shift: FAIL {arguments.top}, no model for {' '.join(missing)}")
        return 1

    # testbench: every chain shifts a seeded pattern through at once, on all clocks together
    shift_cycles = max(chain["length"] for chain in chains) + CHECK_BITS
    lines = ["module scan_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width else ""
        start = " = '0" if direction == "input" and name not in arguments.clocks else ""
        lines.append(f"  {kind} {size}{name}{start};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += ["", f"  {arguments.top} dut (", connections, "  );", ""]

    lines += ["  // shift clock of 10 ns on every clock port", "  logic shift_clock = 1'b0;",
              "  always #5 shift_clock = ~shift_clock;"]
    lines += [f"  assign {clock} = shift_clock;" for clock in arguments.clocks]
    lines += ["", f"  localparam int CHAINS = {len(chains)};", f"  localparam int SHIFT = {shift_cycles};",
              f"  localparam int CHECK_BITS = {CHECK_BITS};",
              "  int lengths [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
              "  bit inverted [CHAINS] = '{" + ", ".join(str(int(chain["inverted"])) for chain in chains) + "};",
              "  string names [CHAINS] = '{" + ", ".join(f'"{chain["input"]}"' for chain in chains) + "};",
              "  bit pattern [CHAINS][SHIFT];", "  logic [CHAINS-1:0] chain_out;",
              "  bit [CHAINS-1:0] chain_in;", "  int mismatches [CHAINS];", ""]
    lines += [f"  assign chain_out[{index}] = {chain['output']};" for index, chain in enumerate(chains)]
    lines += [f"  always_comb {chain['input']} = chain_in[{index}];" for index, chain in enumerate(chains)]
    lines += ["", "  initial begin", f"    {arguments.scan_enable} = 1'b1;",
              "    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = $urandom % 2;",
              "    for (int chain = 0; chain < CHAINS; chain++) chain_in[chain] = pattern[chain][0];",
              "    for (int cycle = 1; cycle <= SHIFT; cycle++) begin",
              "      @(negedge shift_clock);",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle >= lengths[chain] && cycle < lengths[chain] + CHECK_BITS) begin",
              "          if (chain_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverted[chain])) begin",
              "            mismatches[chain]++;",
              "          end",
              "        end",
              "        chain_in[chain] = cycle < SHIFT ? pattern[chain][cycle] : 1'b0;",
              "      end",
              "    end",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              '      $display("scan_shift: chain %s, %0d flops, %0s, %0d of %0d bits wrong", names[chain],',
              '        lengths[chain], inverted[chain] ? "inverted" : "same", mismatches[chain], CHECK_BITS);',
              "    end",
              "    if (mismatches.sum() == 0) begin",
              f'      $display("scan_shift: PASS {arguments.top}, %0d chains of %0d flops shift through with their polarity",',
              f"        CHAINS, {listed});",
              "    end",
              "    else begin",
              f'      $error("scan_shift: FAIL {arguments.top}, %0d bits wrong at the chain outputs", mismatches.sum());',
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as cells:
        cells.write(library)
    with open(os.path.join(arguments.out, "scan_tb.sv"), "w") as bench:
        bench.write("\n".join(lines))
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        sources = [os.path.join(arguments.out, "cells.v"), *arguments.model, *arguments.netlist,
                   os.path.join(arguments.out, "scan_tb.sv")]
        files.write("\n".join(sources) + "\n")
    print(f"scan_shift: {arguments.top}, bench of {len(chains)} chains and {listed} scan flops in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
