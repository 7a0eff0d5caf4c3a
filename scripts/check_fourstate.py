#!/usr/bin/env python3
# ============================================================================
# check_fourstate.py
# Four-state simulation of the control outputs after reset
# ============================================================================
import argparse
import json
import os
import re

from check_support import (CHECK_BUILD, FLOW_BUILD, ROOT, CheckError, cell_models, main_guard, need_file,
                           need_tool, relative, run, tool_version)

BENCH = "tests/fourstate/fourstate_tb.sv"
SRAM_MODELS = ["tests/fourstate/fakeram_256x64.sv", "tests/fourstate/fakeram7_128x64.sv"]
CONTROLS = ["s_mb_tready", "m_bs_tvalid", "m_bs_tlast", "s_isp_tready", "s_axil_awready", "s_axil_wready",
            "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq"]
ID_VALUE = "49454e43"
REGISTER_WRITES = 4


def compile_bench(design_files, models, out_dir, name):
    sram_models = [need_file(os.path.join(ROOT, path), "SRAM model", quiet=True) for path in SRAM_MODELS]
    bench = need_file(os.path.join(ROOT, BENCH), "testbench", quiet=True)
    image = os.path.join(out_dir, f"{name}.vvp")
    run(["iverilog", "-g2012", "-s", "fourstate_tb", "-o", image, bench, *design_files, models, *sram_models],
        os.path.join(out_dir, f"compile_{name}.log"), 1800)
    return image


def rtl_files():
    design = need_file(os.path.join(ROOT, "design.json"), "design description")
    with open(design) as handle:
        files = json.load(handle)["files"]
    paths = [need_file(os.path.join(ROOT, path), "RTL", quiet=True) for path in files]
    print(f"read   {len(paths)} RTL files in design.json order")
    return paths


def icarus_faults(files, out_dir):
    # each file alone behind the packages, so that one parse error hides no other
    packages = [path for path in files if path.endswith("_pkg.sv")]
    faults = []
    for path in files:
        if path in packages:
            continue
        log_path = os.path.join(out_dir, "icarus_files", os.path.basename(path) + ".log")
        try:
            run(["iverilog", "-g2012", "-o", os.devnull, *packages, path], log_path, 120, quiet=True)
        except CheckError:
            lines = []
            with open(log_path, errors="replace") as log:
                text = log.read()
            for line in text.splitlines():
                line = line.replace(ROOT + os.sep, "")
                if re.search(r": error:|syntax error", line) and "Unknown module type" not in line \
                        and line not in lines:
                    lines.append(line)
            faults.extend(lines[:3])
    return faults


def simulate(image, out_dir, name):
    text = run(["vvp", "-n", image], os.path.join(out_dir, f"simulation_{name}.log"), 3600)

    # report lines of the bench
    signals = {}
    first_seen = {}
    traffic = None
    done = False
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("FOURSTATE"):
            continue
        if match := re.fullmatch(r"FOURSTATE SIGNAL (\w+) (\w+) (\d+) (\d+)", line):
            signals[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif match := re.fullmatch(r"FOURSTATE UNKNOWN (\w+) \S+ at ([\d.]+) ns during (.+)", line):
            first_seen[match.group(1)] = f"first at {match.group(2)} ns during {match.group(3)}"
        elif match := re.fullmatch(r"FOURSTATE TRAFFIC id=(\S+) reads=(\d+) writes=(\d+) "
                                   r"mb_beats=(\d+) isp_beats=(\d+)", line):
            traffic = match.groups()
        elif re.fullmatch(r"FOURSTATE DONE at [\d.]+ ns", line):
            done = True
        else:
            raise CheckError(f"unparsed line in the simulation log of {name}: {line}")
    if not done or traffic is None:
        raise CheckError(f"the simulation {name} ended before its summary")
    if sorted(signals) != sorted(CONTROLS):
        raise CheckError(f"the bench reported {sorted(signals)}, not the control outputs {sorted(CONTROLS)}")
    return {"signals": signals, "first_seen": first_seen, "traffic": traffic}


def check(verdict, arguments):
    out_dir = arguments.out or os.path.join(CHECK_BUILD, "fourstate")
    os.makedirs(out_dir, exist_ok=True)
    need_tool("iverilog")
    need_tool("vvp")
    print(f"tool   {tool_version(['iverilog', '-V'])}")
    models = cell_models(os.path.join(out_dir, "asap7_cells.v"))

    # RTL first, then the synthesized netlist where Icarus can't take the RTL.
    # Every register and cell flop starts at X, as at power-up.
    image = None
    source = None
    if arguments.source in ("auto", "rtl"):
        files = rtl_files()
        try:
            image = compile_bench(files, models, out_dir, "rtl")
            source = "RTL in design.json order, registers starting at X"
        except CheckError as error:
            if arguments.source == "rtl":
                raise
            print("note   Icarus cannot compile the RTL, so the synthesized netlist is simulated instead.")
            print("note   Errors of each RTL file compiled alone behind the packages:")
            for line in icarus_faults(files, out_dir) or str(error).splitlines()[1:]:
                print(f"note     {line}")
    if image is None:
        netlist = need_file(arguments.netlist or os.path.join(FLOW_BUILD, "1_synth.v"), "synthesized netlist")
        image = compile_bench([netlist], models, out_dir, "netlist")
        source = f"netlist {relative(netlist)}, flops starting at X"
    print(f"source {source}")
    result = simulate(image, out_dir, "netlist" if source.startswith("netlist") else "rtl")

    # one item a control output
    for name in CONTROLS:
        domain, checked, unknown = result["signals"][name]
        if checked == 0:
            verdict.item(name, False, f"{domain:8} never checked, its domain stayed in reset")
        elif unknown:
            verdict.item(name, False, f"{domain:8} X or Z in {unknown} of {checked} cycles, "
                                      f"{result['first_seen'][name]}")
        else:
            verdict.item(name, True, f"{domain:8} known in all {checked} cycles checked")

    # the bench reached the logic behind each port
    identifier, reads, writes, mb_beats, isp_beats = result["traffic"]
    reached = identifier.lower() == ID_VALUE and int(writes) == REGISTER_WRITES and int(mb_beats) and int(isp_beats)
    verdict.item("traffic", reached, f"ID 0x{identifier}, {reads} reads, {writes} writes, "
                                     f"{mb_beats} macroblock beats and {isp_beats} ISP beats taken")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["auto", "rtl", "netlist"], default="auto")
    parser.add_argument("--netlist", help="synthesized netlist (default: 1_synth.v of the flow build)")
    parser.add_argument("--out", help="work folder (default: fourstate under the check build)")
    arguments = parser.parse_args()
    print("check  four-state control outputs after reset")
    main_guard("fourstate", lambda verdict: check(verdict, arguments))


if __name__ == "__main__":
    main()
