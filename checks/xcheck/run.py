#!/usr/bin/env python3
"""Reset X check runner"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = "checks/xcheck/xcheck_tb.sv"
MODELS = [
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram7_128x64.sv",
]
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
TIMEOUT_SECONDS = 3600


class CheckError(Exception):
    pass


def say(text):
    print(f"xcheck: {text}", flush=True)


def require(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return str(path)


def design_files(description):
    with open(ROOT / description) as handle:
        return json.load(handle)["files"]


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    return [require(folder / name) for name in CELL_FILES]


def write_cell_wrappers(netlists, models, out_file):
    """Map the LVT and SLVT cells of the netlists onto the RVT models."""
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\b", Path(netlist).read_text()))

    ports = {}
    declaration = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
    for model in models:
        for match in declaration.finditer(Path(model).read_text()):
            directions = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M)
            ports[match.group(1)] = [
                (direction, name.strip())
                for direction, names in directions
                for name in names.split(",")
            ]

    lines = ["`timescale 1ns / 10ps", ""]
    for cell in sorted(used):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in ports:
            raise CheckError(f"no RVT model for {cell}")
        names = [name for _, name in ports[base]]
        lines.append(f"module {cell} ({', '.join(names)});")
        lines += [f"  {direction} {name};" for direction, name in ports[base]]
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {base} u_cell ({connections});")
        lines += ["endmodule", ""]
    Path(out_file).write_text("\n".join(lines))
    say(f"{len(used)} LVT and SLVT cells mapped to RVT models in {out_file}")


def run_logged(command, log_file):
    with open(log_file, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {TIMEOUT_SECONDS} s, see {log_file}")
    return result.returncode


def simulate(name, partition_only, sources, build):
    """Compile and run one configuration and return its result line."""
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    for source in sources:
        require(ROOT / source)

    # compile
    say(f"{name}: compiling {len(sources)} files")
    start = time.time()
    image = folder / "xcheck.vvp"
    compile_command = [
        "iverilog", "-g2012", "-gsupported-assertions",
        f"-Pxcheck_tb.PARTITION_ONLY={int(partition_only)}",
        "-s", "xcheck_tb", "-o", str(image),
    ] + [str(source) for source in sources]
    if run_logged(compile_command, folder / "compile.log") != 0 or not image.is_file():
        raise CheckError(f"{name}: compilation failed, see {folder / 'compile.log'}")
    say(f"{name}: compiled in {time.time() - start:.0f} s")

    # run
    start = time.time()
    log_file = folder / "sim.log"
    code = run_logged(["vvp", "-n", str(image)], log_file)
    lines = Path(log_file).read_text().splitlines()
    for line in lines:
        if line.startswith("xcheck:"):
            print(f"  {line}", flush=True)
    results = [line for line in lines if line.startswith("XCHECK ")]
    if not results:
        raise CheckError(f"{name}: no result line (exit {code}), see {log_file}")
    result = results[-1]
    if (result == "XCHECK PASS") != (code == 0):
        raise CheckError(f"{name}: '{result}' with exit {code}, see {log_file}")
    say(f"{name}: {result} in {time.time() - start:.0f} s")
    return result


def patched_rtl(patch, build):
    """Copy the RTL and apply a fault patch to the copy."""
    copy = build / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    say(f"applying {patch} to a copy in {copy}")
    if run_logged(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                  build / "patch.log") != 0:
        raise CheckError(f"patch failed, see {build / 'patch.log'}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--build", default="build/xcheck", help="output folder")
    parser.add_argument("--partition-netlist", default="build/wgu_partition/synth.v")
    parser.add_argument("--top-netlist", default="build/wgu_top/synth.v")
    parser.add_argument("--rtl-only", action="store_true", help="leave the netlists out")
    parser.add_argument("--netlist-only", action="store_true", help="leave the RTL out")
    parser.add_argument("--patch", help="run the RTL with this fault patch applied")
    arguments = parser.parse_args()

    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        # check the tools
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        if arguments.patch and shutil.which("patch") is None:
            raise CheckError("patch is not on PATH")

        models = cell_models()
        bench = MODELS + [TESTBENCH]

        # simulate the RTL
        if not arguments.netlist_only:
            rtl_root = patched_rtl(arguments.patch, build) if arguments.patch else ROOT
            top_rtl = [str(rtl_root / name) for name in design_files("design.json")]
            partition_rtl = [str(rtl_root / name) for name in design_files("designs/wgu_partition.json")]
            results.append(("wgu_top RTL", simulate("rtl_top", False, top_rtl + models + bench, build)))
            results.append(("wgu_partition RTL",
                            simulate("rtl_partition", True, partition_rtl + models + bench, build)))

        # simulate the netlists
        if not arguments.rtl_only:
            partition_netlist = require(ROOT / arguments.partition_netlist)
            top_netlist = require(ROOT / arguments.top_netlist)
            wrappers = build / "cell_wrappers.v"
            write_cell_wrappers([partition_netlist, top_netlist], models, wrappers)
            common = ["rtl/wgu_pkg.sv"] + models + [str(wrappers)] + bench
            results.append(("wgu_partition netlist",
                            simulate("netlist_partition", True, [partition_netlist] + common, build)))
            results.append(("wgu_top netlist",
                            simulate("netlist_top", False, [top_netlist, partition_netlist] + common, build)))
    except CheckError as error:
        say(f"error: {error}")
        results.append(("run", "XCHECK ERROR"))

    # summarise
    print(flush=True)
    for name, result in results:
        print(f"  {name:24} {result}")
    if arguments.rtl_only:
        print("  netlists                 not run")
    if arguments.netlist_only:
        print("  RTL                      not run")
    passed = all(result == "XCHECK PASS" for _, result in results)
    return 0 if passed and results else 1


if __name__ == "__main__":
    sys.exit(main())
