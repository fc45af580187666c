#!/usr/bin/env python3
# ===========================================================================
# flat_shift.py : delivered shift constraints, flat timing table
# ===========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# Rows as the timing checks write them
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "timing"))
from tables import Table, Unreadable, ps, read_table

CHECKS = ("setup", "hold")
GROUPS = ("all", "registers", "inputs", "outputs")

# The project's table gives slack to 0.1 ps
AGREEMENT_PS = 0.1


# ---------------------------------------------------------------------------
# Delivered constraints
# ---------------------------------------------------------------------------

def read_references(sdc):
    """Reference pins of the delivered SDC as {clock: pin}, and its faults."""
    problems = []
    path = Path(sdc)
    if not path.is_file():
        return {}, [f"{sdc} is missing"]
    text = path.read_text()

    if re.search(r"at_mean_arrival|mean_clock_arrival|^\s*source\s+\S*sdc\.tcl", text, re.M):
        problems.append(f"{path.name} still needs the sign-off helper")

    defined = {}
    for clock, pin in re.findall(r"^\s*set\s+(\w+)_reference\s+\[get_pins\s+\{([^}]+)\}\]", text, re.M):
        if clock in defined and defined[clock] != pin:
            problems.append(f"{clock}_reference is set twice")
        defined[clock] = pin
    if not defined:
        problems.append(f"{path.name} sets no reference pin")

    uses = re.findall(r"-clock\s+(\S+)\s+-reference_pin\s+\$(\w+)", text)
    if not uses:
        problems.append(f"{path.name} gives no budget from a reference pin")
    for clock, variable in sorted(set(uses)):
        if not variable.endswith("_reference") or variable[:-len("_reference")] not in defined:
            problems.append(f"-reference_pin ${variable} has no definition")
        elif variable != f"{clock}_reference":
            problems.append(f"budgets of {clock} count from ${variable}")
    return defined, problems


def write_references(arguments):
    defined, problems = read_references(arguments.sdc)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = ["clock\treference_pin"] + [f"{clock}\t{pin}" for clock, pin in sorted(defined.items())]
    out.write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL  constraints/shift: {problem}")
    return 1 if problems else 0


# ---------------------------------------------------------------------------
# Session reports
# ---------------------------------------------------------------------------

def session_problems(run):
    status = run / "status"
    if not status.is_file():
        return [f"{run} holds no session"]
    lines = status.read_text().splitlines()
    problems = [line[6:] for line in lines if line.startswith("FAIL  ")]
    if not problems and "FLAT SHIFT DONE" not in " ".join(lines):
        problems.append(f"the session in {run} ended early")
    return problems


