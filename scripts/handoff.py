#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import sys
from pathlib import Path

import shift_view

VIEW_CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def collect(level, stepping, build, out):
    configuration = level if stepping == "a" else f"{level}_{stepping}"
    layout = build / configuration
    signoff = build / "signoff" / configuration
    folder = out / configuration
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    views = layout / "signoff_views"
    files = [(f"{level}.gds", layout / "6_final.gds"),
             (f"{level}.lef", views / f"{level}.lef")]
    # the func views keep the plain names in the build, since the top reads them there
    files += [(f"{level}_func_{corner}.lib", views / f"{level}_{corner}.lib") for corner in VIEW_CORNERS]
    files += [(f"{level}_shift_{corner}.lib", views / f"{level}_shift_{corner}.lib") for corner in VIEW_CORNERS]
    files.append((f"{level}.v", layout / "6_final.v"))

    spefs = [signoff / "parasitics" / f"{corner}.spef" for corner in SIGNOFF_CORNERS]
    for path in spefs:
        if not path.is_file():
            raise FileNotFoundError(f"{path}: no parasitics of a whole sign-off run of {configuration}")
    spef_note = ""
    if len({digest(path) for path in spefs}) == 1:
        files.append((f"{level}.spef", spefs[0]))
        spef_note = f"{level}.spef: sign-off's {', '.join(SIGNOFF_CORNERS)} parasitics are one and the same file"
    else:
        files += [(f"{level}_{corner}.spef", path) for corner, path in zip(SIGNOFF_CORNERS, spefs)]

    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            files.append((f"{level}_{mode}_{corner}.sdc", signoff / "timing" / mode / corner / "effective.sdc"))

    for name, source in files:
        if not source.is_file():
            raise FileNotFoundError(f"{source}: missing for {configuration}/{name}")
    for corner in VIEW_CORNERS:
        source = views / f"{level}_shift_{corner}.lib"
        found = shift_view.problems(shift_view.read(str(source)))
        if found:
            raise ValueError(f"{source}: {len(found)} scan checks or arcs missing, first {found[0]}")
    lines = [f"# hand-off views of {configuration}, collected by scripts/handoff.py", "# file sha256 source"]
    for name, source in files:
        shutil.copyfile(source, folder / name)
        lines.append(f"{name} {digest(folder / name)} {source}")
    if spef_note:
        lines.append(f"# {spef_note}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    return len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--c-levels", nargs="*", default=[], help="the levels that the c stepping changes")
    args = parser.parse_args()
    build, out = Path(args.build), Path(args.out)
    failed = False
    for level in args.levels:
        for stepping in ("a", "b", "c") if level in args.c_levels else ("a", "b"):
            name = level if stepping == "a" else f"{level}_{stepping}"
            try:
                count = collect(level, stepping, build, out)
                print(f"handoff {name}: {count} files in {out / name}")
            except (OSError, ValueError) as error:
                print(f"handoff {name}: FAIL, {error}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
