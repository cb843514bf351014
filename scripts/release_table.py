#!/usr/bin/env python3
"""The release run's verdicts and main figures, frozen design and ECO side by side.

Reads sign-off's report.json of each configuration (build/signoff/NAME/report.json) and the
status file that make signoff writes (one line per step: name, then pass or FAIL), and prints
reStructuredText tables for the run record and the README. A missing report, a configuration
run without the release bars, a step missing from the status file or a figure missing from a
report stops the script with its name: it never prints a blank for a figure it could not read.

    python3 scripts/release_table.py --signoff build/signoff --status build/signoff_status.txt
"""
import argparse
import json
import sys
from pathlib import Path

CONFIGS = [("ambr_slice", "ambr_slice_eco"), ("ambr_top", "ambr_top_eco")]

# (label, figure, scale, format); the figure must be in every report of the level
SLICE_FIGURES = [
    ("setup slack, func SS", "setup_slack_func_SS_ns", 1000, "{:+.1f} ps"),
    ("hold slack, func FF", "hold_slack_func_FF_ns", 1000, "{:+.1f} ps"),
    ("hold slack, func SS", "hold_slack_func_SS_ns", 1000, "{:+.1f} ps"),
    ("placed cells", "placed_cells", 1, "{:,.0f}"),
    ("IR drop, level alone", "ir_drop_pct", 1, "{:.2f}%"),
    ("power", "power_mw", 1, "{:.1f} mW"),
    ("drc markers beyond stock rules", "drc_violations", 1, "{:.0f}"),
    ("mutants, all", "mutants_percent", 1, "{:.1f}%"),
    ("mutants, control", "control_mutants_percent", 1, "{:.1f}%"),
    ("enqueues per kcycle", "bench_enq_per_kcycle", 1, "{:.0f}"),
    ("dequeues per kcycle", "bench_deq_per_kcycle", 1, "{:.0f}"),
]
TOP_FIGURES = SLICE_FIGURES[:9] + [
    ("accepts per kcycle", "bench_accept_per_kcycle", 1, "{:.0f}"),
    ("releases per kcycle", "bench_release_per_kcycle", 1, "{:.0f}"),
    ("latency", "bench_latency_cycles", 1, "{:.0f} cycles"),
]
ECO_FIGURES = [("cells moved plus resized", "eco_cells_moved_resized", 1, "{:,.0f}")]


def fail(message):
    print(f"release_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(folder, name):
    path = Path(folder) / name / "report.json"
    if not path.is_file():
        fail(f"missing {path}, from make signoff")
    report = json.loads(path.read_text())
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')!r}, not {name}")
    if report.get("release") is not True:
        fail(f"{path} is not from a run under the release bars (--release)")
    return report


def read_status(path):
    status = {}
    if not Path(path).is_file():
        fail(f"missing {path}, from make signoff")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[1] not in ("pass", "FAIL"):
            fail(f"{path} line {number} unread: {line!r}")
        status[words[0]] = words[1]
    return status


def counts(report):
    statuses = [check["status"] for check in report["checks"].values()]
    unknown = sorted(set(statuses) - {"pass", "n/a", "open", "fail", "error"})
    if unknown:
        fail(f"{report['name']}: check status {unknown} unread")
    passed = statuses.count("pass")
    missed = sorted(f"{n} ({c['status']})" for n, c in report["checks"].items()
                    if c["status"] in ("open", "fail", "error"))
    return passed, missed


def figure(report, key, scale, form):
    if key not in report["figures"]:
        fail(f"{report['name']}: figure {key} missing from its report")
    return form.format(report["figures"][key] * scale)


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--status", required=True, help="status file of make signoff")
    args = parser.parse_args()

    status = read_status(args.status)
    reports = {name: read_report(args.signoff, name) for pair in CONFIGS for name in pair}

    rows = [("Configuration", "Verdict", "Checks passed", "Open or failed", "Step")]
    for name in [n for pair in CONFIGS for n in pair]:
        if name not in status:
            fail(f"{args.status} has no line for {name}")
        passed, missed = counts(reports[name])
        rows.append((name, "SIGNOFF " + reports[name]["verdict"], str(passed),
                     ", ".join(missed) or "none", status[name]))
    print(table(rows))
    print()
    others = [(n, s) for n, s in status.items() if n not in reports]
    print(table([("Step", "Result")] + others))
    print()
    for (frozen, eco), figures in zip(CONFIGS, (SLICE_FIGURES, TOP_FIGURES)):
        rows = [(f"Figure ({frozen})", "Frozen", "ECO")]
        for label, key, scale, form in figures:
            rows.append((label, figure(reports[frozen], key, scale, form),
                         figure(reports[eco], key, scale, form)))
        if frozen == "ambr_slice":
            for label, key, scale, form in ECO_FIGURES:
                rows.append((label, "-", figure(reports[eco], key, scale, form)))
        print(table(rows))
        print()


if __name__ == "__main__":
    main()
