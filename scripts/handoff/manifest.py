# ===========================================================================
# manifest.py : checksums and origin of a hand-off folder
# ===========================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

import views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    # No optional locks, so that reading the tree's state never rewrites the index
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"modified, {len(changes)} paths"

    rows = []
    for level, name in views.delivered_files(folder):
        path = folder / name
        rows.append((level, name, sha256(path), path.stat().st_size))
    if not rows:
        sys.exit(f"manifest: no files below {folder}")

    with open(folder / views.MANIFEST, "w") as handle:
        handle.write(f"# commit\t{commit}\n")
        handle.write(f"# tree\t{tree}\n")
        for change in changes:
            handle.write(f"# changed\t{change}\n")
        handle.write(f"# run\t{arguments.run}\n")
        handle.write("level\tfile\tsha256\tbytes\n")
        for level, name, digest, size in rows:
            handle.write(f"{level}\t{name}\t{digest}\t{size}\n")
    print(f"manifest: {len(rows)} files, commit {commit[:12]}, tree {tree}, run {arguments.run}")


if __name__ == "__main__":
    main()
