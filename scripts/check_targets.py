#!/usr/bin/env python3
import json
import os
import re
import sys

IR_LIMIT_PCT = 3.0
COMMIT_SLACK_PS = 0.0

failures = 0


def item(name, ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")


def setting(name, default):
    return os.environ.get(name) or default


# IR DROP OF BOTH LEVELS PER RAIL
# Each level's sign-off run gives the worst drop of every supply net as an item drop/NET of its
# check ir, and the worst of them as the figure ir_drop_pct. The drops of slice and top add.
def level_drops(level, path):
    if not os.path.isfile(path):
        return None, f"{level}: {path} is missing"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"{level}: {path} cannot be read: {error}"
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        return None, f"{level}: {path} has no ir check (not run)"
    drops = {}
    for entry in check.get("items", []):
        name = entry.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e[-+]?\d+)?)\s*%", entry.get("text", ""))
        if not value:
            return None, f"{level}: {path}: {name} has no measured drop ({entry.get('text', '')})"
        drops[name[len("drop/"):]] = float(value.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        return None, f"{level}: {path} has no figure ir_drop_pct"
    if not drops:
        return None, f"{level}: {path} has no drop/NET item"
    if abs(max(drops.values()) - figure) > 0.01:
        return None, f"{level}: {path}: ir_drop_pct {figure} is not the worst rail {max(drops.values())}"
    return drops, ""


slice_report = setting("SLICE_REPORT", "build/signoff/attribute_slice/report.json")
top_report = setting("TOP_REPORT", "build/signoff/attribute_cache/report.json")
slice_drops, slice_problem = level_drops("attribute_slice", slice_report)
top_drops, top_problem = level_drops("attribute_cache", top_report)
if slice_drops is None or top_drops is None:
    item("ir_drop", False, "; ".join(problem for problem in (slice_problem, top_problem) if problem))
else:
    rails = sorted(set(slice_drops) | set(top_drops))
    for rail in rails:
        if rail not in slice_drops or rail not in top_drops:
            item(f"ir_drop_{rail}", False, f"{rail} is measured at one level only")
            continue
        total = slice_drops[rail] + top_drops[rail]
        item(f"ir_drop_{rail}", total <= IR_LIMIT_PCT,
             f"{total:.3f}% = slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% (at most {IR_LIMIT_PCT:g}%)")


# COMMIT LOOP
# The report holds the paths that start and end in the ordering table's commit state, as
# scripts/flat_timing.tcl writes them (report_checks, times in ps).
commit_report = setting("COMMIT_REPORT", "build/checks/flat/commit_loop_func_SS.rpt")
if not os.path.isfile(commit_report):
    item("commit_loop", False, f"{commit_report} is missing")
else:
    with open(commit_report) as stream:
        text = stream.read()
    paths = []
    startpoint = endpoint = ""
    for line in text.splitlines():
        found = re.match(r"Startpoint: (\S+)", line)
        if found:
            startpoint = found.group(1)
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            endpoint = found.group(1)
        found = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            paths.append((float(found.group(1)), startpoint, endpoint))
    if not paths:
        item("commit_loop", False, f"{commit_report} holds no path")
    else:
        slack, startpoint, endpoint = min(paths)
        item("commit_loop", slack >= COMMIT_SLACK_PS,
             f"worst setup slack {slack:.1f} ps (at least {COMMIT_SLACK_PS:g}) from {startpoint} to {endpoint}, "
             f"{len(paths)} paths in {commit_report}")

print("TARGETS FAIL" if failures else "TARGETS PASS")
sys.exit(1 if failures else 0)
