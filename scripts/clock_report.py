import argparse
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
TYPICAL = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
CORNERS = ["ss", "tt", "ff"]
CLOCKS = ["clk_core", "clk_cfg", "clk_chip", "clk_obs"]
SKEW_GROUPS = {"core": "clk_core and clk_cfg", "chip": "clk_chip", "obs": "clk_obs"}

INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
PLAN = {"ram": {"ss": 0.50, "tt": 0.35, "ff": 0.25}, "advance": {"ss": 0.80, "tt": 0.55, "ff": 0.40}}
OFFSET_TOLERANCE = 0.2
OFFSET_LIMIT = 1.5
# the SRAM's typical output hold, scaled by corner like the ram offset
OUTPUT_HOLD = 1.0
WINDOW_SCALE = {"ss": 0.50 / 0.35, "tt": 1.0, "ff": 0.25 / 0.35}
DERATE = 0.05
HOLD_UNCERTAINTY = 0.05
HOLD_AREA_LIMIT = 8.0
UTILIZATION_PLAN = 45.0
SESSION_TIMEOUT = 3600
RULES = "sky130A/libs.tech/openlane/rules.openrcx.sky130A.{}.calibre"
RULES_CORNER = {"ss": "max", "tt": "nom", "ff": "min"}

# fields after the keyword of each results line, where a trailing "*" field takes the rest
LINES = {
    "corner": [("name", str), ("library", str)],
    "parasitics": [("source", str), ("*", str)],
    "pattern": [("group", str), ("label", str), ("count", int)],
    "insertion": [("clock", str), ("count", int), ("latest", float), ("pin", str)],
    "spread": [("group", str), ("count", int), ("earliest", float), ("earliest_pin", str),
               ("latest", float), ("latest_pin", str)],
    "mean": [("clock", str), ("count", int), ("time", float)],
    "member": [("group", str), ("pin", str), ("time", float)],
    "problem": [("*", str)],
    "capture": [("pin", str), ("clock", str), ("time", float), ("source", str), ("source_time", float),
                ("hold", float)],
    "hold_cells": [("prefix", str), ("count", int), ("area", float), ("cell_area", float)],
    "utilization": [("percent", float)],
    "end": [],
}
# an empty group is written with its count only
SHORT = {"insertion": 2, "spread": 2, "mean": 2}


def parse(path):
    records = {kind: [] for kind in LINES}
    problems = []
    if not os.path.exists(path):
        return records, [f"no results file {path}"]
    with open(path) as results:
        for number, line in enumerate(results, 1):
            words = line.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            fields = LINES.get(kind)
            if fields is None:
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            if fields and fields[-1][0] == "*":
                fields = fields[:-1]
                if len(values) <= len(fields):
                    problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
                    continue
                rest = " ".join(values[len(fields):])
                values = values[:len(fields)]
            elif len(values) != len(fields) and not (kind in SHORT and len(values) == SHORT[kind] and values[1] == "0"):
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            try:
                record = {name: kind_of(value) for (name, kind_of), value in zip(fields, values)}
                if LINES[kind] and LINES[kind][-1][0] == "*":
                    record["rest"] = rest
            except ValueError:
                problems.append(f"{path}:{number}: unparsed value: {line.strip()}")
                continue
            records[kind].append(record)
    if not records["end"]:
        problems.append(f"{path}: results end early")
    return records, problems


def run_corner(corner, liberty, arguments, work, floorplan):
    results = os.path.join(work, f"{corner}.txt")
    log = os.path.join(work, f"{corner}.log")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, DATABASE=arguments.database, CORNER=corner, LIBERTY=liberty,
                       RESULTS=results, SPEF=arguments.spef.get(corner, ""),
                       RCX_RULES=arguments.rcx.get(corner, ""), FLOORPLAN=floorplan)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPT]
    print(f"{corner}: openroad session, log {log}", flush=True)
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                      timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            return {kind: [] for kind in LINES}, [f"{corner}: session timed out after {SESSION_TIMEOUT} s"]
    records, problems = parse(results)
    problems += [f"{corner}: {record['rest']}" for record in records["problem"]]
    if finished.returncode != 0:
        with open(log) as output:
            errors = [line.strip() for line in output if line.startswith("Error") or "[ERROR" in line]
        problems.insert(0, f"{corner}: openroad exited with {finished.returncode}: {'; '.join(errors[-3:])}")
    return records, problems


