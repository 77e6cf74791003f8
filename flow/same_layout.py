#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    arguments = parser.parse_args()
    paths = [Path(arguments.base), Path(arguments.final)]
    for path in paths:
        if not path.is_file():
            print(f"FAIL {path} is missing")
            return 1
    base, final = (path.read_bytes() for path in paths)
    if not base.strip():
        print(f"FAIL {paths[0]} is empty")
        return 1
    if base == final:
        digest = hashlib.sha256(final).hexdigest()
        print(f"same layout PASS: {paths[1]} equals {paths[0]} byte for byte, {len(final)} bytes, sha256 {digest[:16]}")
        return 0

    # first differing line, to say what moved
    for number, (left, right) in enumerate(zip(base.splitlines(), final.splitlines()), 1):
        if left != right:
            print(f"FAIL {paths[1]} differs from {paths[0]} at line {number}:")
            print(f"  base:  {left.decode(errors='replace')[:160]}")
            print(f"  final: {right.decode(errors='replace')[:160]}")
            return 1
    print(f"FAIL {paths[1]} differs from {paths[0]} in length ({len(final)} against {len(base)} bytes)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
