#!/usr/bin/env python3
"""RTL files of a module and those below it."""

import pathlib
import re
import sys


def main():
    top = sys.argv[1]
    rtl = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "rtl")
    word = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")
    comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

    # Follow every name that is also a file, since each module has its own
    found = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name in found:
            continue
        found.append(name)
        text = comment.sub("", (rtl / f"{name}.sv").read_text())
        for token in word.findall(text):
            if token not in found and (rtl / f"{token}.sv").is_file():
                pending.append(token)

    # Put packages first
    packages = [name for name in found if name.endswith("_pkg")]
    modules = sorted(name for name in found if name not in packages)
    print(" ".join(str(rtl / f"{name}.sv") for name in sorted(packages) + modules))


if __name__ == "__main__":
    main()