def read_sections(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("### "):
            name = line[4:].strip()
            sections[name] = []
        elif name:
            sections[name].append(line)
    return {name: "\n".join(lines) for name, lines in sections.items()}


def worst_path(sections, name, source):
    """Slack, startpoint and endpoint of the first path of a section."""
    if name not in sections:
        raise Unreadable(f"{source}: no section '{name}'")
    text = sections[name]
    start = re.search(r"^Startpoint:\s+(\S+)", text, re.M)
    end = re.search(r"^Endpoint:\s+(\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise Unreadable(f"{source}: section '{name}' holds no readable path")
    if not (start.start() < end.start() < slack.start()):
        raise Unreadable(f"{source}: section '{name}' is out of order")
    return float(slack.group(1)), start.group(1), end.group(1)


def worst_slack(sections, check, source):
    name = f"{check} worst"
    side = "max" if check == "setup" else "min"
    found = re.search(rf"worst slack {side} (-?[0-9.]+)", sections.get(name, ""))
    if not found:
        raise Unreadable(f"{source}: section '{name}' cannot be read")
    return float(found.group(1))


def project_slacks(path):
    """Worst shift slack of the project's flat timing, {(check, corner): ps}."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    found = {}
    for row in rows:
        parts = row.get("row", "").split("/")
        if len(parts) == 4 and parts[0] == "slack" and parts[3] == "shift":
            value = re.fullmatch(r"(-?[0-9.]+) ps", row.get("value", ""))
            if not value:
                raise Unreadable(f"{path}: {row['row']} is '{row.get('value')}'")
            found[(parts[1], parts[2])] = float(value.group(1))
    return found


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def path_text(path):
    return f"{path[1]} to {path[2]}"


def corner_rows(table, run, corner, project):
    problems = session_problems(run)
    if problems:
        table.fail(f"session/{corner}", "; ".join(problems))

    try:
        references = read_table(run / "reference.tsv", numeric=("early_ps", "late_ps"))
        if not references:
            raise Unreadable(f"{run}/reference.tsv names no pin")
        for entry in references:
            middle = (entry["early_ps"] + entry["late_ps"]) / 2
            table.judge(f"reference/{entry['clock']}/{corner}", ps(middle), "one pin of the flat design", True,
                        f"{entry['pin']} at {entry['early_ps']:.1f} to {entry['late_ps']:.1f} ps")
    except Unreadable as error:
        table.fail(f"reference/{corner}", str(error))

    source = run / "paths.txt"
    for check in CHECKS:
        try:
            sections = read_sections(source)
            paths = {group: worst_path(sections, f"{check} {group}", source) for group in GROUPS}
            worst = worst_slack(sections, check, source)
        except Unreadable as error:
            table.fail(f"slack/{check}/{corner}", str(error))
            continue

        if abs(paths["all"][0] - worst) > 0.005:
            table.fail(f"slack/{check}/{corner}",
                       f"{source}: first path {paths['all'][0]:.3f} ps, worst slack {worst:.3f} ps")
            continue
        ports = min(paths["inputs"], paths["outputs"])
        for row, path in (("slack", paths["all"]), ("registers", paths["registers"]), ("ports", ports)):
            table.judge(f"{row}/{check}/{corner}", ps(path[0]), "at least 0 ps", path[0] >= 0, path_text(path))

        # Paths between registers carry the same constraints in both files.
        # Port budgets count from the delivered reference pin here and from
        # the mean arrival over every sink, lanes included, in the project's
        # flat timing, so a port path is not compared.
        row = f"agree/{check}/{corner}"
        if (check, corner) not in project:
            table.fail(row, f"the project's flat timing has no {check} slack at {corner} in shift")
            continue
        theirs = project[(check, corner)]
        registers = paths["registers"][0]
        limit_text = f"registers {registers:.1f} +-{AGREEMENT_PS} ps"
        if abs(theirs - registers) <= AGREEMENT_PS:
            table.judge(row, ps(theirs), limit_text, True, "the project's worst is a path between registers")
        elif theirs < registers:
            table.judge(row, ps(theirs), limit_text, True,
                        f"the project's worst is a port path; here the worst port path is {ps(ports[0])}")
        else:
            table.judge(row, ps(theirs), limit_text, False,
                        f"a path between registers is worse here ({path_text(paths['registers'])})")


def write_table(arguments):
    table = Table("Hand-off flat timing in shift, delivered constraints")

    _, problems = read_references(arguments.sdc)
    if problems:
        table.fail("constraints/shift", "; ".join(problems))
    else:
        table.judge("constraints/shift", "resolved", "no helper, every reference set", True)

    try:
        project = project_slacks(arguments.project)
    except Unreadable as error:
        table.fail("project", str(error))
        project = {}

    for corner in arguments.corners:
        corner_rows(table, Path(arguments.runs) / corner, corner, project)
    return table.finish(arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Flat shift timing of the delivered views")
    commands = parser.add_subparsers(dest="command", required=True)

    references = commands.add_parser("references", help="reference pins of the delivered shift SDC")
    references.add_argument("--sdc", required=True)
    references.add_argument("--out", required=True)

    table = commands.add_parser("table", help="judged table from the sessions")
    table.add_argument("--sdc", required=True)
    table.add_argument("--runs", required=True, help="folder of the CORNER sessions")
    table.add_argument("--corners", nargs="+", default=["ss", "ff"])
    table.add_argument("--project", required=True, help="the project's flat_timing.csv")
    table.add_argument("--out", required=True, help="table path without suffix")

    arguments = parser.parse_args()
    if arguments.command == "references":
        sys.exit(write_references(arguments))
    sys.exit(write_table(arguments))


if __name__ == "__main__":
    main()
