#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Cells of Liberty files, less the kinds named.")
    parser.add_argument("--except", dest="kinds", nargs="+", required=True, help="cell names without the flavour suffix")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    names = []
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names += re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read())
    if not names:
        raise ValueError("no cells in the Liberty files")
    kept = [n for n in names if n.split("_ASAP7")[0] in args.kinds]
    missing = set(args.kinds) - {n.split("_ASAP7")[0] for n in kept}
    if missing:
        raise ValueError(f"kinds not in the Liberty files: {sorted(missing)}")
    print(" ".join(n for n in names if n not in kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
