#!/usr/bin/env python3
"""Run-time copy of the ASAP7 kit, without the withdrawn register file."""

import argparse
import gzip
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"
PDK_PARTS = ["netlist"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_files(platform, pdk):
    files = []
    for root, _, names in os.walk(platform):
        for name in sorted(names):
            path = Path(root) / name
            files.append(("platform", path.relative_to(platform), path))
    for part in PDK_PARTS:
        for root, _, names in os.walk(pdk / part):
            for name in sorted(names):
                path = Path(root) / name
                files.append(("pdk", path.relative_to(pdk), path))
    return sorted(files, key=lambda item: (item[0], str(item[1])))


def inputs_hash(files, script):
    digest = hashlib.sha256()
    digest.update(file_hash(script).encode())
    for area, relative, path in files:
        digest.update(f"{area}/{relative}\0{file_hash(path)}\n".encode())
    return digest.hexdigest()


def names_withdrawn(path):
    opener = gzip.open if path.suffix == ".gz" else open
    needle = WITHDRAWN.encode()
    with opener(path, "rb") as handle:
        tail = b""
        for block in iter(lambda: handle.read(1 << 20), b""):
            if needle in tail + block:
                return True
            tail = block[-len(needle):]
    return False


def up_to_date(out, digest):
    manifest = out / "manifest.json"
    if not manifest.exists():
        return False
    record = json.loads(manifest.read_text())
    if record.get("inputs_sha256") != digest:
        return False
    return all((out / entry["path"]).exists() for entry in record["files"])


def build(platform, pdk, out, digest, files):
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    removed = []
    written = []
    for area, relative, path in files:
        if WITHDRAWN in path.name:
            removed.append(f"{area}/{relative}")
            continue

        # Other files must not carry the withdrawn macro inside them either
        if names_withdrawn(path):
            sys.exit(f"setup_kit: {path} names {WITHDRAWN}; refusing to copy it")

        target_relative = Path("asap7" if area == "platform" else "pdk") / relative
        gunzipped = path.name.endswith(".lib.gz")
        if gunzipped:
            target_relative = target_relative.with_suffix("")
        target = staging / target_relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if gunzipped:
            with gzip.open(path, "rb") as source, open(target, "wb") as sink:
                shutil.copyfileobj(source, sink)
        else:
            shutil.copyfile(path, target)
        written.append({
            "path": str(target_relative),
            "source": str(path),
            "sha256": file_hash(target),
            "gunzipped": gunzipped,
        })

    # The flow's layer file finds LEFs relative to the run folder
    lyt = staging / "asap7" / "KLayout" / "asap7.lyt"
    if lyt.exists():
        text = lyt.read_text().replace("./platforms/asap7/", str(out / "asap7") + "/")
        lyt.write_text(text)

    manifest = {
        "kit": "asap7",
        "platform": str(platform),
        "pdk": str(pdk),
        "withdrawn": WITHDRAWN,
        "removed": removed,
        "inputs_sha256": digest,
        "files": written,
    }
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")

    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--force", action="store_true")
    options = parser.parse_args()

    platform = Path(options.platform).resolve()
    pdk = Path(options.pdk).resolve()
    out = Path(options.out).absolute()

    files = source_files(platform, pdk)
    digest = inputs_hash(files, Path(__file__))
    if not options.force and up_to_date(out, digest):
        print(f"setup_kit: {out} is current ({digest[:12]})")
        return

    manifest = build(platform, pdk, out, digest, files)
    liberty = sum(1 for entry in manifest["files"] if entry["gunzipped"])
    print(f"setup_kit: {len(manifest['files'])} files in {out}, {liberty} Liberty files unpacked")
    for name in manifest["removed"]:
        print(f"setup_kit: left out {name}")


if __name__ == "__main__":
    main()
