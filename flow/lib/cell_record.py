#!/usr/bin/env python3
import argparse
import subprocess
import sys
import textwrap

# class, kind and row title, in the order of the tables
CLASSES = [
    ("sram", "macro", "SRAM macros"),
    ("partition", "macro", "slices"),
    ("register", "cell", "flip-flops and latches"),
    ("clock_gate", "cell", "clock gates"),
    ("tie", "cell", "tie cells"),
    ("logic", "cell", "other logic of synthesis"),
    ("setup_gate", "cell", "gates remapped by setup repair"),
    ("port_buffer", "cell", "port buffers"),
    ("partition_pin_buffer", "cell", "slice output buffers"),
    ("clock_tree", "cell", "clock tree buffers"),
    ("clock_pin_buffer", "cell", "SRAM and slice clock-pin buffers"),
    ("repair_buffer", "cell", "electrical repair buffers"),
    ("setup_buffer", "cell", "setup repair buffers"),
    ("hold_buffer", "cell", "hold buffers"),
    ("tap", "physical", "taps"),
    ("endcap", "physical", "end caps"),
    ("filler", "physical", "fillers"),
    ("unclassified", "none", "unclassified"),
]
KINDS = {name: kind for name, kind, _ in CLASSES}
STAGE_TITLES = {"synth": "synthesis"}


# the specification's plan of the whole design, section Hierarchy
PLANNED_INSTANCES = 112_000

class InputError(Exception):
    pass