class Report:
    def __init__(self):
        self.lines = []
        self.misses = []
        self.summary = []

    def text(self, line=""):
        self.lines.append(line)

    def table(self, header, rows):
        if not rows:
            return
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.text("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.text()

    def check(self, passed, name, corner, value, limit):
        if passed is None:
            result = "info"
        else:
            result = "ok" if passed else "MISS"
            if not passed:
                self.misses.append(f"{name} at {corner}: {value} ({limit})")
        self.summary.append([name, corner, value, limit, result])
        return result

    def fail(self, text):
        self.misses.append(text)
        self.text(f"MISS {text}")


def ns(value):
    return f"{value:.3f}"


def parasitics_source(records):
    if not records["parasitics"]:
        return "unknown"
    record = records["parasitics"][0]
    if record["source"] == "spef":
        return f"from {record['rest']}"
    if record["source"] == "extracted":
        return f"extracted with {os.path.basename(record['rest'])}"
    return "estimated from placement"


def report_corner(report, corner, records, plan):
    name = records["corner"][0]["library"] if records["corner"] else "?"
    source = parasitics_source(records)
    report.text(f"Corner {corner} ({name}, parasitics {source})")
    report.text()
    report_insertion(report, corner, records)
    report_skew(report, corner, records)
    report_offsets(report, corner, records, plan)
    report_output_hold(report, corner, records)


def report_insertion(report, corner, records):
    rows = []
    insertion = {record["clock"]: record for record in records["insertion"]}
    for clock in CLOCKS:
        record = insertion.get(clock)
        if not record or not record["count"]:
            report.fail(f"{corner}: no register on {clock}")
            continue
        limited = corner == "ss"
        passed = record["latest"] <= INSERTION_LIMIT if limited else None
        limit = f"<= {INSERTION_LIMIT}" if limited else "-"
        result = report.check(passed, f"insertion delay {clock} (ns)", corner, ns(record["latest"]), limit)
        rows.append([clock, record["count"], ns(record["latest"]), limit, result, record["pin"]])
    report.table(["clock", "registers", "latest (ns)", "limit", "result", "latest register pin"], rows)


def report_skew(report, corner, records):
    rows = []
    spreads = {record["group"]: record for record in records["spread"]}
    for group, label in SKEW_GROUPS.items():
        record = spreads.get(group)
        if not record or not record["count"]:
            report.fail(f"{corner}: skew group {label} has no register")
            continue
        spread = record["latest"] - record["earliest"]
        result = report.check(spread <= SKEW_LIMIT, f"skew {label} (ns)", corner, ns(spread), f"<= {SKEW_LIMIT}")
        rows.append([label, record["count"], ns(record["earliest"]), ns(record["latest"]), ns(spread),
                     f"<= {SKEW_LIMIT}", result])
    report.table(["skew group", "registers", "earliest (ns)", "latest (ns)", "spread (ns)", "limit", "result"], rows)


def report_offsets(report, corner, records, plan):
    patterns = [record for record in records["pattern"] if record["group"] == "advance"]
    if not patterns:
        report.fail(f"{corner}: no advance register pattern in the results")
    report.text("advance registers: " + ", ".join(f"{record['label']} {record['count']}" for record in patterns))
    for record in patterns:
        if not record["count"]:
            report.fail(f"{corner}: advance registers {record['label']} match no clk_core register")
    if not any(record["count"] for record in records["pattern"] if record["group"] == "ram"):
        report.fail(f"{corner}: no SRAM instance")
    means = [record for record in records["mean"] if record["clock"] == "clk_core"]
    if not means or not means[0]["count"]:
        report.fail(f"{corner}: no clk_core register without an offset")
        report.text()
        return
    mean = means[0]["time"]
    report.text(f"clk_core mean arrival without offsets: {ns(mean)} ns over {means[0]['count']} registers")
    report.text()

    rows = []
    for group in PLAN:
        members = [record for record in records["member"] if record["group"] == group]
        if not members:
            report.fail(f"{corner}: offset group {group} is empty")
            continue
        offsets = sorted((mean - record["time"], record["pin"]) for record in members)
        planned = plan[group][corner]
        error, worst = max((abs(offset - planned), pin) for offset, pin in offsets)
        passed = error <= OFFSET_TOLERANCE and offsets[-1][0] <= OFFSET_LIMIT
        limit = f"+/- {OFFSET_TOLERANCE}, <= {OFFSET_LIMIT}"
        result = report.check(passed, f"{group} offset (ns)", corner,
                              f"{ns(offsets[0][0])} to {ns(offsets[-1][0])}, plan {planned:.2f}", limit)
        rows.append([group, len(members), f"{planned:.2f}", ns(offsets[0][0]), ns(offsets[-1][0]), ns(error),
                     limit, result, worst])
    report.table(["offset", "members", "plan (ns)", "least (ns)", "most (ns)", "worst error", "limit", "result",
                  "worst member"], rows)


def output_hold_margins(corner, records):
    window = OUTPUT_HOLD * WINDOW_SCALE[corner]
    rows = []
    for record in records["capture"]:
        if record["clock"] not in ("clk_core", "clk_cfg"):
            continue
        skew = record["time"] - record["source_time"]
        derate = DERATE * (record["time"] + record["source_time"])
        margin = window - (skew + derate + HOLD_UNCERTAINTY + record["hold"])
        rows.append((margin, skew, derate, record))
    rows.sort(key=lambda row: row[0])
    return window, rows


def report_output_hold(report, corner, records):
    for record in records["capture"]:
        if record["clock"] not in ("clk_core", "clk_cfg"):
            report.fail(f"{corner}: {record['pin']} behind {record['source']} is clocked by {record['clock']}")
    window, rows = output_hold_margins(corner, records)
    if not rows:
        report.fail(f"{corner}: no register behind an SRAM data output")
        return
    margin = rows[0][0]
    registers = len({row[3]["pin"] for row in rows})
    result = report.check(margin >= 0, "SRAM output-hold margin (ns)", corner, ns(margin), ">= 0")
    report.text(f"SRAM output hold: window {ns(window)} ns, {registers} registers, {len(rows)} pairs, "
                f"worst margin {ns(margin)} ns, {result}")
    report.text()
    table = []
    for margin, skew, derate, record in rows[:5]:
        table.append([record["pin"], record["source"], ns(skew), ns(derate), ns(HOLD_UNCERTAINTY),
                      ns(record["hold"]), ns(margin)])
    report.table(["capture pin", "SRAM clock pin", "skew", "derate", "uncertainty", "hold", "margin (ns)"], table)


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def corner_offsets(records):
    means = [record for record in records["mean"] if record["clock"] == "clk_core" and record["count"]]
    if not means:
        return None, {}
    mean = means[0]["time"]
    offsets = {}
    for record in records["member"]:
        offsets.setdefault(record["group"], {})[record["pin"]] = mean - record["time"]
    return means[0], offsets


def within(offset, planned):
    return abs(offset - planned) <= OFFSET_TOLERANCE and offset <= OFFSET_LIMIT


def offsets_document(arguments, sessions, plan):
    script = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    lines = [f".. generated by {script} --offsets from the final database; edit the generator, not this file",
             "", "Scheduled clock offsets", "=======================", ""]
    lines += rst_table("Source", ["item", "value"], [
        ["run", arguments.run or "not given"],
        ["commit", arguments.commit or "not given"],
        ["database", arguments.database],
        ["generator", script],
    ])
    lines += [
        "Each offset is the mean clk_core arrival of the registers without an offset less the arrival of the "
        "member, with propagated clocks and the parasitics of each corner, and each corner was timed in an "
        "OpenROAD session of its own.",
        f"A member passes at a corner when its offset lies within {OFFSET_TOLERANCE} ns of the plan and is at "
        f"most {OFFSET_LIMIT} ns.",
        "A corner without results is marked as not measured, and the clock report then fails.",
        "",
    ]

    rows = []
    measured = {}
    for corner in CORNERS:
        records = sessions.get(corner)
        if not records or not records["corner"]:
            rows.append([corner, "not measured", "-", "-", "-"])
            continue
        mean, offsets = corner_offsets(records)
        measured[corner] = offsets
        rules = parasitics_source(records)
        if records["parasitics"] and records["parasitics"][0]["source"] == "extracted" and corner == "tt" \
                and ".nom." not in records["parasitics"][0]["rest"]:
            rules += " (not a nominal rule file)"
        rows.append([corner, records["corner"][0]["library"], rules,
                     mean["count"] if mean else "none", ns(mean["time"]) if mean else "not measured"])
    lines += rst_table("Corners and the clk_core reference",
                       ["corner", "Liberty", "parasitics", "registers without offset", "mean arrival (ns)"], rows)

    figures = {"clk_core, mean": {}, "clk_core, latest register": {}, "clk_cfg, latest register": {}}
    for corner in CORNERS:
        records = sessions.get(corner) or {kind: [] for kind in LINES}
        mean = corner_offsets(records)[0]
        if mean:
            figures["clk_core, mean"][corner] = ns(mean["time"])
        for record in records["insertion"]:
            if record["count"] and record["clock"] in ("clk_core", "clk_cfg"):
                figures[f"{record['clock']}, latest register"][corner] = ns(record["latest"])
    lines += rst_table("Insertion delay (ns)", ["figure"] + CORNERS,
                       [[name] + [values.get(corner, "not measured") for corner in CORNERS]
                        for name, values in figures.items()])

    rows = []
    for group in PLAN:
        for corner in CORNERS:
            planned = plan[group][corner]
            members = measured.get(corner, {}).get(group, {})
            if not members:
                rows.append([group, corner, f"{planned:.2f}", 0, "-", "-", "-", "not measured"])
                continue
            values = list(members.values())
            worst = max(values, key=lambda offset: abs(offset - planned))
            passed = all(within(offset, planned) for offset in values)
            rows.append([group, corner, f"{planned:.2f}", len(values), ns(min(values)), ns(max(values)),
                         f"{worst - planned:+.3f}", "ok" if passed else "MISS"])
    lines += rst_table("Offsets by group (ns)",
                       ["group", "corner", "plan", "members", "least", "most", "worst difference", "result"], rows)

    titles = {"ram": ("SRAM clock pins", "ram offsets (ns)"),
              "advance": ("Advance registers", "advance offsets (ns)")}
    for group in PLAN:
        heading, title = titles[group]
        lines += [heading, "-" * len(heading), ""]
        names = sorted({name for offsets in measured.values() for name in offsets.get(group, {})})
        header = ["member"]
        for corner in CORNERS:
            header += [f"{corner} (plan {plan[group][corner]:.2f})", f"{corner} difference"]
        header.append("result")
        rows = []
        for name in names:
            row = [f"``{name}``"]
            passed = True
            for corner in CORNERS:
                offset = measured.get(corner, {}).get(group, {}).get(name)
                if offset is None:
                    row += ["not measured", "-"]
                    passed = False
                    continue
                row += [ns(offset), f"{offset - plan[group][corner]:+.3f}"]
                passed = passed and within(offset, plan[group][corner])
            row.append("ok" if passed else "MISS")
            rows.append(row)
        if not rows:
            lines += ["No member was measured at any corner.", ""]
        else:
            lines += rst_table(title, header, rows)

    heading = "SRAM output hold (estimate)"
    lines += [heading, "-" * len(heading), ""]
    lines += [
        "The SRAM has a typical model only, and its Liberty view has no arc for the output hold, so these "
        "margins are estimates.",
        f"The window is the typical output hold of {OUTPUT_HOLD:.1f} ns scaled like the ram offset, and the "
        f"margin is the window less the capture arrival after the SRAM's, {DERATE * 100:.0f}% of both arrivals, "
        f"the {HOLD_UNCERTAINTY} ns hold uncertainty and the flip-flop's hold time.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        records = sessions.get(corner)
        window = OUTPUT_HOLD * WINDOW_SCALE[corner]
        margins = output_hold_margins(corner, records)[1] if records else []
        if not margins:
            rows.append([corner, ns(window), 0, 0, "not measured", "-", "-"])
            continue
        margin, _, _, record = margins[0]
        registers = len({row[3]["pin"] for row in margins})
        rows.append([corner, ns(window), registers, len(margins), ns(margin), f"``{record['pin']}``",
                     "ok (estimate)" if margin >= 0 else "MISS (estimate)"])
    lines += rst_table("SRAM output-hold margin (ns, estimate)",
                       ["corner", "window", "registers", "pairs", "worst margin", "worst capture pin", "result"],
                       rows)
    return "\n".join(lines).rstrip() + "\n"


def describe_checkout():
    try:
        finished = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                  cwd=os.path.dirname(os.path.abspath(__file__)))
    except OSError:
        return ""
    return finished.stdout.strip() if finished.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--plan", action="append", default=[], metavar="GROUP=SS/TT/FF",
                        help="replace a planned offset")
    parser.add_argument("--extract", action="store_true",
                        help="extract parasitics at every corner with the kit's max, nom and min rules")
    parser.add_argument("--rcx", action="append", default=[], metavar="CORNER=RULES")
    parser.add_argument("--offsets", metavar="RST", help="write the offset table")
    parser.add_argument("--run", default=os.environ.get("RUN_NAME", ""))
    parser.add_argument("--commit", default=os.environ.get("RUN_COMMIT", ""))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    report = Report()
    report.text(f"Clock report of {arguments.database}")
    report.text()
    plan = {group: dict(corners) for group, corners in PLAN.items()}
    for text in arguments.plan:
        group, _, values = text.partition("=")
        try:
            figures = [float(figure) for figure in values.split("/")]
        except ValueError:
            figures = []
        if group not in plan or len(figures) != len(CORNERS):
            sys.exit(f"bad --plan {text}")
        plan[group] = dict(zip(CORNERS, figures))
    spef = {}
    for text in arguments.spef:
        corner, _, path = text.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"bad --spef {text}")
        spef[corner] = os.path.abspath(path)
    arguments.spef = spef
    rcx = {}
    if arguments.extract:
        if os.environ.get("PDK_ROOT"):
            rcx = {corner: os.path.join(os.environ["PDK_ROOT"], RULES.format(name))
                   for corner, name in RULES_CORNER.items()}
        else:
            report.fail("PDK_ROOT is not set, so no extraction rules")
    for text in arguments.rcx:
        corner, _, path = text.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"bad --rcx {text}")
        rcx[corner] = os.path.abspath(path)
    for corner in set(rcx) & set(spef):
        sys.exit(f"{corner}: both a SPEF and extraction rules")
    arguments.rcx = rcx
    if arguments.offsets and not arguments.commit:
        arguments.commit = describe_checkout()

    libraries = {"ss": os.environ.get("SLOW_LIB", ""), "ff": os.environ.get("FAST_LIB", "")}
    libraries["tt"] = os.environ.get("TYP_LIB") or (os.path.join(os.environ["PDK_ROOT"], TYPICAL)
                                                     if os.environ.get("PDK_ROOT") else "")
    for name in ["SRAM_LIB", "SDC", "FLOW_DIR"]:
        if not os.environ.get(name):
            report.fail(f"{name} is not set")
    for corner, path in libraries.items():
        if not path:
            report.fail(f"no Liberty file for {corner}")
    for path in [arguments.database, arguments.floorplan] + list(spef.values()) + list(rcx.values()):
        if not os.path.exists(path):
            report.fail(f"no file {path}")

    work = os.path.splitext(arguments.report)[0]
    os.makedirs(work, exist_ok=True)
    sessions = {}
    if not report.misses:
        for corner in CORNERS:
            floorplan = arguments.floorplan if corner == CORNERS[0] else ""
            records, problems = run_corner(corner, libraries[corner], arguments, work, floorplan)
            for problem in problems:
                report.fail(problem)
            sessions[corner] = records

    for corner, records in sessions.items():
        if records["corner"]:
            report_corner(report, corner, records, plan)

    # hold repair cells and starting utilization
    first = sessions.get(CORNERS[0])
    if first and first["hold_cells"]:
        cells = first["hold_cells"][0]
        share = 100.0 * cells["area"] / cells["cell_area"] if cells["cell_area"] else float("nan")
        report.check(share < HOLD_AREA_LIMIT, "hold-buffer area (%)", "-",
                     f"{share:.2f} ({cells['count']} {cells['prefix']}* cells, {cells['area']:.0f} of "
                     f"{cells['cell_area']:.0f} um2)", f"< {HOLD_AREA_LIMIT}")
    elif sessions:
        report.fail("hold-buffer area not measured")
    if first and first["utilization"]:
        report.check(None, "starting utilization (%)", "-", f"{first['utilization'][0]['percent']:.2f}",
                     f"planned {UTILIZATION_PLAN:.0f}")
    elif sessions:
        report.fail("starting utilization not measured")

    if report.lines[-1]:
        report.text()
    report.text("Summary")
    report.text()
    report.table(["check", "corner", "value", "limit", "result"], report.summary)
    verdict = "FAIL" if report.misses else "PASS"
    report.text(f"clock report: {verdict}, {len(report.misses)} {'miss' if len(report.misses) == 1 else 'misses'}")
    for miss in report.misses:
        report.text(f"  {miss}")

    if arguments.offsets:
        with open(arguments.offsets, "w") as output:
            output.write(offsets_document(arguments, sessions, plan))

    text = "\n".join(report.lines) + "\n"
    with open(arguments.report, "w") as output:
        output.write(text)
    print(text, end="")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
