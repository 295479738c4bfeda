#!/usr/bin/env python3
"""Content stamps for flow stages, so that a stage reruns when its inputs change, not their dates.

  stage.py fresh NAME INPUT...   exit 0 when build/stamps/NAME matches the inputs' content, else 1
  stage.py stamp NAME INPUT...   record the inputs' content for NAME
Inputs may be files, folders (every file below) or NAME=VALUE settings.
"""
import hashlib
import pathlib
import sys

STAMPS = pathlib.Path("build/stamps")


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        path = pathlib.Path(item)
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
        elif path.is_file():
            files = [path]
        elif "=" in item:
            total.update(item.encode())
            continue
        else:
            sys.exit(f"stage.py: input {item} does not exist")
        for file in files:
            total.update(str(file).encode())
            total.update(hashlib.sha256(file.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("fresh", "stamp"):
        sys.exit(__doc__)
    action, name, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    stamp = STAMPS / name
    value = digest(inputs)
    if action == "stamp":
        STAMPS.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return
    sys.exit(0 if stamp.is_file() and stamp.read_text().strip() == value else 1)


if __name__ == "__main__":
    main()
