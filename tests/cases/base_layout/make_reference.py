#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))


def main():
    parser = argparse.ArgumentParser(description="write reference.txt from the placed DEF of the released layout")
    parser.add_argument("def_file", help="3_place.def of the release run")
    parser.add_argument("--out", default=os.path.join(HERE, "reference.txt"))
    args = parser.parse_args()
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "compare_base_layout.py"),
                           "--write-reference", args.def_file, args.out]).returncode


if __name__ == "__main__":
    sys.exit(main())
