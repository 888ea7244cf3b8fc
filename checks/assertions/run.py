#!/usr/bin/env python3
# RTL assertions in every bench run

import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", help="folder that replaces rtl/ (a patched copy)")
parser.add_argument("--out", default="build/checks/assertions")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

for tool in ("verilator",):
    if shutil.which(tool) is None:
        sys.exit(f"assertions: FAIL, {tool} is not installed")

design = json.load(open(args.design))
bench = design["bench"]
files = list(design["files"])
if args.rtl:
    files = [os.path.join(args.rtl, os.path.basename(path)) if path.startswith("rtl/") else path for path in files]
files += ["checks/assertions/icg_model.sv"] + bench["files"]
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit(f"assertions: FAIL, missing {missing}")

# Build the bench with assertions on
os.makedirs(args.out, exist_ok=True)
objects = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-j", str(args.jobs), "--Mdir", objects,
           "--top-module", bench["top"], "-o", "bench", *files]
print(f"assertions: building {bench['top']} with {len(files)} files")
with open(os.path.join(args.out, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"assertions: FAIL, the build failed, see {args.out}/build.log")

# Run every plusargs entry of the bench
period = design["clocks"][0]["period_ns"]
failed = []
for entry in bench["plusargs"]:
    name = entry.replace("+", "").replace(" ", ",")
    log_path = os.path.join(args.out, f"{name.replace('=', '_').replace(',', '_')}.log")
    run = subprocess.run([os.path.join(objects, "bench"), *entry.split(), f"+period_ns={period}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    open(log_path, "w").write(run.stdout)
    # Leave out the simulator's own closing report
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    assertion = any("Assertion failed" in line or "%Error" in line for line in lines)
    passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not assertion
    print(f"assertions: {'PASS' if passed else 'FAIL'}  {name}")
    if not passed:
        failed.append(name)

print(f"assertions: {len(bench['plusargs']) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
