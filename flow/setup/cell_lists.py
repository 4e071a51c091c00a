#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import pathlib
import re

# every list only narrows the kit: names are read from its own Liberty files
VTS = ["R", "L", "SL"]

# the platform's own bars on small cells, kept to ease routing
PLATFORM_DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

# hold repair frees these again, and no other step may use the delay cells
HOLD_CELLS = ["BUFx2_ASAP7_75t_{vt}", "HB1xp67_ASAP7_75t_{vt}", "HB2xp67_ASAP7_75t_{vt}",
              "HB3xp67_ASAP7_75t_{vt}", "HB4xp67_ASAP7_75t_{vt}"]

# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset
FLOW_DONT_USE = ["DFFHQx4_*", "DFFLQ*", "DFFASRHQN*", "SDFL*", "DHL*", "DLL*"]

# scan flops are swapped in after the floorplan, and clock gates are only instantiated
SYNTH_DONT_USE = ["SDFH*", "ICG*"]

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_{vt}", "BUFx6f_ASAP7_75t_{vt}", "BUFx8_ASAP7_75t_{vt}",
                 "BUFx12f_ASAP7_75t_{vt}"]
CLOCK_INVERTERS = ["CKINVDCx8_ASAP7_75t_{vt}", "CKINVDCx12_ASAP7_75t_{vt}"]
CLOCK_GATES = ["ICGx2_ASAP7_75t_{vt}", "ICGx3_ASAP7_75t_{vt}", "ICGx4_ASAP7_75t_{vt}"]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text.read(), re.M)


def matching(cells, patterns):
    return sorted({cell for cell in cells for pattern in patterns if fnmatch.fnmatchcase(cell, pattern)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock-vt", default="L")
    parser.add_argument("--hold-vt", default="R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lib_dir = pathlib.Path(args.platform) / "lib" / "NLDM"
    cells = []
    for vt in VTS:
        for path in sorted(lib_dir.glob(f"asap7sc7p5t_*_{vt}VT_SS_nldm_*.lib*")):
            cells += liberty_cells(path)
    if not cells:
        raise SystemExit(f"no Liberty cells found under {lib_dir}")

    hold = matching(cells, [name.format(vt=args.hold_vt) for name in HOLD_CELLS])
    flow_barred = set(matching(cells, FLOW_DONT_USE + PLATFORM_DONT_USE))
    synth_barred = flow_barred | set(matching(cells, SYNTH_DONT_USE))
    clock = matching(cells, [name.format(vt=args.clock_vt) for name in CLOCK_BUFFERS + CLOCK_INVERTERS + CLOCK_GATES])

    lists = {
        "dont_use.txt": sorted(flow_barred),
        "synth_dont_use.txt": sorted(synth_barred),
        "clock_cells.txt": clock,
        "hold_buffers.txt": hold,
    }
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, names in lists.items():
        if not names:
            raise SystemExit(f"{name} would be empty")
        (out / name).write_text("\n".join(names) + "\n")
        print(f"{name}: {len(names)} cells")


if __name__ == "__main__":
    main()
