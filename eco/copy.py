#!/usr/bin/env python3
# ==========================================================================
# copy.py  Patched copy of the RTL and bench for a change
# ==========================================================================

import json
import pathlib
import shutil
import subprocess
import sys


def apply(patch, folder):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i",
                             str(patch.resolve())], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco copy: {patch} does not apply cleanly")


def main():
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    if not (source / "rtl.patch").is_file():
        sys.exit(f"eco copy: {source}/rtl.patch is missing")

    for folder in ("rtl", "tb", "doc"):
        shutil.rmtree(out / folder, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copytree("rtl", out / "rtl")
    shutil.copytree("tb", out / "tb")
    (out / "doc").mkdir()
    shutil.copy("doc/interface.rst", out / "doc")

    apply(source / "rtl.patch", out)
    bench = source / "tb.patch"
    if bench.is_file():
        apply(bench, out)
    else:
        print(f"eco copy: no {bench}, the bench is the released one")

    # Paths stay relative to the project's root.
    design = json.loads(pathlib.Path("design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [str(out / name) for name in design["bench"]["inc"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco copy: {out}/design.json written")


if __name__ == "__main__":
    main()
