#!/usr/bin/env python3
# ASAP7 kit set-up

import argparse
import gzip
import json
import os
import shutil
import sys
from pathlib import Path

# Macro shapes of this release. The withdrawn shape stays out of the copy,
# so any netlist that instantiates it fails to link.
MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64"]
WITHDRAWN = ["fakeram_256x128"]

VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
LIB_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    final = Path(args.out)
    out = final.with_name(final.name + ".new")
    for shape in MACROS:
        if shape in WITHDRAWN:
            sys.exit(f"kit: {shape} is withdrawn and may not be used")

    # Build the copy beside the old one and swap at the end, so that running stages never see a half-written kit
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    views = {"platform": str(platform)}

    def record(path):
        return str(final / path.relative_to(out))

    # technology and cell views
    print(f"kit: copying views from {platform}")
    views["tech_lef"] = record(copy(platform / "lef" / "asap7_tech_1x_201209.lef", out / "lef" / "asap7_tech_1x_201209.lef"))
    views["cell_lefs"] = []
    views["gds"] = []
    for vt, tag in VTS.items():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        views["cell_lefs"].append(record(copy(platform / "lef" / name, out / "lef" / name)))
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        views["gds"].append(record(copy(platform / "gds" / name, out / "gds" / name)))

    # cell Liberty for each corner and Vt, unpacked
    views["libs"] = {}
    for corner, code in CORNERS.items():
        views["libs"][corner] = {}
        for vt, tag in VTS.items():
            files = []
            for group, release in LIB_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{vt}_{code}_nldm_{release}.lib"
                source = platform / "lib" / "NLDM" / name
                if not source.exists():
                    source = source.with_name(name + ".gz")
                files.append(record(copy(source, out / "lib" / corner / name)))
            views["libs"][corner][vt] = files
        print(f"kit: {corner} corner ({code}) Liberty copied")

    # macro views of the shapes in use
    views["macro_lefs"] = []
    views["macro_libs"] = []
    for shape in MACROS:
        views["macro_lefs"].append(record(copy(platform / "lef" / f"{shape}.lef", out / "lef" / f"{shape}.lef")))
        views["macro_libs"].append(record(copy(platform / "lib" / "NLDM" / f"{shape}.lib", out / "lib" / "macro" / f"{shape}.lib")))
    views["macros"] = MACROS
    print(f"kit: macros {' '.join(MACROS)}")

    # parasitics, tracks and layer map
    views["set_rc"] = record(copy(platform / "setRC.tcl", out / "setRC.tcl"))
    views["make_tracks"] = record(copy(platform / "openRoad" / "make_tracks.tcl", out / "make_tracks.tcl"))
    views["klayout_tech"] = record(copy(platform / "KLayout" / "asap7.lyt", out / "klayout" / "asap7.lyt"))
    views["klayout_layers"] = record(copy(platform / "KLayout" / "asap7.lyp", out / "klayout" / "asap7.lyp"))

    # refuse a copy that still holds a withdrawn shape
    for path in out.rglob("*"):
        for shape in WITHDRAWN:
            if shape in path.name:
                sys.exit(f"kit: withdrawn view {path} in the copy")
    for shape in WITHDRAWN:
        for lef in (out / "lef").glob("*.lef"):
            if f"MACRO {shape}" in lef.read_text():
                sys.exit(f"kit: {lef} defines {shape}")

    # index for the flow scripts
    (out / "kit.json").write_text(json.dumps(views, indent=2) + "\n")
    with open(out / "kit.tcl", "w") as tcl:
        tcl.write(f"set kit_tech_lef {views['tech_lef']}\n")
        tcl.write(f"set kit_cell_lefs {{{' '.join(views['cell_lefs'])}}}\n")
        tcl.write(f"set kit_macro_lefs {{{' '.join(views['macro_lefs'])}}}\n")
        tcl.write(f"set kit_macro_libs {{{' '.join(views['macro_libs'])}}}\n")
        tcl.write(f"set kit_gds {{{' '.join(views['gds'])}}}\n")
        tcl.write(f"set kit_set_rc {views['set_rc']}\n")
        tcl.write(f"set kit_make_tracks {views['make_tracks']}\n")
        for corner, by_vt in views["libs"].items():
            for vt, files in by_vt.items():
                tcl.write(f"set kit_libs({corner},{vt}) {{{' '.join(files)}}}\n")
    count = sum(1 for path in out.rglob("*") if path.is_file())
    if final.exists():
        shutil.rmtree(final)
    out.rename(final)
    print(f"kit: {count} files in {final}, withdrawn shapes left out: {' '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
