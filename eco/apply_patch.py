#!/usr/bin/env python3
"""Apply the ECO's change to a copy of the sources.

    python3 eco/apply_patch.py PATCH TARGET PATH [PATH ...]

The PATHs (files or folders of the checkout) are copied into a scratch folder, PATCH is applied there with
GNU patch at -p1, and the result replaces TARGET file by file, so that a file whose content is unchanged keeps
its date. A rejected hunk, a hunk that needs fuzz or an offset, a patched file outside the copy or a patch that
changes nothing fails. For each file list flow/rtl_*.f in the copy, TARGET gets one of the same name whose
paths lead into TARGET.
"""
import filecmp
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Lines of GNU patch that mean the change did not apply exactly
INEXACT = re.compile(r"FAILED|fuzz|offset|reject|malformed|Reversed|garbage|can't find file", re.IGNORECASE)


def fail(message):
    sys.exit(f"apply_patch: FAIL ({message})")


def copy_sources(paths, scratch):
    for name in paths:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, scratch / source, symlinks=False,
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        elif source.is_file():
            (scratch / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, scratch / source)
        else:
            fail(f"{source} is not in the checkout")


def apply(patch, scratch):
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
                             "--reject-file=-", "-i", str(patch.resolve())],
                            cwd=scratch, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output, end="")
    if result.returncode != 0:
        fail(f"patch exited {result.returncode}")
    inexact = [line for line in output.splitlines() if INEXACT.search(line)]
    if inexact:
        fail(f"the patch does not apply exactly: {inexact[0]}")
    patched = [line.split(" ", 2)[2] for line in output.splitlines() if line.startswith("patching file ")]
    if not patched:
        fail("the patch changes no file")
    return patched


def write_lists(scratch, target):
    for listing in sorted((scratch / "flow").glob("rtl_*.f")):
        lines = []
        for line in listing.read_text().splitlines():
            entry = line.strip()
            if entry and not entry.startswith("#"):
                if not (scratch / entry).is_file():
                    fail(f"{listing.name} names {entry}, which the copy lacks")
                entry = f"{target}/{entry}"
            lines.append(entry)
        (scratch / listing.name).write_text("\n".join(lines) + "\n")


def replace(scratch, target):
    """Copy every file of the scratch folder whose content differs, and delete what it no longer holds."""
    changed = 0
    wanted = {path.relative_to(scratch) for path in scratch.rglob("*") if path.is_file()}
    for relative in sorted(wanted):
        destination = target / relative
        if destination.is_file() and filecmp.cmp(scratch / relative, destination, shallow=False):
            continue
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(scratch / relative, destination)
        changed += 1
    stale = [path for path in target.rglob("*") if path.is_file() and path.relative_to(target) not in wanted]
    for path in stale:
        path.unlink()
    return changed, len(stale)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    patch, target, paths = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    if not patch.is_file():
        fail(f"no patch {patch}")
    with tempfile.TemporaryDirectory() as folder:
        scratch = Path(folder)
        copy_sources(paths, scratch)
        patched = apply(patch, scratch)
        for name in patched:
            if not any(name == path or name.startswith(path.rstrip("/") + "/") for path in paths):
                fail(f"the patch changes {name}, which is not in the copy")
        write_lists(scratch, target)
        target.mkdir(parents=True, exist_ok=True)
        changed, removed = replace(scratch, target)
    print(f"apply_patch: {len(patched)} files patched, copy in {target} ({changed} files written, {removed} removed)")


if __name__ == "__main__":
    main()
