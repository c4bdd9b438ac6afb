#!/usr/bin/env python3
"""Manifest of the hand-off views: each file's size and sha256, the commit and the run that made them."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def file_hash(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--target", required=True, help="the make target of the run")
    parser.add_argument("--sources", nargs="*", default=[], type=Path, help="final databases the views came from")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    files = []
    for path in sorted(options.folder.rglob("*")):
        if not path.is_file() or path == options.out or "work" in path.relative_to(options.folder).parts[:1]:
            continue
        files.append({"path": str(path.relative_to(options.folder)), "bytes": path.stat().st_size,
                      "sha256": file_hash(path)})
    if not files:
        sys.exit(f"manifest: no views in {options.folder}")

    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    sources = []
    for path in options.sources:
        stat = path.stat()
        sources.append({"path": str(path), "bytes": stat.st_size, "sha256": file_hash(path),
                        "written": datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc)
                        .isoformat(timespec="seconds")})
    record = {
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed_files": changed,
        "run": {"target": options.target,
                "date": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")},
        "sources": sources,
        "files": files,
    }
    options.out.write_text(json.dumps(record, indent=1) + "\n")
    print(f"manifest: {len(files)} files, commit {record['commit'][:12]}{' (dirty)' if changed else ''}, "
          f"wrote {options.out}")


if __name__ == "__main__":
    main()
