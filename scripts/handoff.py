#!/usr/bin/env python3
"""Hand-off package of a hardened block: sign-off run check, package and manifest, read-back checks."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(path):
    if not os.path.isfile(path):
        sys.exit(f"no sign-off run: {path} is missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: unreadable ({error})")
    for key in ("verdict", "inputs", "figures"):
        if key not in report:
            sys.exit(f"{path}: no '{key}' entry")
    return report


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip()


# Sign-off run against the layout and constraints that are handed off
def check_run(args):
    report = load_report(args.report)
    inputs = report["inputs"]
    failures = []
    for path in [args.layout, args.gds, *args.sdc]:
        if path not in inputs:
            failures.append(f"{path} is not among the run's inputs")
            continue
        current = sha256(path)
        if inputs[path] != current:
            failures.append(f"{path} has changed since the run (run {inputs[path][:12]}, now {current[:12]})")

    # A parasitics file newer than the report comes from a later, unfinished run.
    report_time = os.path.getmtime(args.report)
    for path in args.spef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        if os.path.getmtime(path) > report_time:
            failures.append(f"{path} is newer than {args.report}")
        with open(path) as source:
            header = [source.readline() for _ in range(4)]
        if not header[0].startswith("*SPEF") or not any(line.startswith("*DESIGN") for line in header):
            failures.append(f"{path} does not begin with a SPEF header")

    if failures:
        print(f"sign-off run {args.report} does not match the layout that is handed off:", file=sys.stderr)
        for failure in failures:
            print(f"  {failure}", file=sys.stderr)
        sys.exit("run the sign-off on the current layout first")
    print(f"sign-off run {os.path.dirname(args.report)}: {report['verdict']}, on the current layout and constraints")


# Sources of the package that differ from the commit
def check_committed(args):
    changed = git("status", "--porcelain", "--", *args.sources)
    if changed:
        print("sources of the package differ from the commit:", file=sys.stderr)
        print(changed, file=sys.stderr)
        sys.exit("commit them first, so that the manifest names the package's source")
    print(f"{len(args.sources)} sources of the package are as committed")


# Package folder and manifest
def package(args):
    report = load_report(args.report)
    files = []
    for pair in args.files:
        name, _, source = pair.partition("=")
        if not name or not source:
            sys.exit(f"'{pair}' is not NAME=SOURCE")
        files.append((name, source))

    # Only the package's own files are replaced, and anything else in the folder stops the step.
    os.makedirs(args.out, exist_ok=True)
    names = [name for name, _ in files] + ["manifest.txt", "manifest.txt.new"]
    others = sorted(set(os.listdir(args.out)) - set(names))
    if others:
        sys.exit(f"{args.out} holds files that are not in the package: {' '.join(others)}")
    for name in names:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    rows = []
    for name, source in files:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        rows.append((sha256(target), os.path.getsize(target), name, source))

    head = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty", "--abbrev=12")
    width = max(len(name) for _, _, name, _ in rows)
    lines = [
        f"{args.design} hand-off package",
        "",
        f"commit      {head}",
        f"describe    {describe}",
        f"sign-off    {report['verdict']} (signoff {report.get('version', '?')}) in {os.path.dirname(args.report)}",
        f"report      {sha256(args.report)}",
        f"layout      {report['inputs'].get(args.layout, '?')}  {args.layout}",
        "",
        f"{'sha256':64}  {'bytes':>10}  {'file':{width}}  source",
    ]
    lines += [f"{digest}  {size:>10}  {name:{width}}  {source}" for digest, size, name, source in rows]
    lines += ["", "Clock arrival at the registers, from which the port budgets count (ns)", "",
              f"{'mode':6} {'corner':6} {'clock':8} {'mean':>7} {'early':>7} {'late':>7}  reference register"]
    for case in args.arrivals:
        mode, corner, path = case.split(":", 2)
        for clock, mean, pin, early, late in read_arrivals(path):
            lines.append(f"{mode:6} {corner:6} {clock:8} {mean:7.3f} {early:7.3f} {late:7.3f}  {pin}")
    with open(os.path.join(args.out, "manifest.txt.new"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(os.path.join(args.out, "manifest.txt.new"), os.path.join(args.out, "manifest.txt"))
    print(f"{args.out}: {len(rows)} files, commit {describe}, sign-off {report['verdict']}")


def read_arrivals(path):
    rows = []
    try:
        with open(path) as source:
            for line in source:
                clock, mean, pin, early, late = line.split()
                rows.append((clock, float(mean), pin, float(early), float(late)))
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    if not rows:
        sys.exit(f"{path}: no clock")
    return rows


# Statements of an SDC file, continuation lines joined and blanks collapsed, comments left out
def sdc_statements(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    statements = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            statements.append(line)
    return statements


SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}


# Package files that name the sign-off installation, and SDC statements that are not SDC commands
def check_standalone(args):
    failures = []
    names = sorted(os.listdir(args.package))
    for name in names:
        path = os.path.join(args.package, name)
        with open(path, "rb") as source:
            tail = b""
            for block in iter(lambda: source.read(1 << 22), b""):
                for hidden in args.hidden:
                    if hidden.encode() in tail + block:
                        failures.append(f"{name} names {hidden}")
                tail = block[-256:]
        if name.endswith(".sdc"):
            for statement in sdc_statements(path):
                command = statement.split()[0]
                if command not in SDC_COMMANDS:
                    failures.append(f"{name}: '{statement[:80]}' is not an SDC command")
    sdc_count = sum(name.endswith(".sdc") for name in names)
    if not sdc_count:
        failures.append(f"{args.package} holds no SDC")
    if failures:
        print(f"{args.package} does not stand alone:", file=sys.stderr)
        for failure in sorted(set(failures)):
            print(f"  {failure}", file=sys.stderr)
        sys.exit(1)
    print(f"{args.package}: {len(names)} files name no {' or '.join(args.hidden)}, "
          f"and its {sdc_count} SDC files hold only SDC commands")


# A load's value and the rest of its statement
def split_load(statement):
    words = statement.split()
    at = words.index("-pin_load") + 1 if "-pin_load" in words else 1
    return float(words[at]), " ".join(words[:at] + words[at + 1:])


# Packaged constraints against those that the sign-off run read in the same mode and corner
def check_constraints(args):
    failures = 0
    for case in args.cases:
        mode, corner, path = case.split(":", 2)
        timed = os.path.join(args.signoff, "timing", mode, corner, "effective.sdc")
        if not os.path.isfile(timed) or not os.path.isfile(path):
            print(f"{mode:6} {corner:16} {path} or {timed} is missing  FAIL")
            failures += 1
            continue
        packaged = [line for line in sdc_statements(path) if not line.startswith("set_units ")]
        expected = sdc_statements(timed)

        # Loads may be written in another capacitance unit than the sign-off's, but in one unit throughout.
        loads = {}
        for side, statements in (("packaged", packaged), ("expected", expected)):
            for statement in statements:
                if statement.startswith("set_load "):
                    value, rest = split_load(statement)
                    loads.setdefault(rest, {})[side] = value
        ratios = {round(pair["expected"] / pair["packaged"], 6) for pair in loads.values()
                  if len(pair) == 2 and pair["packaged"]}
        scale = ratios.pop() if len(ratios) == 1 and ratios <= {1.0, 1000.0} else None
        wrong_loads = [rest for rest, pair in loads.items() if len(pair) != 2 or scale is None
                       or abs(pair["packaged"] * scale - pair["expected"]) > 1e-6 * max(1.0, pair["expected"])]

        others = [line for line in packaged if not line.startswith("set_load ")]
        wanted = [line for line in expected if not line.startswith("set_load ")]
        extra = sorted(set(others) - set(wanted))
        missing = sorted(set(wanted) - set(others))
        if len(others) != len(set(others)) or len(wanted) != len(set(wanted)):
            extra.append("(a statement appears twice)")
        differences = len(extra) + len(missing) + len(wrong_loads)
        verdict = "  FAIL" if differences else ""
        failures += bool(differences)
        print(f"{mode:6} {corner:16} {len(packaged):5} statements, {differences} differ from {timed}{verdict}")
        for line in extra[:3]:
            print(f"    only in the package: {line[:160]}")
        for line in missing[:3]:
            print(f"    only in the sign-off: {line[:160]}")
        for line in wrong_loads[:3]:
            print(f"    load differs: {line[:160]}")
    if failures:
        sys.exit(f"{failures} packaged SDC files differ from the constraints that the sign-off run timed")
    print("every packaged SDC holds the constraints that the sign-off run timed")


def read_figures(path):
    figures = {}
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise ValueError(f"unreadable line '{line.strip()}'")
                figures[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    return figures


# Slack of the read-back runs against the sign-off run's
def compare(args):
    report = load_report(args.report)
    with open(args.manifest) as manifest:
        recorded = [line.split()[1] for line in manifest if line.startswith("report ")]
    if recorded != [sha256(args.report)]:
        sys.exit(f"{args.report} is not the report that {args.manifest} was packaged with")

    print(f"{'mode':6} {'corner':16} {'check':6} {'sign-off':>10} {'read back':>10} {'difference':>10}")
    failures = 0
    for run in args.runs:
        mode, corner, path = run.split(":", 2)
        figures = read_figures(path)
        unannotated = figures.get("unannotated")
        if unannotated != 0:
            count = "no figure" if unannotated is None else f"{unannotated:g}"
            print(f"{mode:6} {corner:16} loaded drivers without parasitics: {count}  FAIL")
            failures += 1
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            expected = report["figures"].get(key)
            measured = figures.get(check)
            if not isinstance(expected, (int, float)) or measured is None:
                print(f"{mode:6} {corner:16} {check:6} no figure ({key} in the report: {expected}, {path}: {measured})  FAIL")
                failures += 1
                continue
            difference = measured - expected
            verdict = "" if abs(difference) <= args.tolerance else "  FAIL"
            failures += bool(verdict)
            print(f"{mode:6} {corner:16} {check:6} {expected:10.4f} {measured:10.4f} {difference * 1000:8.2f} ps{verdict}")
    if failures:
        sys.exit(f"{failures} figures differ from the sign-off run by more than {args.tolerance * 1000:g} ps or are missing")
    print(f"every slack within {args.tolerance * 1000:g} ps of the sign-off run")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)

signoff_parser = commands.add_parser("signoff-run")
signoff_parser.add_argument("--report", required=True)
signoff_parser.add_argument("--layout", required=True)
signoff_parser.add_argument("--gds", required=True)
signoff_parser.add_argument("--sdc", nargs="+", required=True)
signoff_parser.add_argument("--spef", nargs="+", required=True)
signoff_parser.set_defaults(action=check_run)

committed_parser = commands.add_parser("committed")
committed_parser.add_argument("sources", nargs="+")
committed_parser.set_defaults(action=check_committed)

package_parser = commands.add_parser("package")
package_parser.add_argument("--design", required=True)
package_parser.add_argument("--out", required=True)
package_parser.add_argument("--report", required=True)
package_parser.add_argument("--layout", required=True)
package_parser.add_argument("--arrivals", nargs="+", required=True, help="MODE:CORNER:ARRIVALS")
package_parser.add_argument("files", nargs="+", help="NAME=SOURCE")
package_parser.set_defaults(action=package)

standalone_parser = commands.add_parser("standalone")
standalone_parser.add_argument("--hidden", nargs="+", required=True)
standalone_parser.add_argument("--package", required=True)
standalone_parser.set_defaults(action=check_standalone)

constraints_parser = commands.add_parser("constraints")
constraints_parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
constraints_parser.add_argument("cases", nargs="+", help="MODE:CORNER:SDC")
constraints_parser.set_defaults(action=check_constraints)

compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--report", required=True)
compare_parser.add_argument("--manifest", required=True)
compare_parser.add_argument("--tolerance", type=float, required=True, help="ns")
compare_parser.add_argument("runs", nargs="+", help="MODE:CORNER:FIGURES")
compare_parser.set_defaults(action=compare)

args = parser.parse_args()
args.action(args)
