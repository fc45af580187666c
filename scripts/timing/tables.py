# ===========================================================================
# tables.py : session figures in, judged tables out
# ===========================================================================

import csv
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def load_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {path}: {error}")


def limit(limits, name):
    if name not in limits:
        raise Unreadable(f"limits: no value for {name}")
    return float(limits[name])


def read_table(path, numeric=()):
    """Rows of a tab-separated file with a header line, numbers converted."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in numeric if name not in (reader.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            for name in numeric:
                try:
                    row[name] = float(row[name])
                except (TypeError, ValueError):
                    raise Unreadable(f"{path} line {number}: {name} is '{row[name]}'")
            rows.append(row)
    return rows


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}: cannot read '{line}'")
        figures[fields[0]] = fields[1]
    return figures


def figure(figures, name, source):
    if name not in figures:
        raise Unreadable(f"{source}: no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Unreadable(f"{source}: {name} is '{figures[name]}'")


def session_problems(run):
    """What a timing session reported as failed, from its status lines."""
    status = Path(run) / "status"
    if not status.is_file():
        return [f"{run} holds no session"]
    lines = status.read_text().splitlines()
    problems = [line[6:] for line in lines if line.startswith("FAIL  ")]
    if not problems and not any(line.startswith("MEASURE DONE") for line in lines):
        problems.append(f"the session in {run} ended early")
    return problems


# ===========================================================================
# Judged rows
# ===========================================================================

class Table:
    def __init__(self, title, columns=("row", "value", "limit", "verdict", "detail")):
        self.title = title
        self.columns = columns
        self.rows = []

    def add(self, fields, passed, text):
        row = {name: "" for name in self.columns}
        row.update(fields)
        row["verdict"] = "PASS" if passed else "FAIL"
        self.rows.append(row)
        print(f"{row['verdict']}  {row['row']}: {text}")

    def judge(self, row, value, limit_text, passed, detail=""):
        text = f"{value} ({limit_text}) {detail}".rstrip()
        self.add({"row": row, "value": value, "limit": limit_text, "detail": detail}, passed, text)

    def fail(self, row, reason, **fields):
        fields.update({"row": row, "detail": reason})
        self.add(fields, False, reason)

    def failures(self):
        return sum(1 for row in self.rows if row["verdict"] == "FAIL")

    def write(self, prefix):
        prefix = Path(prefix)
        prefix.parent.mkdir(parents=True, exist_ok=True)
        write_csv(Path(f"{prefix}.csv"), self.columns, self.rows)
        write_text(Path(f"{prefix}.txt"), self.title, self.columns, self.rows)

    def finish(self, prefix):
        self.write(prefix)
        failed = self.failures()
        if not self.rows:
            print(f"{self.title} FAIL: no rows")
            return 1
        if failed:
            print(f"{self.title} FAIL: {failed} of {len(self.rows)} rows")
            return 1
        print(f"{self.title} PASS: {len(self.rows)} rows")
        return 0


def write_csv(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


def write_text(path, title, columns, rows):
    widths = {name: max([len(name)] + [len(str(row[name])) for row in rows]) for name in columns}
    lines = [title, ""]
    lines.append("  ".join(name.ljust(widths[name]) for name in columns).rstrip())
    lines.append("  ".join("-" * widths[name] for name in columns))
    for row in rows:
        lines.append("  ".join(str(row[name]).ljust(widths[name]) for name in columns).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


def ps(value):
    return f"{value:.1f} ps"


def stop(message):
    print(f"FAIL  input: {message}")
    sys.exit(1)
