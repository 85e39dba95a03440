#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# setup_platform.py : ASAP7 platform copy without SLVT views
# ---------------------------------------------------------------------------
import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

SLVT_FILE = re.compile(r"SLVT|_SL_|_SL\.")
SLVT_LINE = re.compile(r"SLVT|_SL_|_SL\b")
CONFIG_SUFFIXES = (".mk", ".tcl", ".cfg")
NEEDED_MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")

# A Vt named in ASAP7_USE_VT whose LEF is absent stops make here, so a
# request for a removed flavour cannot fall back silently.
VT_GUARD = """
# ---------------------------------------------------------------------------
# Vt guard
# ---------------------------------------------------------------------------
$(foreach vt,$(VT_LIST),$(if $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef),,$(error $(vt) is not part of this platform copy)))
"""


def source_digest(source, script):
    digest = hashlib.sha256(Path(script).read_bytes())
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(source)).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def copy_tree(source, target):
    removed = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if SLVT_FILE.search(path.name):
            removed.append(str(relative))
            continue
        destination = target / relative
        if path.is_dir():
            destination.mkdir(parents=True, exist_ok=True)
        else:
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, destination)
    return removed


def strip_config_lines(target):
    stripped = []
    for path in sorted(target.rglob("*")):
        if not path.is_file() or not path.name.endswith(CONFIG_SUFFIXES):
            continue
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not SLVT_LINE.search(line)]
        if len(kept) != len(lines):
            path.write_text("".join(kept))
            stripped.append(f"{path.relative_to(target)}: {len(lines) - len(kept)} lines")
    return stripped


def strip_lef_macros(target):
    stripped = []
    macro = re.compile(r"^MACRO\s+(\w+_SL)\s*\n.*?^END\s+\1\s*\n", re.M | re.S)
    for path in sorted(target.rglob("*.lef")):
        text = path.read_text()
        kept, count = macro.subn("", text)
        if count:
            path.write_text(kept)
            stripped.append(f"{path.relative_to(target)}: {count} macros")
    return stripped


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def verify(target):
    problems = []
    for path in sorted(target.rglob("*")):
        if not path.is_file():
            continue
        if SLVT_FILE.search(path.name):
            problems.append(f"{path}: SLVT file left")
        if path.name.endswith((".lib", ".lib.gz")):
            if re.search(r"cell\s*\(\s*\"?\w+_SL\"?\s*\)", read_text(path)):
                problems.append(f"{path}: SLVT Liberty cell")
        if path.suffix == ".lef":
            if re.search(r"^MACRO\s+\w+_SL\s*$", read_text(path), re.M):
                problems.append(f"{path}: SLVT LEF macro")
    for macro in NEEDED_MACROS:
        for view in (f"lef/{macro}.lef", f"lib/NLDM/{macro}.lib"):
            if not (target / view).is_file():
                problems.append(f"{target / view}: missing")
    return problems


def main():
    parser = argparse.ArgumentParser(description="ASAP7 platform copy without SLVT views")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.source).resolve()
    target = Path(arguments.target).resolve()
    stamp = target / ".source_digest"
    if not (source / "config.mk").is_file():
        sys.exit(f"setup_platform: {source} is not an ASAP7 platform")

    digest = source_digest(source, __file__)
    if stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"setup_platform: {target} is up to date")
        return

    staging = target.with_name(target.name + ".staging")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    removed = copy_tree(source, staging)
    stripped = strip_config_lines(staging) + strip_lef_macros(staging)
    with open(staging / "config.mk", "a") as handle:
        handle.write(VT_GUARD)

    problems = verify(staging)
    if problems:
        print("\n".join(problems), file=sys.stderr)
        sys.exit("setup_platform: the copy still holds SLVT views or lacks a macro view")

    (staging / ".source_digest").write_text(digest + "\n")
    shutil.rmtree(target, ignore_errors=True)
    staging.rename(target)

    print(f"setup_platform: {target} from {source}")
    print(f"setup_platform: {len(removed)} SLVT files left out")
    for line in removed:
        print(f"  {line}")
    for line in stripped:
        print(f"  removed SLVT lines or macros in {line}")


if __name__ == "__main__":
    main()
