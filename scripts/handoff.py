#!/usr/bin/env python3
"""Gather the views of both levels into one folder with a manifest of their checksums."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(generated):
    """HEAD, marked dirty when tracked or untracked files differ from it, and
    the generated files among them, which the build itself rewrites."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"FAIL git gave no commit: {(head.stderr or status.stderr).strip()}")
    paths = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    rewritten = [path for path in paths if path in generated]
    changed = [path for path in paths if path not in generated]
    text = head.stdout.strip()
    if changed:
        text += f" dirty ({len(changed)} paths differ from the commit)"
    return text, rewritten


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, required=True, help="hand-off folder, emptied first")
    parser.add_argument("--add", nargs="+", action="append", required=True, metavar=("FOLDER", "FILE"),
                        help="a folder of the hand-off and the files that go into it")
    parser.add_argument("--generated", action="append", default=[],
                        help="a tracked file that the build rewrites, which leaves the tree clean")
    parser.add_argument("--release", required=True, help="the release that the files make up, as 1.1")
    parser.add_argument("--note", default="", help="a line for the manifest's head")
    arguments = parser.parse_args()

    # Inputs
    # Every file is checked before anything is copied, so a missing view
    # leaves the last hand-off as it was.
    entries = []
    faults = []
    for folder, *files in arguments.add:
        if not files:
            faults.append(f"{folder}: no files given")
        for name in files:
            source = Path(name)
            target = Path(folder) / source.name
            if not source.is_file():
                faults.append(f"{source}: missing")
            elif source.stat().st_size == 0:
                faults.append(f"{source}: empty")
            if target in [entry[1] for entry in entries]:
                faults.append(f"{target}: given twice")
            entries.append((source, target))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print("handoff: refused, nothing copied")
        return 1
    revision, rewritten = commit(set(arguments.generated))

    # Output folder
    # Only a former hand-off or an empty folder is emptied.
    output = arguments.output
    if output.exists():
        if any(output.iterdir()) and not (output / MANIFEST).is_file():
            print(f"FAIL {output} holds files but no {MANIFEST}; not emptied")
            return 1
        shutil.rmtree(output)
    output.mkdir(parents=True)

    # Copies and checksums
    lines = []
    for source, target in entries:
        copy = output / target
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        size = copy.stat().st_size
        if size != source.stat().st_size or size == 0:
            print(f"FAIL {source}: copied {size} bytes of {source.stat().st_size}")
            return 1
        lines.append(f"{sha256(copy)}  {size:>11}  {target}  {source}")

    head = [f"# release {arguments.release}", f"# commit {revision}"]
    if rewritten:
        head.append(f"# rewritten by the build since the commit: {', '.join(rewritten)}")
    if arguments.note:
        head.append(f"# {arguments.note}")
    head.append("# sha256, bytes, file, built as")
    (output / MANIFEST).write_text("\n".join(head + lines) + "\n")
    print("\n".join(head + lines))
    print(f"handoff: {len(entries)} files in {output}, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
