#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# each stage: its name, its reading before its own repair, its reading after it, and the setting of its setup margin
# a stage without a setting repairs nothing, so its losses fall to the stage with a repair before it
STAGES = {
    "mmu_slice": [
        ("placement", "place/place_global", "place/place", "level_place_setup_margin"),
        ("clock tree", "clock/clock_tree", "clock/clock", "level_clock_setup_margin"),
        ("global route", "groute/groute", "groute/groute_repair", "level_groute_setup_margin"),
        ("detailed route", "final/route", "final/final", "level_route_setup_margin"),
    ],
    "mmu_top": [
        ("placement", "place/place_global", "place/place", "level_place_setup_margin"),
        ("clock tree", "cts/cts_groute", "cts/cts", "level_clock_setup_margin"),
        ("global route", "route/groute", "route/groute_repair", "level_route_setup_margin"),
        ("eco", "eco/route", "eco/eco", "level_eco_setup_margin"),
        ("final", "final/final", "final/final", None),
    ],
}
# each stage that repairs hold: its name, its reading after its repair, and the setting of its hold margin
HOLD_STAGES = {
    "mmu_slice": [
        ("clock tree", "clock/clock", "level_clock_hold_margin"),
        ("detailed route", "final/final", "level_route_hold_margin"),
    ],
    "mmu_top": [
        ("clock tree", "cts/cts", "level_clock_hold_margin"),
        ("global route", "route/groute_repair", "level_route_hold_margin"),
        ("eco", "eco/eco", "level_eco_hold_margin"),
    ],
}
# the first reading of each stage's database before its own repair, where the hold of the stage before it is read
HOLD_NEXT = {
    "mmu_slice": {"detailed route": "final/route"},
    "mmu_top": {"global route": "route/groute", "eco": "eco/route"},
}
LAST_DEF = "final/final.def"
SIGNOFF_FIGURE = "setup_slack_func_SS_ns"
SIGNOFF_HOLD_FIGURE = "hold_slack_func_FF_ns"
WINDOW = (1.0, 1.5)
# a hold margin just under 0 pads only the ends that miss hold; at 0 and over the layout tool also pads ends that meet
# it narrowly
JUST_UNDER = (-1.0, 0.0)


class Unreadable(Exception):
    """A report or setting that is absent or cannot be parsed; the stages that need it fail."""


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Unreadable(f"{path}: the line '{line.strip()}' cannot be read")
        figures[fields[0]] = fields[1]
    return figures


def figure(figures, name, path):
    try:
        return float(figures[name])
    except KeyError:
        raise Unreadable(f"{path} has no {name}")
    except ValueError:
        raise Unreadable(f"{path}: {name} '{figures[name]}' is no number")


