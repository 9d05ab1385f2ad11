#!/usr/bin/env python3
"""Write the bench's patched copy: the released bench and cases with the bench patches applied.

The released bench (tb/trap_engine_tb.sv and the cases in tests/cases) and its patches are kept
byte for byte as released, and the patches apply to them in order. A patch's sections for other
files (the design description, which the project keeps whole in design.json) are left out.
Cases that no patch touches and that are new in tests/cases are copied as they are.

    tests/bench_source.py DEST PATCH [PATCH ...]
"""
import re
import shutil
import subprocess
import sys
from pathlib import Path

KEPT = ("tb/", "tests/cases/")


def sections(patch_text):
    """Split a unified diff into (path, text) per file."""
    parts = []
    for line in patch_text.splitlines(keepends=True):
        starts = line.startswith("diff ") or (
            line.startswith("--- ") and not (parts and parts[-1][-1].startswith("diff ")))
        if starts or not parts:
            parts.append([])
        parts[-1].append(line)
    out = []
    for part in parts:
        text = "".join(part)
        match = re.search(r"(?m)^\+\+\+ b/(\S+)", text)
        if match is None:
            raise SystemExit(f"bench_source: a part of a patch names no file: {text[:80]!r}")
        out.append((match.group(1), text))
    return out


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    dest = Path(sys.argv[1])
    root = Path(__file__).resolve().parent.parent
    if dest.exists():
        shutil.rmtree(dest)
    (dest / "tb").mkdir(parents=True)
    shutil.copy2(root / "tb" / "trap_engine_tb.sv", dest / "tb" / "trap_engine_tb.sv")
    shutil.copytree(root / "tests" / "cases", dest / "tests" / "cases",
                    ignore=shutil.ignore_patterns("checks"))
    for patch in sys.argv[2:]:
        kept = [text for path, text in sections(Path(patch).read_text()) if path.startswith(KEPT)]
        if not kept:
            raise SystemExit(f"bench_source: {patch} has no section for the bench or its cases")
        result = subprocess.run(["patch", "-p1", "-s", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(dest)], input="".join(kept), text=True,
                                capture_output=True)
        if result.returncode != 0:
            raise SystemExit(f"bench_source: {patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"bench_source: {dest} from the released bench and {len(sys.argv) - 2} patches")


if __name__ == "__main__":
    main()