def number(text, where):
    try:
        value = int(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if value < 0:
        raise InputError(f"{where}: {value} is negative")
    return value


def read_stage(path, level, stage):
    """Counts, resized counts and removed count of one stage, from a file of cell_classes.tcl."""
    try:
        with open(path) as text:
            lines = [line.split() for line in text if line.strip()]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    counts = {}
    resized = {}
    removed = None
    header = {}
    for index, words in enumerate(lines, start=1):
        where = f"{path}:{index}"
        if words[0] in ("level", "stage") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "class" and len(words) == 5:
            _, name, kind, count, changed = words
            if name not in KINDS:
                raise InputError(f"{where}: class {name} is not known to the record")
            if kind != KINDS[name]:
                raise InputError(f"{where}: class {name} is of kind {kind}, {KINDS[name]} expected")
            if name in counts:
                raise InputError(f"{where}: class {name} appears twice")
            counts[name] = number(count, where)
            resized[name] = None if changed == "-" else number(changed, where)
        elif words[0] == "removed" and len(words) == 2:
            removed = number(words[1], where)
        else:
            raise InputError(f"{where}: '{' '.join(words)}' is not a line of the cell classes")
    if header.get("level") != level or header.get("stage") != stage:
        raise InputError(f"{path}: holds level {header.get('level')} stage {header.get('stage')}, {level} {stage} expected")
    missing = [name for name in KINDS if name not in counts]
    if missing:
        raise InputError(f"{path}: no count of {', '.join(missing)}")
    if removed is None:
        raise InputError(f"{path}: no count of removed instances")
    if counts["unclassified"]:
        raise InputError(f"{path}: {counts['unclassified']} instances are unclassified")
    return {"counts": counts, "resized": resized, "removed": removed}


def total(stage, kind):
    return sum(count for name, count in stage["counts"].items() if KINDS[name] == kind)


def list_table(headers, rows, title=""):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def change(first, last):
    return f"{last - first:+,}" if last != first else "0"


def level_table(stages, data):
    headers = ["Class"] + [STAGE_TITLES.get(stage, stage) for stage in stages] + ["Change"]
    rows = []
    for kind in ("cell", "macro", "physical"):
        for name, class_kind, title in CLASSES:
            if class_kind != kind:
                continue
            values = [data[stage]["counts"][name] for stage in stages]
            if not any(values):
                continue
            rows.append([title] + [f"{value:,}" for value in values] + [change(values[0], values[-1])])
        values = [total(data[stage], kind) for stage in stages]
        label = {"cell": "**standard cells**", "macro": "**macros**", "physical": "**physical cells**"}[kind]
        rows.append([label] + [f"**{value:,}**" for value in values] + [change(values[0], values[-1])])
    values = [sum(data[stage]["counts"].values()) for stage in stages]
    rows.append(["**instances**"] + [f"**{value:,}**" for value in values] + [change(values[0], values[-1])])
    resized = [sum(value for value in data[stage]["resized"].values() if value is not None) for stage in stages]
    removed = [data[stage]["removed"] for stage in stages]
    rows.append(["resized cells of synthesis"] + [f"{value:,}" for value in resized] + [""])
    rows.append(["cells of synthesis removed"] + [f"{value:,}" for value in removed] + [""])
    return list_table(headers, rows)


def git_commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise InputError("the commit could not be read with git")


def wrap(lines):
    text = []
    for line in lines:
        plain = line and not line.startswith((" ", ".", "=", "-", "*"))
        text.extend(textwrap.wrap(line, 78) if plain else [line])
    return "\n".join(text) + "\n"


def built(args, commit):
    if args.release:
        return f"The build is that of {args.release}, from sources at commit {commit}."
    return f"The build's sources were at commit {commit}."


def header(args, level, commit):
    title = f"Cells by class: ``{level}``"
    lines = [f".. Generated by {args.command} (flow/lib/cell_record.py); regenerate it, never edit it.", "",
             title, "=" * len(title), ""]
    if args.provisional:
        lines += [f"Provisional: {args.provisional}", ""]
    lines += [
        f"The synthesized netlist and the database of every layout stage of ``{level}`` in ``{args.build}`` were "
        f"classified by ``flow/lib/cell_classes.tcl``, from each instance's name and master and, for the flow's "
        f"own repeaters, from what they connect. {built(args, commit)} Standard cells are "
        f"those that serve the function, without taps, end caps and fillers. A resized cell of synthesis has "
        f"another master than in the synthesized netlist, where the scan flip-flop swapped in at the floorplan "
        f"counts as the same master. Classes with no cell at any stage are left out.",
        "",
    ]
    return lines


def record(args):
    stages = {"mmu_slice": args.slice_stages.split(), "mmu_top": args.top_stages.split()}
    data = {}
    for level, names in stages.items():
        if not names:
            raise InputError(f"no stages of {level}")
        data[level] = {stage: read_stage(f"{args.build}/{level}/{stage}/cell_classes.txt", level, stage) for stage in names}
    commit = args.commit or git_commit()

    slice_stages = stages["mmu_slice"]
    slice_data = data["mmu_slice"]
    first = total(slice_data[slice_stages[0]], "cell")
    last = total(slice_data[slice_stages[-1]], "cell")
    lines = header(args, "mmu_slice", commit)
    lines += [f"The slice grows from {first:,} standard cells at {STAGE_TITLES.get(slice_stages[0], slice_stages[0])} "
              f"to {last:,} after its {slice_stages[-1]} stage, {last / first:.2f} times.", ""]
    lines += level_table(slice_stages, slice_data)
    with open(args.slice_out, "w") as out:
        out.write(wrap(lines))

    top_stages = stages["mmu_top"]
    top_data = data["mmu_top"]
    first = total(top_data[top_stages[0]], "cell")
    last = total(top_data[top_stages[-1]], "cell")
    lines = header(args, "mmu_top", commit)
    lines += [f"The top grows from {first:,} standard cells of its own at "
              f"{STAGE_TITLES.get(top_stages[0], top_stages[0])} to {last:,} after its {top_stages[-1]} stage, "
              f"{last / first:.2f} times.", ""]
    lines += level_table(top_stages, top_data)

    common = [stage for stage in top_stages if stage in slice_stages]
    rows = []
    for stage in common:
        slices = top_data[stage]["counts"]["partition"]
        slice_cells = total(slice_data[stage], "cell")
        top_cells = total(top_data[stage], "cell")
        srams = slices * slice_data[stage]["counts"]["sram"] + top_data[stage]["counts"]["sram"]
        rows.append([STAGE_TITLES.get(stage, stage), f"{slice_cells:,}", f"{slices}", f"{top_cells:,}",
                     f"{slices * slice_cells + top_cells:,}", f"{srams}"])
    lines += ["", "Whole design", "------------", "",
              "The design holds every slice's cells and the top's own, at each stage that both levels run. Its SRAMs "
              "are the slices' way SRAMs and the top's table SRAMs. The last column sets the design's cells and SRAMs "
              f"against the specification's plan of about {PLANNED_INSTANCES:,} instances (section Hierarchy: four "
              "slices of about 25,000 cells and 12,000 of the top's own, with 21 SRAMs).", ""]
    for row, stage in zip(rows, common):
        instances = int(row[4].replace(",", "")) + int(row[5])
        row.append(f"{instances / PLANNED_INSTANCES:.2f}")
    lines += list_table(["Stage", "Slice cells", "Slices", "Top cells", "Design cells", "SRAMs", "Against the plan"], rows)
    with open(args.top_out, "w") as out:
        out.write(wrap(lines))
    place = common.index("place") if "place" in common else len(common) - 1
    print(f"cell records: slice {rows[place][1]} and top {rows[place][3]} standard cells at {common[place]}, "
          f"design {rows[place][4]} with {rows[place][5]} SRAMs, written to {args.slice_out} and {args.top_out}")


def main():
    parser = argparse.ArgumentParser(description="tables of cells by class at synthesis and each layout stage of both levels")
    parser.add_argument("--build", required=True, help="the flow's build folder, with LEVEL/STAGE/cell_classes.txt")
    parser.add_argument("--slice-stages", required=True, help="the slice's stages in order, synthesis first")
    parser.add_argument("--top-stages", required=True, help="the top's stages in order, synthesis first")
    parser.add_argument("--slice-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--command", default="make cell-records")
    parser.add_argument("--commit", help="commit of the sources; git's HEAD when not given")
    parser.add_argument("--provisional", help="a sentence that marks the records as provisional")
    parser.add_argument("--release", help="the release and layouts that the build is of, such as 'release 1.1 (layouts L26 and top 28)'")
    args = parser.parse_args()
    try:
        record(args)
    except InputError as error:
        print(f"cell records: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
