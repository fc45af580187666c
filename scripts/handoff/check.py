# ===========================================================================
# check.py : a hand-off folder against its manifest
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import views
from manifest import sha256

problems = 0


def fail(name, text):
    global problems
    problems += 1
    print(f"FAIL  {name}: {text}")


def read_manifest(path):
    header = {}
    rows = {}
    if not path.is_file():
        fail("manifest", f"{path} is missing")
        return header, rows
    lines = path.read_text().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            header.setdefault(key, value)
    if not body or body[0].split("\t") != ["level", "file", "sha256", "bytes"]:
        fail("manifest", "no header line 'level file sha256 bytes'")
        return header, rows
    for number, line in enumerate(body[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3].isdigit():
            fail("manifest", f"row {number} cannot be read: '{line}'")
            continue
        level, name, digest, size = fields
        rows[name] = (level, digest, int(size))
    for key in ("commit", "tree", "run"):
        if not header.get(key):
            fail("manifest", f"no {key} in the header")
    if header.get("commit") and not re.fullmatch(r"[0-9a-f]{40}", header["commit"]):
        fail("manifest", f"commit '{header['commit']}' is not a commit id")
    return header, rows


def check_files(folder, rows):
    expected = {}
    for level, view in views.LEVELS.items():
        for name in views.expected_files(view):
            expected[f"{view}/{name}"] = level
    delivered = {name for _, name in views.delivered_files(folder)}

    for name, level in expected.items():
        label = f"file/{level}/{Path(name).name}"
        path = folder / name
        if name not in rows:
            fail(label, "not in the manifest")
        if not path.is_file():
            fail(label, "missing from the folder")
            continue
        size = path.stat().st_size
        if size == 0:
            fail(label, "empty")
        if name not in rows:
            continue
        listed_level, digest, listed_size = rows[name]
        if listed_level != level:
            fail(label, f"listed under level {listed_level}")
        if size != listed_size:
            fail(label, f"{size} bytes, the manifest lists {listed_size}")
        if sha256(path) != digest:
            fail(label, "checksum differs from the manifest")

    for name in sorted(delivered - expected.keys()):
        fail(f"file/{name}", "is not a hand-off view")
    for name in sorted(rows.keys() - expected.keys() - delivered):
        fail(f"file/{name}", "listed in the manifest but not a hand-off view")


def check_liberty(folder):
    for level, view in views.LEVELS.items():
        for corner, (voltage, temperature) in views.CORNERS.items():
            label = f"liberty/{level}/{corner}"
            path = folder / view / f"{view}_{corner}.lib"
            if not path.is_file() or path.stat().st_size == 0:
                fail(label, f"no Liberty for corner {corner}")
                continue
            text = path.read_text(errors="replace")
            library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
            if not library:
                fail(label, f"{path.name} has no library group")
                continue
            if library.group(1) != f"{view}_{corner}":
                fail(label, f"library {library.group(1)}, expected {view}_{corner}")
            for attribute, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
                found = re.search(rf"^\s*{attribute}\s*:\s*([-0-9.]+)\s*;", text, re.M)
                if not found:
                    fail(label, f"no {attribute}")
                elif abs(float(found.group(1)) - value) > 1e-6:
                    fail(label, f"{attribute} {found.group(1)}, corner {corner} is {value:g}")
            cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(view)}\"?\s*\)\s*\{{", text, re.M)
            if not cell:
                fail(label, f"no cell {view}")
            elif not re.search(r"^\s*(pin|bus)\s*\(", text[cell.end():], re.M):
                fail(label, f"cell {view} has no pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    header, rows = read_manifest(folder / views.MANIFEST)
    check_files(folder, rows)
    check_liberty(folder)

    if problems:
        print(f"HANDOFF FAIL {folder}: {problems} problems")
        sys.exit(1)
    print(f"HANDOFF PASS {folder}: {len(rows)} files, commit {header['commit'][:12]}, "
          f"tree {header['tree']}, run {header['run']}")


if __name__ == "__main__":
    main()
