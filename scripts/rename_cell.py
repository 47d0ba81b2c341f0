"""Renames the block's top cell in hand-off views: GDS, SPEF and Verilog."""

import re
import sys

import klayout.db as kdb


def rename_gds(path, old, new):
    layout = kdb.Layout()
    layout.read(path)
    index = layout.cell_by_name(old)
    if index is None or layout.cell(index) is None:
        raise SystemExit("rename_cell: no cell %s in %s" % (old, path))
    layout.rename_cell(index, new)
    layout.write(path)


def rename_text(path, old, new, pattern):
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(pattern % re.escape(old), lambda match: match.group(0).replace(old, new), text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("rename_cell: no top cell %s in %s" % (old, path))
    with open(path, "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: rename_cell.py OLD NEW FILE...")
    old, new = sys.argv[1:3]
    for path in sys.argv[3:]:
        if path.endswith(".gds"):
            rename_gds(path, old, new)
        elif path.endswith(".spef"):
            rename_text(path, old, new, r'^\*DESIGN "?%s"?\s*$')
        elif path.endswith(".v"):
            rename_text(path, old, new, r"^module %s\b")
        else:
            raise SystemExit("rename_cell: no rule for " + path)
        print("RENAMED %s to %s in %s" % (old, new, path))


if __name__ == "__main__":
    main()
