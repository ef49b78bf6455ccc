#!/usr/bin/env python3
# ==========================================================================
# liberty_subset.py  Liberty of the spare kinds alone
# ==========================================================================

import gzip
import pathlib
import re
import sys


def cells(text):
    """Yields (name, start, end) of each cell group of a Liberty text."""
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def main():
    out = pathlib.Path(sys.argv[1])
    wanted = set(sys.argv[2].split(","))
    header = None
    kept = {}
    for name in sys.argv[3:]:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        found = list(cells(text))
        if header is None and found:
            header = text[:found[0][1]]
        for cell, start, end in found:
            if cell in wanted:
                kept[cell] = text[start:end]

    missing = sorted(wanted - set(kept))
    if missing:
        sys.exit(f"liberty subset: no cell {', '.join(missing)} in the kit's Liberty")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(header + "\n".join(kept[name] for name in sorted(kept)) + "\n}\n")
    print(f"liberty subset: {len(kept)} cells in {out}")


if __name__ == "__main__":
    main()
