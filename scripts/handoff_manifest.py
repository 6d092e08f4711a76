# ============================================================================
# handoff_manifest.py : hand-off file list with sizes and digests
# ============================================================================

import argparse
import csv
import hashlib
import os
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="hand-off folder of one stepping")
parser.add_argument("--root", required=True, help="repository root, for relative source paths")
parser.add_argument("--out", required=True)
parser.add_argument("entries", nargs="+", help="FILE=SOURCE=STEPPING")
args = parser.parse_args()

folder = Path(args.folder)
root = os.path.abspath(args.root)
rows = []
for entry in args.entries:
    name, source, stepping = entry.split("=")
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff_manifest.py: {path} is missing or empty")
    if not Path(source).is_file():
        sys.exit(f"handoff_manifest.py: source {source} of {name} is missing")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    # Paths are kept as given, since the build folder may be a link.
    source_path = os.path.abspath(source)
    shown = os.path.relpath(source_path, root) if source_path.startswith(root + os.sep) else source_path
    rows.append([name, path.stat().st_size, digest.hexdigest(), shown, stepping.replace("+", " and ")])

# Files of the folder that no entry names
listed = {row[0] for row in rows} | {Path(args.out).name}
strays = sorted(item.name for item in folder.iterdir() if item.is_file() and item.name not in listed)
if strays:
    sys.exit(f"handoff_manifest.py: {folder} holds files that no entry names: {', '.join(strays)}")

with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "bytes", "sha256", "source", "stepping"])
    writer.writerows(sorted(rows))
print(f"Manifest of {len(rows)} files written to {args.out}")
