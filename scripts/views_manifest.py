# ==============================================================================
# views_manifest.py : manifest of the hand-off views
# ==============================================================================
#
# Run as: python3 scripts/views_manifest.py --out FILE --database ODB --commit ID
#         --view FILE GENERATOR SOURCE ... --check FILE...

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("FILE", "GENERATOR", "SOURCE"))
parser.add_argument("--check", nargs="+", required=True)
arguments = parser.parse_args()

# Formats without room for a header carry their origin in this file only
NO_HEADER = (".gds", ".spef")
HEADER_LINES = 8


def digest(path):
    value = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def header(path):
    with open(path, "rb") as source:
        start = source.read(1 << 14)
    if path.endswith(".png"):
        position = start.find(b"tEXtComment\0")
        return start[position:position + 200].decode(errors="replace") if position >= 0 else ""
    return "\n".join(start.decode(errors="replace").splitlines()[:HEADER_LINES])


faults = []
rows = []
for path, generator, source in arguments.view:
    if not os.path.isfile(path):
        faults.append(f"{path} is missing")
        continue
    if not os.path.isfile(generator):
        faults.append(f"{path}: generator {generator} does not exist")
    if not os.path.isfile(source):
        faults.append(f"{path}: source {source} does not exist")
    if not path.endswith(NO_HEADER):
        text = header(path)
        for word in (generator, os.path.basename(source)):
            if word not in text:
                faults.append(f"{path}: its header does not name {word}")
    rows.append((os.path.basename(path), os.path.getsize(path), digest(path), generator, source))

results = []
for path in arguments.check:
    if not os.path.isfile(path):
        faults.append(f"check {path} is missing")
        continue
    with open(path) as check:
        lines = [line.rstrip() for line in check]
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if not verdicts or any(line.startswith("FAIL") for line in verdicts):
        faults.append(f"check {path} does not pass: {verdicts or 'no verdict'}")
    results.extend(verdicts)

if faults:
    for fault in faults:
        print(f"views_manifest: {fault}")
    sys.exit(f"views_manifest: {len(faults)} faults, {arguments.out} not written")

with open(arguments.out, "w") as manifest:
    manifest.write(f"# {os.path.basename(arguments.out)} : hand-off views of pucch_demod, "
                   f"written by scripts/views_manifest.py\n")
    manifest.write(f"# commit    {arguments.commit}\n")
    manifest.write(f"# database  {arguments.database}  md5 {digest(arguments.database)}\n")
    manifest.write("#\n")
    manifest.write(f"# {'view':32s} {'bytes':>11s}  {'md5':32s}  {'generator':28s}  source\n")
    for name, size, value, generator, source in rows:
        manifest.write(f"  {name:32s} {size:11d}  {value}  {generator:28s}  {source}\n")
    manifest.write("#\n# checks\n")
    for line in results:
        manifest.write(f"  {line}\n")