def read_settings(path):
    """The setup margins that a level's settings file sets, in ps."""
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(level_\w+_(?:setup|hold)_margin)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def signoff_slack(report_path, def_path, name=SIGNOFF_FIGURE):
    """Sign-off's setup WNS at SS (or the named figure) in ps, from its report on the same DEF as the flow's final stage wrote."""
    try:
        report = json.loads(read_text(report_path))
        figures = report["figures"]
        inputs = report["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Unreadable(f"{report_path} is no sign-off report with its figures and inputs")
    if name not in figures:
        raise Unreadable(f"{report_path} has no {name}")
    layouts = [digest for path, digest in inputs.items() if path.endswith(".def")]
    try:
        with open(def_path, "rb") as stream:
            final = hashlib.file_digest(stream, "sha256").hexdigest()
    except OSError as error:
        raise Unreadable(f"{def_path} cannot be read ({error.strerror})")
    if final not in layouts:
        raise Unreadable(f"{report_path} is of another layout than {def_path}")
    return 1000.0 * figures[name]


def stage_readings(flow_dir, level, reports, name):
    """The named figure of each stage report, and the reason for each report that cannot be read."""
    readings = {}
    problems = {}
    for report in reports:
        path = os.path.join(flow_dir, level, report + ".figures.txt")
        try:
            readings[report] = figure(read_figures(path), name, path)
        except Unreadable as error:
            problems[report] = str(error)
    return readings, problems


def level_settings(settings_path):
    """The level's margin settings, or None and the reason they cannot be read."""
    try:
        return read_settings(settings_path), None
    except Unreadable as error:
        return None, str(error)


def margin_setting(settings, settings_problem, setting, settings_path, faults):
    """The named margin in ps, or None with the reason added to faults."""
    if settings is None:
        faults.append(settings_problem)
        return None
    if setting not in settings:
        faults.append(f"no {setting} in {settings_path}")
        return None
    try:
        return float(settings[setting])
    except ValueError:
        faults.append(f"{setting} '{settings[setting]}' in {settings_path} cannot be read as a number")
        return None


def window_text(loss):
    if loss <= 0:
        return "0"
    return f"{WINDOW[0] * loss:.1f} to {WINDOW[1] * loss:.1f}"


def check_level(level, flow_dir, settings_path, signoff_path):
    """Prints the level's table and returns the number of stages that fail."""
    stages = STAGES[level]
    readings, problems = stage_readings(flow_dir, level, {name for _, before, after, _ in stages for name in (before, after)},
                                        "setup_wns")
    settings, settings_problem = level_settings(settings_path)
    try:
        readings["signoff"] = signoff_slack(signoff_path, os.path.join(flow_dir, level, LAST_DEF))
    except Unreadable as error:
        problems["signoff"] = str(error)

    def shown(report):
        return f"{readings[report]:+8.1f}" if report in readings else f"{'?':>8}"

    print(f"\n{level}: setup WNS at SS (ps), and the loss from each repair to the first reading of the next, before its repair")
    print(f"      {'stage':<16}{'before':>8}{'after':>8}{'margin':>8}{'loss':>8}{'ratio':>7}  {'window':<16}loss to")
    failures = 0
    for index, (name, before, after, setting) in enumerate(stages):
        if setting is None:
            print(f"      {name:<16}{shown(before)}{shown(after)}{'-':>8}  no repair of its own")
            continue
        later = [stage for stage in stages[index + 1:] if stage[3] is not None]
        target = later[0][1] if later else "signoff"
        target_name = later[0][0] if later else "sign-off"
        faults = [problems[report] for report in (before, after, target) if report in problems]
        margin = margin_setting(settings, settings_problem, setting, settings_path, faults)
        loss = None
        if after in readings and target in readings:
            loss = round(readings[after] - readings[target], 1)
        ratio = "-"
        if margin is not None and loss is not None:
            if loss <= 0:
                if margin != 0:
                    faults.append(f"margin {margin:g} ps is not 0 although the next stage gains {-loss:.1f} ps")
            else:
                ratio = f"{margin / loss:.2f}"
                if margin < WINDOW[0] * loss:
                    faults.append(f"margin {margin:g} ps is under the loss of {loss:.1f} ps")
                elif margin > WINDOW[1] * loss:
                    faults.append(f"margin {margin:g} ps is over 1.5 times the loss of {loss:.1f} ps")
        verdict = "FAIL" if faults else "PASS"
        failures += bool(faults)
        margin_text = f"{margin:8g}" if margin is not None else f"{'?':>8}"
        loss_text = f"{loss:+8.1f}" if loss is not None else f"{'?':>8}"
        window = window_text(loss) if loss is not None else "?"
        print(f"{verdict}  {name:<16}{shown(before)}{shown(after)}{margin_text}{loss_text}{ratio:>7}  {window:<16}{target_name}")
        for fault in faults:
            print(f"FAIL  {level} {name}: {fault}")
    return failures


def check_hold(level, flow_dir, settings_path, signoff_path):
    """Prints the level's hold table and returns the number of hold stages that fail. A stage whose next stage repairs
    hold again takes a margin just under 0: that repair mends the hold lost in between at the ends that miss, where a
    margin pads every end within it. The last repair's margin is 1 to 1.5 times its loss to sign-off, just under 0 where
    sign-off reads as much hold or more."""
    stages = HOLD_STAGES[level]
    readings, problems = stage_readings(flow_dir, level, {after for _, after, _ in stages} | set(HOLD_NEXT[level].values()),
                                        "hold_wns")
    try:
        readings["signoff"] = signoff_slack(signoff_path, os.path.join(flow_dir, level, LAST_DEF), SIGNOFF_HOLD_FIGURE)
    except Unreadable as error:
        problems["signoff"] = str(error)
    settings, settings_problem = level_settings(settings_path)

    def shown(report):
        return f"{readings[report]:+8.1f}" if report in readings else f"{'?':>8}"

    print(f"\n{level}: hold WNS at FF (ps) after each hold repair, and the loss to the next stage's reading before its repair")
    print(f"      {'stage':<16}{'after':>8}{'next':>8}{'margin':>8}{'loss':>8}  {'rule':<40}next reading")
    failures = 0
    for index, (name, after, setting) in enumerate(stages):
        last = index == len(stages) - 1
        target = "signoff" if last else HOLD_NEXT[level][stages[index + 1][0]]
        target_name = "sign-off" if last else stages[index + 1][0]
        faults = [problems[report] for report in (after, target) if report in problems]
        margin = margin_setting(settings, settings_problem, setting, settings_path, faults)
        loss = round(readings[after] - readings[target], 1) if after in readings and target in readings else None
        if not last:
            rule = "just under 0 (the next repair mends)"
            if margin is not None and not JUST_UNDER[0] <= margin < JUST_UNDER[1]:
                faults.append(f"margin {margin:g} ps is not just under 0, though {target_name} repairs hold again")
        elif loss is not None and loss > 0:
            rule = f"{WINDOW[0] * loss:.1f} to {WINDOW[1] * loss:.1f}"
            if margin is not None and not WINDOW[0] * loss <= margin <= WINDOW[1] * loss:
                faults.append(f"margin {margin:g} ps is outside 1 to 1.5 times the loss of {loss:.1f} ps to sign-off")
        else:
            rule = "just under 0 (sign-off reads no less)"
            if margin is not None and loss is not None and not JUST_UNDER[0] <= margin < JUST_UNDER[1]:
                faults.append(f"margin {margin:g} ps is not just under 0, though sign-off reads {-loss:.1f} ps more")
        verdict = "FAIL" if faults else "PASS"
        failures += bool(faults)
        margin_text = f"{margin:8g}" if margin is not None else f"{'?':>8}"
        loss_text = f"{loss:+8.1f}" if loss is not None else f"{'?':>8}"
        print(f"{verdict}  {name:<16}{shown(after)}{shown(target)}{margin_text}{loss_text}  {rule:<40}{target_name}")
        for fault in faults:
            print(f"FAIL  {level} hold {name}: {fault}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Stage setup margins of both levels against the slack that each stage loses.")
    parser.add_argument("--flow", default="build/flow", help="the flow's build folder, with a folder for each level")
    parser.add_argument("--settings", default="flow", help="the folder that holds each level's setup.tcl")
    parser.add_argument("--signoff", default="build/signoff", help="the sign-off runs' folder, with a report.json for each level")
    parser.add_argument("--levels", nargs="+", default=list(STAGES), choices=list(STAGES))
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        failures += check_level(level, arguments.flow, os.path.join(arguments.settings, level, "setup.tcl"),
                                os.path.join(arguments.signoff, level, "report.json"))
        failures += check_hold(level, arguments.flow, os.path.join(arguments.settings, level, "setup.tcl"),
                               os.path.join(arguments.signoff, level, "report.json"))
    print()
    if failures:
        print(f"STAGE MARGINS FAIL: {failures} stages")
        return 1
    print("STAGE MARGINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
