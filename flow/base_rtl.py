#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = ROOT / "designs" / "release_1_1.sha1"
# a file changed since release 1.1 keeps its released copy here, and the base list takes the copy
COPIES = "rtl/release_1_1"


def blob_hash(path):
    data = Path(path).read_bytes()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def read_manifest(path):
    release = None
    hashes = {}
    if not Path(path).exists():
        raise SystemExit(f"FAIL {path} is missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("# commit "):
            release = line.split()[2]
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 40:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
        hashes[fields[1]] = fields[0]
    if release is None or not hashes:
        raise SystemExit(f"FAIL {path}: no release commit or no files")
    return release, hashes


def base_files(design, root):
    files = json.loads((root / "designs" / f"{design}.json").read_text())["files"]
    listed = []
    for name in files:
        copy = root / COPIES / Path(name).name
        listed.append((name, f"{COPIES}/{Path(name).name}" if copy.exists() else name))
    return listed


def write_manifest(commit):
    tree = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "-r", commit, "rtl"], check=True,
                          capture_output=True, text=True).stdout
    lines = [f"# commit {commit}", "# written by flow/base_rtl.py --write COMMIT from the release's tree"]
    for row in tree.splitlines():
        mode_type_hash, name = row.split("\t")
        lines.append(f"{mode_type_hash.split()[2]} {name}")
    MANIFEST.write_text("\n".join(lines) + "\n")
    print(f"{MANIFEST.relative_to(ROOT)}: {len(lines) - 2} files of {commit}")


def check(designs, root, manifest):
    release, hashes = read_manifest(manifest)
    failed = 0
    checked = 0
    for design in designs:
        for released, used in base_files(design, root):
            path = root / used
            if released not in hashes:
                print(f"FAIL {design}: {released} is not in release {release[:7]}")
                failed += 1
            elif not path.exists():
                print(f"FAIL {design}: {used} is missing")
                failed += 1
            elif blob_hash(path) != hashes[released]:
                print(f"FAIL {design}: {used} differs from {released} of release {release[:7]}")
                failed += 1
            else:
                checked += 1
    verdict = "PASS" if failed == 0 and checked else "FAIL"
    print(f"base RTL {verdict}: {checked} files equal to release {release[:7]}, {failed} differ or are missing")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="*", default=["shp_pipe", "shp_top"])
    parser.add_argument("--list", action="store_true", help="print the base's file list of one design")
    parser.add_argument("--write", metavar="COMMIT", help="write the manifest from a release commit")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose files are checked")
    parser.add_argument("--manifest", type=Path, default=MANIFEST)
    args = parser.parse_args()

    if args.write:
        write_manifest(args.write)
        return 0
    if args.list:
        print(" ".join(used for _, used in base_files(args.designs[0], args.root)))
        return 0
    return 0 if check(args.designs, args.root, args.manifest) else 1


if __name__ == "__main__":
    sys.exit(main())
