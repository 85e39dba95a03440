#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_slvt.py : SLVT instance count of each netlist
# ---------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SLVT_CELL = re.compile(r"_SL$")
SLVT_LIBRARY = re.compile(r"SLVT|_SL_")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "timescale",
}
INSTANCE = re.compile(
    r"^(?P<cell>[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\))?\s*(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\])?\s*\(.*\)$",
    re.S,
)

ODB_QUERY = """\
read_db {odb}
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    puts "CELL [$master getName] [[$master getLib] getName]"
}}
puts "END"
"""


class NetlistError(Exception):
    pass


def verilog_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    if not re.search(r"\bmodule\b", text):
        raise NetlistError("no module")
    cells = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = re.match(r"[\w$]+", statement)
        if first and first.group(0) in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]!r}")
        cells.append((match.group("cell"), ""))
    return cells


def odb_cells(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise NetlistError("openroad is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_QUERY.format(odb=Path(path).resolve()))
    try:
        result = subprocess.run(
            [openroad, "-no_init", "-no_splash", "-exit", script.name],
            capture_output=True, text=True, timeout=600,
        )
    except subprocess.TimeoutExpired as error:
        raise NetlistError("openroad timed out") from error
    finally:
        Path(script.name).unlink()
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise NetlistError(f"openroad could not read it: {result.stderr.strip()[-200:]}")
    return [tuple(line.split()[1:3]) for line in lines if line.startswith("CELL ")]


def count(path):
    if not Path(path).is_file():
        raise NetlistError("missing")
    if path.endswith(".odb"):
        cells = odb_cells(path)
    elif path.endswith((".v", ".sv")):
        cells = verilog_cells(path)
    else:
        raise NetlistError("neither Verilog nor ODB")
    if not cells:
        raise NetlistError("no instances")
    slvt = [cell for cell, library in cells if SLVT_CELL.search(cell) or SLVT_LIBRARY.search(library)]
    return len(cells), slvt


def main():
    parser = argparse.ArgumentParser(description="SLVT instance count of each netlist")
    parser.add_argument("netlists", nargs="+", help="Verilog (.v) or OpenDB (.odb) netlists")
    arguments = parser.parse_args()

    failed = False
    total_instances = 0
    total_slvt = 0
    for path in arguments.netlists:
        try:
            instances, slvt = count(path)
        except (NetlistError, OSError, UnicodeDecodeError) as error:
            print(f"{path}: ERROR {error}")
            failed = True
            continue
        total_instances += instances
        total_slvt += len(slvt)
        kinds = ", ".join(sorted(set(slvt)))
        print(f"{path}: {len(slvt)} SLVT of {instances} instances" + (f" ({kinds})" if kinds else ""))
    print(f"total: {total_slvt} SLVT of {total_instances} instances in {len(arguments.netlists)} netlists")
    if failed or total_slvt:
        sys.exit(1)


if __name__ == "__main__":
    main()
