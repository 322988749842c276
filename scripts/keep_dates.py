#!/usr/bin/env python3
"""Give unchanged sources back their recorded dates, so that make redoes a stage only when the
content of its inputs changes and not when a checkout or an editor touches a file."""
import hashlib
import os
import subprocess
import sys

record_path = sys.argv[1]
files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")

# RECORD
recorded = {}
if os.path.exists(record_path):
    with open(record_path) as record:
        for line in record:
            digest, mtime, path = line.rstrip("\n").split("\t", 2)
            recorded[path] = (digest, float(mtime))

# DATES
kept = []
restored = 0
for path in files:
    if not path or not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    mtime = os.stat(path).st_mtime
    if path in recorded and recorded[path][0] == digest:
        if mtime != recorded[path][1]:
            os.utime(path, (recorded[path][1], recorded[path][1]))
            restored += 1
        mtime = recorded[path][1]
    kept.append((digest, mtime, path))

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path + ".new", "w") as record:
    for digest, mtime, path in kept:
        record.write(f"{digest}\t{mtime!r}\t{path}\n")
os.replace(record_path + ".new", record_path)
print(f"dates kept for {restored} unchanged files")
