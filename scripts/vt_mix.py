# ==============================================================================
# vt_mix.py  Threshold-voltage mix of a netlist or database
# ==============================================================================

# Run as: python3 scripts/vt_mix.py --netlist N.v --out F.txt
#     or: openroad -no_splash -no_init -exit -python scripts/vt_mix.py --odb D.odb --out F.txt

import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 35.0            # % of standard cells at most

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Physical-only cells carry no logic and are left out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}


class Unreadable(Exception):
    pass

# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

# Escaped names go first so that brackets and dots inside them stay whole.
TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"[^\"]*\"|\S",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("/*", "//", "(*")):
            continue
        yield token, match.start()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    modules = {}
    module = None
    position = 0

    def where(index):
        offset = stream[min(index, len(stream) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def token_at(index):
        if index >= len(stream):
            raise Unreadable(f"{path}: file ends inside a statement")
        return stream[index][0]

    def skip_to(index, stop):
        while index < len(stream) and stream[index][0] != stop:
            index += 1
        if index == len(stream):
            raise Unreadable(f"{where(index)}: no '{stop}' before the end of the file")
        return index + 1

    def skip_group(index):
        depth = 0
        while index < len(stream):
            token = stream[index][0]
            depth += token == "("
            depth -= token == ")"
            index += 1
            if depth == 0:
                return index
        raise Unreadable(f"{where(index)}: unbalanced parentheses")

    while position < len(stream):
        token = stream[position][0]
        if token == "module":
            module = Counter()
            modules[token_at(position + 1)] = module
            position = skip_to(position, ";")
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise Unreadable(f"{where(position)}: '{token}' outside a module")
        elif token in DECLARATIONS:
            position = skip_to(position, ";")
        elif re.match(r"^[A-Za-z_\\]", token):
            cell = token.lstrip("\\")
            position += 1
            if token_at(position) == "#":
                position = skip_group(position + 1)
            while True:
                if token_at(position + 1) != "(":
                    raise Unreadable(f"{where(position)}: can't read the statement after '{cell}'")
                module[cell] += 1
                position = skip_group(position + 1)
                separator = token_at(position)
                position += 1
                if separator == ";":
                    break
                if separator != ",":
                    raise Unreadable(f"{where(position - 1)}: expected ';' after an instance of '{cell}'")
        else:
            raise Unreadable(f"{where(position)}: unexpected '{token}'")

    if module is not None:
        raise Unreadable(f"{path}: last module has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")

    # Expand the hierarchy from the one module that nothing instantiates
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules ({', '.join(tops)})")

    def flatten(name):
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return flatten(tops[0]), set()

# ------------------------------------------------------------------------------
# OpenROAD database
# ------------------------------------------------------------------------------

def read_database(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Unreadable(f"{path}: can't read the database")
    counts = Counter()
    physical = set()
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        counts[master.getName()] += 1
        if master.isFiller() or master.getType() in PHYSICAL_TYPES:
            physical.add(master.getName())
    return counts, physical

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    # A figure from an earlier run must not outlive a run that fails to read
    if os.path.exists(args.out):
        os.remove(args.out)

    path = args.netlist or args.odb
    try:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: no such file")
        counts, physical = read_netlist(path) if args.netlist else read_database(path)
    except Unreadable as error:
        print(f"vt_mix: FAIL  {error}")
        return 1

    flavours = Counter()
    excluded = Counter()
    unknown = Counter()
    for cell, count in counts.items():
        match = CELL_NAME.match(cell)
        if cell in physical or PHYSICAL_ONLY.match(cell):
            excluded[cell] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        elif "_ASAP7_" in cell:
            unknown[cell] += count
        else:
            excluded[cell] += count

    if unknown:
        print(f"vt_mix: FAIL  kit cells without a known flavour: {', '.join(sorted(unknown))}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt_mix: FAIL  no standard cells in {path}")
        return 1

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_mix: {path}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"vt_mix: {name:<5} {flavours[name]:>8}  {100.0 * flavours[name] / cells:5.1f}%")
    print(f"vt_mix: left out {sum(excluded.values())} instances of "
          f"{', '.join(f'{cell} x{count}' for cell, count in sorted(excluded.items())) or 'nothing'}")
    print(f"vt_mix: {verdict}  SLVT {share:.2f}% of {cells} cells; limit {args.limit}%")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"vt_mix_slvt_pct {share:.2f}\n")
        handle.write(f"vt_mix_cells {cells}\n")
        handle.write(f"vt_mix_source {path}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
